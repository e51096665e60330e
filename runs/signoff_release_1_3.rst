Whole sign-off of release 1.3
=============================

Release 1.3 writes the east edge's stage arrays with falling ranges (``eco/recode.patch``) and keeps release
1.2's layout. Below are the steps on the recoded copy, a trial sign-off of ``cluster_recode`` on a copy of
release 1.2's build, and the whole release run.

The recoded copy
----------------

On the build of release 1.2's release run (639a2f1), at commit 039767b:

* ``make recode-equiv``: the recoded RTL against release 1.1's RTL, both written as references by synthesis's
  reference writer, the recoded side lowered to generic gates. ``Verdict: EQUIVALENT (exit 0)``, mode replace
  with registers free, control_rule off, eight boxes compared at their pins; under 1 s of proof.
* ``make recode-equiv-selftest``: the same proof on a copy whose stages LAST-1 and LAST are swapped between the
  s lane's valid and first pins and the row-leaving flag (``tests/faults/recode_stages_swapped.patch``).
  ``Verdict: NOT-EQUIVALENT (exit 1)``, first difference at ``east_s_first[1]``; ``east_s_first`` and
  ``east_s_valid`` of both east edges are four of the six points that differ. ``SELFTEST PASS``.
* ``make recode-synth``: 13,403 cells, 4,192 of them registers. The netlist equals release 1.1's byte for byte
  (``cmp``), and so does the register record.
  ``scripts/compare_netlists.py``::

      CHECK recode_netlist PASS cells, connections and register names equal (13403 instances, 4218 registers, 16499 nets)

  and on a copy with the D nets of the first two registers swapped::

      CHECK netlist_compare FAIL 2 nets of the reference joined otherwise in the candidate, such as _5434_/Y, core_stretch_count[0]$_DFFE_PP_/D

  (the script counts clock gates with the registers, hence 4,218). Since the netlist is unchanged, release 1.2's
  routed top is kept, and no ECO is needed.
* ``signoff run signoff/cluster_recode.toml --only rtl,equiv``, on release 1.2's final top::

      PASS  equiv        6 of 6 items passed, 17 s
      PASS  rtl          7 of 7 items passed, 131 s
              note: not a full proof: 106 of 15140 compare points rest on 20000 random cycles
              (gen_east[0].u_east_edge.u_normalizer.w1_high[10], ... and 103 more)

  The same check on the same netlist gave ``1094 of 4192 registers' next states differ from the RTL`` against
  the rising-range RTL of release 1.2. The 106 points that rest on random cycles are the normalizer's divider
  and multiplier registers, which the first cluster run also left undecided (run record "Sign-off's rtl check
  at the cluster top").

Trial sign-off
--------------

``signoff run signoff/cluster_recode.toml -j 8`` at 039767b, on a copy of release 1.2's release-run build whose
files had been given new dates, in 30 minutes::

    SIGNOFF FAIL cluster_recode (not signed off): 28 passed; failed: levels, record; not applicable: frozen,
    antenna, rebuilt, faults

Every check of the design passed: ``rtl``, ``equiv``, ``bench`` (15 of 15), ``mutants`` (100%, 95% in control;
the survivor is cluster 105 of ``tb/README.rst``), ``coverage``, ``gatesim``, ``slack`` (setup +33.7 ps SS,
hold +7.3 ps FF), ``drc`` (0 on 149 of 741 windows), ``lvs``, ``ir``, ``crossings`` and the rest. Two failed:

* ``levels``: "attn_tile: no run of its own has judged this GDS". The tile's GDS in that build had been merged
  again by ``make views`` after the tile's sign-off, so its header date, and its hash, differed from the file
  that ``tile_power`` judged; ``signoff run signoff/cluster_power.toml --only levels`` fails the same way there.
  The flow merges a GDS again on every call of its final step. Since commit 9ec010b the hand-off targets build
  a level only where one of its files is missing, and ``make views`` checks the hand-off's GDS, the tile's
  abstract and its slow and fast views against the hashes that the cluster's sign-off recorded
  (``views-signed``, seen to fail on a changed GDS). On release 1.2's hand-off of its release run, that check
  fails on both GDS files, whose shapes equal the judged ones (KLayout's layout comparison of the tile's GDS
  from two runs: equal; the files differ from byte 18, the library's date).
* ``record``: ``runs/signoff.csv`` had no row for ``cluster_recode``; the release run writes it with
  ``--record``.

With ``levels`` failing, the power check counted the tiles at nothing, so the trial's 17.41 mW is the top's own
cells alone.

First release run, 9ec010b
--------------------------

A whole run started at c974cda was stopped after 34 minutes, when
the trial showed the tile's GDS merged again after its sign-off; none of its results are used. The run was
started again from a clean checkout of 9ec010b, which adds the hand-off's check against the judged files.

``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of 9ec010b, on an empty build folder, exited 0
after 4,965 s (83 minutes), with no other run on the machine::

    SIGNOFF PASS tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cluster (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt,
    faults, record
    SIGNOFF OPEN cluster_eco1 (not signed off): 29 passed; open: rtl; not applicable: lock, antenna, rebuilt,
    record
    SIGNOFF PASS tile_power: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cluster_power (not signed off): 26 passed; open: rtl, frozen, goals; not applicable: lock,
    antenna, rebuilt, faults, record
    SIGNOFF PASS cluster_recode: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every own check of the four releases passed, with each self-test failing its bad input. ``make views`` then
exited 2: its new check ``views_signed`` found the hand-off's ``attn_cluster.gds`` different from the
``build/cluster_power/final.gds`` that ``cluster_recode`` had judged::

    CHECK views_signed FAIL .../build/handoff/attn_cluster.gds differs from the build/cluster_power/final.gds
    that the run judged

``make signoff`` had built the top's final GDS but not its abstract and timing views, so ``make views`` built
them, and the top's final step merged the GDS again. ``make views-1.2`` failed the same way; ``views-1.1`` and
``views-1.0`` exited 0. Commit d10cb05 makes ``make signoff`` build each cluster level with its views before
its sign-off run, and the release run was made again from there.

Release run, d10cb05
--------------------

``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of d10cb05, the release commit, on an empty build
folder, exited 0 after 5,261 s (88 minutes); a CI dry run shared the machine for ten of them. Then ``make views``,
``make views-1.2``, ``make views-1.1`` and ``make views-1.0`` each exited 0, in 39, 42, 49 and 41 s. Every line
``SIGNOFF``, ``CHECK`` and ``SELFTEST`` of the call equals that of the first release run, and ``--record`` wrote
the same 17 rows of ``cluster_recode`` to ``runs/signoff.csv``, which is committed; the rows of the other five
configurations were unchanged.

Sign-off
~~~~~~~~

::

    SIGNOFF PASS tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cluster (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt,
    faults, record
    SIGNOFF OPEN cluster_eco1 (not signed off): 29 passed; open: rtl; not applicable: lock, antenna, rebuilt,
    record
    SIGNOFF PASS tile_power: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cluster_power (not signed off): 26 passed; open: rtl, frozen, goals; not applicable: lock,
    antenna, rebuilt, faults, record
    SIGNOFF PASS cluster_recode: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``cluster_recode``, excerpt::

    PASS  equiv        6 of 6 items passed, 54 s
    PASS  slack        42 of 42 items passed, 64 s
    PASS  bench        15 of 15 items passed, 172 s
    PASS  gatesim      22 of 22 items passed, 189 s
    PASS  power        4 of 4 items passed, 211 s
            note: each attn_tile counts with the 12.13 mW of its own run
    PASS  coverage     3 of 3 items passed, 253 s
    PASS  rtl          7 of 7 items passed, 279 s
            note: not a full proof: 106 of 15140 compare points rest on 20000 random cycles
            (gen_east[0].u_east_edge.u_normalizer.w1_high[10], ... and 103 more)
    PASS  ir           2 of 2 items passed, 295 s
    PASS  lvs          7 of 7 items passed, 321 s
    PASS  mutants      2 of 2 items passed, 626 s
    PASS  drc          3 of 3 items passed, 829 s
            note: the deck ran on 149 of the die's 741 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared

The clone lies outside the project's usual folder, so ``lock`` had nothing to compare (N/A); ``signoff lock`` in
the project's folder says ``LOCK PASS``, 0 of 8 locked files changed. ``frozen`` is N/A, since the
configuration has no ``[frozen]`` table, and ``make power-frozen-check`` stands in (below). The tool rows of
releases 1.0 to 1.2 were tried again with sign-off 1.6d in the same call: ``rtl`` at ``cluster`` (1,090
registers), ``cluster_eco1`` and ``cluster_power`` (1,094 each), and ``frozen`` and ``goals:cells_moved`` at
``cluster_power`` ("frozen.start is the final layout itself"), each as before. No pending row was removed, since
each still stands under a failing check of its release.

Figures
~~~~~~~

==============================================  ===========================================================
Figure                                          Release run, d10cb05
==============================================  ===========================================================
Cluster power at the virus, TT (goal 117.7)     114.43 mW (top cells 17.41 mW, each tile 12.13 mW)
Top: setup SS, hold FF, functional              +33.7 ps, +7.3 ps (shift +8.60 ns, +7.3 ps)
Top: IR drop VDD, VSS (share 1.9%)              0.972%, 0.890%
Tile (tile_power): power, setup, hold           12.13 mW, +27.5 ps, +9.6 ps
Tile: IR drop VDD, VSS (share 0.5%)             0.306%, 0.292%
Both levels at 1.25 times the power (3%)        VDD 1.60%, VSS 1.48%
Cluster mutants, control, lines, branches       100%, 95%, 99.2%, 99.1%
==============================================  ===========================================================

Each equals release 1.2's figure from its release run.

Own checks of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

``make checks-recode``, on the ``cluster_recode`` run's layout and parasitics with release 1.2's tile::

    CHECK fourstate PASS 0 unknown in 607 samples
    CHECK fourstate_gates PASS 0 unknown in 607 samples
    CHECK slvt_tile PASS 15.1% of 27050 cells (limit 32%)
    CHECK slvt_cluster PASS 5.4% of 20058 cells (limit 32%)
    CHECK scan_shift_tile PASS 16 chains, longest 216 flops
    CHECK scan_shift_cluster PASS 148 chains, longest 250 flops
    CHECK flat_timing_func_ss PASS setup 32.3 ps, hold 24.0 ps (across blocks 52.5 and 27.5)
    CHECK flat_timing_func_ff PASS setup 280.8 ps, hold 5.1 ps (across blocks 399.1 and 18.4)
    CHECK flat_timing_shift_ss PASS setup 8590.4 ps, hold 24.0 ps (across blocks 8932.6 and 27.5)
    CHECK flat_timing_shift_ff PASS setup 8793.3 ps, hold 5.1 ps (across blocks 9290.4 and 18.4)
    CHECK clock_skew_ss PASS 48.2 ps over 31633 registers (limit 100 ps)
    CHECK clock_skew_ff PASS 32.6 ps over 31633 registers (limit 100 ps)
    CHECK hold_budget_ff PASS earliest lane input 22.5 ps after the mean at u_tile_0_1/north_k_data[45] over 1680
    lane inputs at FF (budget: no earlier than 12.0 ps after the mean)
    CHECK hold_budget_ss PASS earliest lane input 43.1 ps after the mean at u_tile_0_3/west_q_first over 1680 lane
    inputs at SS (budget: no earlier than 12.0 ps after the mean)
    CHECK equiv_recode PASS
    SELFTEST PASS equiv_recode failed on a copy with two stages swapped
    CHECK recode_netlist PASS cells, connections and register names equal (13403 instances, 4218 registers, 16499 nets)
    SELFTEST PASS recode_netlist failed on a netlist with two registers' data swapped
    CHECK equiv_final PASS
    SELFTEST PASS recode equiv_final failed on the netlist of release 1.0
    CHECK frozen_top PASS final DEF and netlist equal to release 1.1's
    SELFTEST PASS frozen_top failed on a moved cell

``make hold-path-report`` in the same call gave the figures of the run record "Flat hold of release 1.2 at FF,
and the tile's sign-off context" (+5.14 ps flat, +12.11 ps with the tile's views, +9.60 ps inside a tile).

Hand-off views
~~~~~~~~~~~~~~

``make views`` (release 1.3, ``build/handoff``)::

    CHECK handoff_activity PASS bench passed on the gates, 4057 ns from 95 ns
    CHECK handoff_gds PASS 8 attn_tile instances, each the layout of attn_tile.gds
    CHECK abstract_pins PASS 1738 pins and 1831 shapes equal, size 381.096 x 182.04
    CHECK abstract_pins PASS 463 pins and 551 shapes equal, size 81 x 81
    CHECK views_corners_attn_tile PASS 228 pins in corner order
    CHECK views_corners_attn_cluster PASS 848 pins in corner order
    CHECK views_signed PASS 5 files equal to those that .../build/signoff/cluster_recode/report.json judged
    SELFTEST PASS views_signed failed on a changed GDS

with the read-back of every view and both constraints passing, and each self-test failing its bad input. The
manifest lists 30 files and names the commit as ``d10cb05-dirty``, the checkout's ``runs/signoff.csv`` having
taken the new rows. ``make views-1.2`` passed ``views_signed`` against ``cluster_power``'s run. Compared file by
file, ``build/handoff`` and ``build/handoff_1.2`` differ only in the date line of the top's three SPEF files and
in the run times of the manifest; the activity, netlists, constraints, views and GDS files are equal.

CI
--

``.ci/run`` on clean clones with an empty ``HOME`` (``env -i PATH=$PATH HOME= bash .ci/run``) passed at c974cda
in 756 s (beside a trial sign-off and the stopped run at c974cda), at d10cb05 in 579 s (beside the release
run) and at 9e182c4 in 464 s, alone. Each ran the locked bench on the recoded copy (``function-recode``) and the
proof of the recoded RTL with its failing case (``recode-equiv``, ``recode-equiv-selftest``).
