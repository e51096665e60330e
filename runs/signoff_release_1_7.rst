Sign-off of release 1.7
=======================

Release 1.7 adds the NaN fix in metal on release 1.5's tile and the revision 0x04 in metal on release 1.6's top
(``tile_nan_1200``, ``tile_nan_1125``, ``cluster_nan_1200``, ``cluster_nan_1125``). Its release run is ``make
signoff-nan SIGNOFF_RECORD=--record`` on a clean clone of commit fae11e0 with a build folder that started
empty, on 15 cores with the flow at 8 threads and sign-off at 10 jobs, then ``make views-nan``. The machine had
been replaced since release 1.6, so release 1.5's tile and top and release 1.6's fix were laid out again from
the committed files before the two fixes were made.

.. list-table::
   :header-rows: 1
   :widths: 50 36 14

   * - Step
     - Result
     - Time
   * - ``make signoff-nan SIGNOFF_RECORD=--record`` at fae11e0: the bases, the tile's fix, ``tile_nan_1200``
       and ``tile_nan_1125``
     - stopped after the tile runs (see below); both PASS
     - 3,610 s
   * - The rest of the target in the same clone, in its order: ``cluster-nan-global``,
       ``cluster-nan-views``, ``cluster_nan_1200`` and ``cluster_nan_1125`` with ``--record``, ``make -k
       checks-nan``
     - both cluster runs PASS; exit 1 on the island check's argument (see below)
     - 5,110 s
   * - ``make islands-nan`` at ebb4307
     - both checks PASS
     - 10 s
   * - ``make views-nan`` at ebb4307
     - exit 0; manifest 38 files, 0 problems
     - 511 s

The target stopped after the two tile runs: a command that ended a development run elsewhere on the machine
matched the target's own shell by its text and ended it, while ``tile_nan_1125`` went on to its verdict. The
remaining steps of the target were then run by hand in the same clone and build, in the target's order and with
the same settings. ``make -k checks-nan`` ran every own check; all passed but ``islands-nan``, whose list of the
tile's nine used spares was split by a line break in the Makefile, so the island script stopped on an unknown
argument. Commit ebb4307 joins the list, and differs from fae11e0 otherwise only in documents and run records; with it,
``make islands-nan`` passed in the same clone, and ``make views-nan`` ran there. A CI dry run (``.ci/run`` with
an empty ``HOME`` on a clean clone of 661ef05, beside the release run) passed in 2,443 s.

Verdicts
--------

::

    SIGNOFF PASS tile_nan_1200: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF PASS tile_nan_1125: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF PASS cluster_nan_1200: 30 passed; not applicable: lock, antenna, rebuilt, record
    SIGNOFF PASS cluster_nan_1125: 30 passed; not applicable: lock, antenna, rebuilt, record

``lock`` does not apply in the clone, which lies outside the project's folder; ``signoff lock`` in the
project's folder says ``LOCK PASS``. ``--record`` added 64 rows to ``runs/signoff.csv``, 16 for each
configuration. The earlier releases' configurations were not run.

``tile_nan_1200``, from its report::

    PASS  frozen       base_layers 0 changes, pins 0 changes, outline 0 changes
    PASS  goals        power_mw 13.085 (at most 13.38), setup func 0.034096 (at least 0.02),
                       hold FF 0.006993 in both modes (at least 0.005), cells_added, cells_removed,
                       cells_moved, cells_resized 0 (at most 0)
    PASS  rtl          3260 of 3466 registers' next states proved equal to the RTL, 214 of 214 outputs
    PASS  equiv        3466 of 3466 registers' next states proved equal to the synthesised netlist
    PASS  faults       nan_score_gates_dropped caught by rtl:registers: 1 of 3466 registers' next states
                       differ from the RTL: u_score_array.nan_seen
    PASS  ir           drop/VDD 0.40257 % (at most 0.5), drop/VSS 0.35386 %
    PASS  mutants      96.667 % (29 of 30), control 95 % (19 of 20); survivors tile 12 and 97

``cluster_nan_1200``::

    PASS  frozen       base_layers 0 changes, pins 0 changes, outline 0 changes
    PASS  goals        power_mw 123.89 (at most 125.6), setup func 0.025132, hold FF 0.008632 in both
                       modes, cells_added, cells_removed, cells_moved, cells_resized 0
    PASS  rtl          4116 of 4230 registers' next states proved equal to the RTL, 716 of 716 outputs
    PASS  faults       nan_revision_bit_2_kept caught by rtl:registers: 1 of 4230 registers' next states
                       differ from the RTL: u_ahb_slave.read_data[2]
    PASS  ir           drop/VDD 1.0614 % (at most 1.9), drop/VSS 0.93243 %
    PASS  mutants      100 % (30 of 30), control 95 % (19 of 20); survivor cluster 105
    PASS  levels       build/signoff/tile_nan_1200/report.json says PASS

At 888.8 ps the tile gave setup +41.7 ps, hold +7.0 ps, 12.30 mW and 0.378% / 0.332%, and the top +80.6 ps,
+8.6 ps, 116.44 mW and 0.998% / 0.874%. The 206 of 10,564 tile compare points and 114 of 15,178 top compare
points that rest on random cycles are the normalizer's and softmax's divider and exponent registers, as in
every earlier run.

Own checks (``make checks-nan``)
--------------------------------

============================================  =======================  =======================
Check                                         833.3 ps                 888.8 ps
============================================  =======================  =======================
flat setup at SS / hold at FF, both modes     +33.8 / +8.4 ps          +89.3 / +8.4 ps
flat across the tile pins, setup / hold       +75.3 / +25.2 ps         +130.8 / +25.2 ps
clock skew, SS / FF                           37.2 / 27.6 ps           37.2 / 27.6 ps
lane input hold budget at FF                  24.4 ps after the mean   24.4 ps after the mean
SLVT, tile / top                              16.2% / 7.8%             16.2% / 7.8%
scan chains                                   148, longest 219         the same
new paths, setup SS / hold FF                 +221.2 / +44.3 ps        +276.7 / +44.3 ps
============================================  =======================  =======================

The flat timing check held setup at SS to +20 ps and hold at FF to +5 ps, for the whole cluster and for the
paths across the tile pins, in both modes; it printed, for example::

    CHECK flat_timing_func_ss PASS setup 33.8 ps, hold 25.0 ps (across blocks 75.3 and 44.2; bars 20 and 0 ps)
    CHECK flat_timing_func_ff PASS setup 220.3 ps, hold 8.4 ps (across blocks 391.2 and 25.2; bars 0 and 5 ps)

Four-state after reset: 0 of 607 on the patched RTL and on the gates. The chains traced through both fixed
levels' routed netlists equal those of release 1.5 (32,014 flops at the top, 3,472 in the tile), and the
comparison failed on the tile's list with two flops swapped. The islands: the tile with 9 spares used
(``spare_12_inv_0``, ``spare_12_nand_0``, ``spare_12_nand_1``, ``spare_12_nor_0``, ``spare_12_oai``,
``spare_13_nand_0``, ``spare_14_inv_0``, ``spare_14_nand_0``, ``spare_14_nor_0``), the top with release 1.6's
five and revision 0x04 wired. The GDS against the bases: the tile changed in 1 of 256 cells on M1 to M6 and V1
to V5, the cluster in 2 of 291 cells (the top and the tile) on the same layers; the comparison failed on a copy
of the tile's GDS with an Active box added.

Hand-off
--------

``make views-nan`` listed 38 files in its manifest with no problem. Both abstracts equal release 1.5's
(``abstract_base``, ``abstract_tile_base``, the latter's self-test failing on a moved pin), their pins equal
1.0's (the top's 1,738 pins and 1,831 shapes, the tile's 463 and 551), the chain lists equal the chains traced
from the hand-off's netlists and release 1.5's, the islands' lists, change files and changed layers of both
levels were checked, the constraints of both clocks were written and read back, the timing views are in corner
order (tile 228 pins, top 848), the gate-level bench passed for the activity file, and the GDS files, the
tile's abstract and its slow and fast views equal those that ``cluster_nan_1200``'s run judged
(``views_signed``). The committed pictures ``doc/figures/tile_nan_fix.png``, ``tile_nan_ir.png`` and
``cluster_nan_ir.png`` come from the release run's build (``make figures-nan``); the close-up is byte for byte
the one drawn from the development build.
