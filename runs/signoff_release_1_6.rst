Whole sign-off of release 1.6
=============================

Release 1.6 adds the metal-only fix of release 1.5's top (``cluster_metal_1200``, ``cluster_metal_1125``)
beside releases 1.0 to 1.5. Its release run is one ``make signoff SIGNOFF_RECORD=--record`` from a clean clone
of commit 94584d4 on a build folder that started empty, with ``make views-metal``, ``views-spare``, ``views``,
``views-1200``, ``views-1.2``, ``views-1.1`` and ``views-1.0`` after it, on 15 cores with the flow at 8
threads and sign-off at 12 jobs. The machine had been replaced since the development runs, so every layout
was made again from the committed files. Commit 94584d4 differs from 0bcc266, where the fix's development
runs ended, only in documents, figures and run records.
A first release run, begun at 0bcc266, was lost with the machine before it ended; none of its figures
is used here.

=========================================  ========================  ========
step                                       result                    time
=========================================  ========================  ========
``make signoff --record``                  exit 0                    10,707 s
``make views-metal``                       exit 2 (see below)        66 s
``make views-spare``                       exit 2 (see below)        52 s
``make views``                             exit 0                    44 s
``make views-1200``                        exit 2 (see below)        42 s
``make views-1.2``                         exit 0                    39 s
``make views-1.1``                         exit 0                    39 s
``make views-1.0``                         exit 0                    40 s
``make views-metal``, second call          exit 0                    63 s
``make views-spare``, second call          exit 0                    51 s
``make views-1200``, second call           exit 0                    48 s
=========================================  ========================  ========

``make signoff`` took 178 minutes, 7 more than release 1.5's 171, for the fix's synthesis, its global-route
stage, its routing and views, its two sign-off runs and its own checks. Three hand-off targets failed at
their first call, each on the same step: the IR map pictures (``scripts/ir_map.py``) stopped with
``ModuleNotFoundError: No module named 'matplotlib'``, since the new machine's Python had no matplotlib, which
the README names among the project's needs (CI makes no picture and does not install it). Every other step
of those three calls ran, and their checks passed. After ``python3 -m pip install matplotlib`` (3.11.2) the
three targets were called again on the same clone and build, and each exited 0; the files of the layouts
and sign-off runs were not made again. A CI dry run (``.ci/run`` with an empty ``HOME`` on a clean clone of
94584d4) passed after the release run, alone on the machine, in 801 s.

Verdicts
--------

::

    SIGNOFF PASS tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cluster (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN cluster_eco1 (not signed off): 29 passed; open: rtl; not applicable: lock, antenna, rebuilt, record
    SIGNOFF PASS tile_power: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cluster_power (not signed off): 26 passed; open: rtl, frozen, goals; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF PASS cluster_recode: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tile_1200: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cluster_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tile_spare_1200: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tile_spare_1125: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS cluster_spare_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cluster_spare_1125: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS cluster_metal_1200: 30 passed; not applicable: lock, antenna, rebuilt, record
    SIGNOFF PASS cluster_metal_1125: 30 passed; not applicable: lock, antenna, rebuilt, record

The sign-off command's mutant runner started every bench run this time: no "Text file busy" appears in the
log, and every ``mutants`` check passed at its first call. ``lock`` does not apply in the clone, which lies
outside the project's folder; ``signoff lock`` in the project's folder says ``LOCK PASS``. The five
``tool:`` rows of releases 1.0 to 1.2 were tried again with sign-off 1.6d and fail as before, so they stay
in ``signoff/pending``. Releases 1.3 to 1.6 need none of them.

Every own check of every release passed. The log holds 12 ``CHECK ... FAIL`` lines, and each is a self-test
on its bad input, followed by its ``SELFTEST PASS`` (release 1.6's are ``chain_list_base`` on two flops
swapped and ``gds_layers`` on a copy with an Active box added).

``--record`` added 34 rows to ``runs/signoff.csv``, 17 for each of the two new configurations; the rows of
the twelve earlier configurations came out unchanged, so the layouts of releases 1.0 to 1.5 made on the new
machine give the figures of their own release runs.

The fix
-------

``make cluster-metal-global`` changed 16 nets, 5 of them new, and lifted dont_touch on 5 cells, as in the
development runs (run record "Release 1.6: read-only writes answered with ERROR, in metal"). Its
incremental global route stored no congestion marker; the two markers that the database carries are from
release 1.5's own global route. The new paths at global route: setup +1,122.2 ps at the slow corner, hold
+93.3 ps at the fast one. The fixed top has 21,213 placed cells, as release 1.5's, and 161,670.0 um of wire.

``cluster_metal_1200``, from its report::

    PASS  frozen       base_layers 0 changes, pins 0 changes, outline 0 changes
    PASS  goals        power_mw 123.88 (at most 125.6), die_area_um2 69375 (1.0's), setup func 0.025132
                       (at least 0.02), hold FF 0.008632 in both modes (at least 0.005),
                       cells_added, cells_removed, cells_moved, cells_resized 0 (at most 0)
    PASS  rtl          4124 of 4230 registers' next states proved equal to the RTL, 716 of 716 outputs,
                       0 differences in 64 random runs of 20000 cycles
    PASS  equiv        4230 of 4230 registers' next states proved equal to the synthesised netlist
    PASS  faults       readonly_gates_dropped caught by rtl:registers: 39 of 4230 registers' next states
                       differ from the RTL
    PASS  ir           drop/VDD 1.0613 % (at most 1.9), 7.43 mV at clkbuf_2_3__f_clk_tap_0_3
                       drop/VSS 0.93243 % (at most 1.9), 6.53 mV
    PASS  mutants      100 % (30 of 30), control 95 % (19 of 20); lines 99.166 %, branches 99.132 %
    PASS  levels       build/signoff/tile_spare_1200/report.json says PASS

``cluster_metal_1125``: the same, with power 116.44 mW (at most 117.7), setup +80.6 ps, drop 0.998% and
0.874%, and ``levels`` on ``tile_spare_1125``. Both runs counted 16 nets rerouted, 0 router violations, 0
deck markers beyond stock on the windows drawn, LVS passing, 13,555 cells in the patched copy's synthesis,
and the gate-level bench passing 24 of 24 items. The surviving control mutant is number 105
(``u_ctrl_core.accept`` stuck at 1 as the condition of ``acknowledge_rdata``), as in release 1.5's runs.

Against release 1.5's runs in the same call, the fixed top has the same setup slack at both clocks, the same
power and the same IR drop; its hold at FF is 8.632 ps against 8.671 ps.

Own checks of release 1.6 (``make checks-metal`` in the same call), at both clocks: flat setup +33.2 ps at
833.3 ps and +88.7 ps at 888.8 ps, hold +8.4 ps in both modes (across the tile pins +75.2 / +130.7 ps and
+25.2 ps); skew 37.2 ps at SS and 27.6 ps at FF; the earliest lane input 23.8 ps after its tile's mean at FF
(budget 12 ps after); SLVT 16.2% in the tile and 7.8% at the top; 148 chains of at most 219 flops, and the
top's 32,014 flops in the same chains and order as release 1.5's list; four-state after reset 0 of 607 on the
patched RTL and on the gates; the islands with five spares used (``spare_2_inv_0``, ``spare_2_nand_0``,
``spare_2_nor_0``, ``spare_2_aoi``, ``spare_2_xor``) and revision 0x03 wired; the GDS against release 1.5's
changed in 1 of 291 cells, on M1 to M7 and V1 to V6 alone. The flat hold moved from release 1.5's 8.5 ps to
8.4 ps at the same endpoint, ``u_ahb_slave.request_wdata[24]`` on ``hclk`` (8.48 to 8.43 ps), in the slave
beside the new wires. The new paths with sign-off's parasitics, at both clocks' constraints alike: setup
+1,144.2 ps at SS and +1,569.0 ps at FF, hold +193.0 ps at SS and +94.5 ps at FF.

Hand-off
--------

The second ``make views-metal`` listed 36 files in its manifest with no problem. The top's abstract equals
release 1.5's (``abstract_base``, and its self-test failed on a moved pin), both abstracts equal those of 1.0
(the top's 1,738 pins and 1,831 shapes, the tile's 463 and 551), the chain lists equal the chains traced from
the hand-off's netlists (32,014 flops in 148 chains, 3,472 in 16), the constraints of both clocks were
written and read back, the timing views are in corner order (tile 228 pins, top 848), the gate-level bench
passed for the activity file, and the GDS files, the tile's abstract and its slow and fast views equal those
that ``cluster_metal_1200``'s run judged (``views_signed``). ``views-spare`` listed 34 files, ``views`` 30,
``views-1200`` 28, ``views-1.2``, ``views-1.1`` and ``views-1.0`` 30 each, all with no problem.

Found on the way
----------------

At the first call of ``make views-metal``, with the IR map missing, the manifest listed 34 files and reported
no problem: it listed a picture only when the folder held one, so a picture that was never made went unseen
there, although the target failed on the earlier step. The manifest now takes the hand-off's pictures by name
(``--figure``, from each hand-off's list of figures) and reports a missing one as a problem; its self-test
(``make handoff-selftest``, in CI) fails on a folder without a named picture. With that change, the seven
hand-off targets were called again on the release run's clone and build after the runs above: ``views-1.0``,
``views-1.1``, ``views-1.2`` and ``views`` listed 30 files each, ``views-1200`` 28, ``views-spare`` 34 and
``views-metal`` 36, each with no problem and exit 0. On a copy of release 1.6's hand-off without
``cluster_metal_ir.png`` the manifest said "cluster_metal_ir.png is missing" and exited 1.
A CI dry run at 9975fe9, with that self-test, passed in 777 s.

The committed pictures of the fix, ``doc/figures/cluster_metal_fix.png`` (made from the development build's
DEFs) and ``doc/figures/cluster_metal_ir.png``, are byte for byte those made from the release run's build.
