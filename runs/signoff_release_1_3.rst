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
