Whole sign-off from a clean checkout
====================================

``make signoff SIGNOFF_RECORD=--record`` lays out both levels from RTL, runs ``signoff run`` whole on each with
``--record``, and then runs the project's own checks (``make checks``). Each attempt below ran in a fresh clone
of main with a build folder that started empty, on this machine's 15 cores (flow steps at 8 threads, sign-off
at ``-j 12``).

Attempts
--------

8211a43 (stopped)
    The tile's run ended ``SIGNOFF FAIL tile``, with ``record`` its only failure::

        FAIL  record       0 of 1 items passed, 0 s
                fail pending/*: nothing fails under the pending row tile:record: remove the row

    Recording had made the pending rows for ``record`` stale, and ``cluster:levels`` would have failed
    behind the tile's verdict. The run was stopped during the cluster's sign-off, and the rows
    ``tile:record``, ``cluster:record`` and ``cluster:levels`` were removed (940a101).

940a101 (discarded)
    A sign-off process of the stopped attempt was still running and wrote into the new build folder's
    ``signoff/cluster``. The cluster's sign-off then refused the folder::

        SIGNOFF ERROR: .../signoff/cluster holds files that signoff did not write; give another --out

    The attempt was discarded, every process of it ended, and the next one began in a new clone and an
    empty folder.

cbc05c3
    ``SIGNOFF PASS tile`` (27 passed) and ``SIGNOFF OPEN cluster`` (27 passed, ``rtl`` open under its
    ``tool:`` row). The own checks stopped at the first one that ran on gates::

        CHECK fourstate_gates FAIL no result from the simulation (exit 1), log .../gates/fourstate/sim.log
        fourstate_tb.sv:98: error: no module, interface, program or primitive is named attn_cluster

    Both levels' final netlists are called ``final.v``, and the four-state check copied each to
    ``final.sim.v`` in one folder, so the tile's copy replaced the cluster's. The copies are now numbered,
    and ``make signoff`` runs the own checks with ``make -k`` so that one failure no longer hides the rest
    (3b364e5). On the same layouts, every own check then passed.

3b364e5 (the release run)
    Every step passed but the cluster's ``rtl`` check, which stays open under its ``tool:`` row::

        SIGNOFF PASS tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
        SIGNOFF OPEN cluster (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna,
        rebuilt, faults, record
        CHECK fourstate PASS 0 unknown in 610 samples
        CHECK fourstate_gates PASS 0 unknown in 610 samples
        CHECK slvt_tile PASS 12.9% of 28157 cells (limit 32%)
        CHECK slvt_cluster PASS 5.1% of 19513 cells (limit 32%)
        CHECK scan_shift_tile PASS 16 chains, longest 216 flops
        CHECK scan_shift_cluster PASS 148 chains, longest 216 flops
        CHECK flat_timing_func_ss PASS setup 28.0 ps, hold 11.9 ps (across blocks 52.0 and 31.2)
        CHECK flat_timing_func_ff PASS setup 275.9 ps, hold 6.5 ps (across blocks 412.3 and 7.3)
        CHECK flat_timing_shift_ss PASS setup 8598.3 ps, hold 11.9 ps (across blocks 8977.0 and 31.2)
        CHECK flat_timing_shift_ff PASS setup 8796.6 ps, hold 6.5 ps (across blocks 9321.6 and 7.3)
        CHECK clock_skew_ss PASS 30.4 ps over 31415 registers (limit 100 ps)
        CHECK clock_skew_ff PASS 28.5 ps over 31415 registers (limit 100 ps)
        CHECK equiv_final PASS

    The layouts are the same as those of cbc05c3: both runs' recorded figures agree in every digit. The
    ``levels`` check of the cluster read the tile's run of the same build (``report.json says PASS``), and
    ``record`` wrote 15 figures for the tile and 17 for the cluster to ``runs/signoff.csv``, the first rows
    of that file, so nothing was compared. ``lock`` is not applicable in a clone that stands alone; run in the
    working checkout, ``signoff run --only lock`` passes at both levels.

4cf51e6 (release 1.0)
    The commits after 3b364e5 change no input of the layouts or of sign-off, and the same command, followed
    by ``make views``, was run again from a clean clone of that commit on an empty build folder. Both
    exited with 0. The tile said ``SIGNOFF PASS`` and the cluster ``SIGNOFF OPEN`` on ``rtl`` alone, every
    own check passed with the same lines as above, both levels' figures agree with 3b364e5's in every digit,
    and ``runs/signoff.csv`` came out unchanged (record "Hand-off views of release 1.0" for the views).

Figures
-------

=========================================  ==========================  ==========================
figure                                     tile                        cluster
=========================================  ==========================  ==========================
setup at SS, func / shift                  +31.0 / +31.9 ps            +36.4 ps / +8.60 ns
hold at FF, both modes                     +6.6 ps                     +7.2 ps
clock latency at SS, port skew             137.5 ps, 5.5 ps            417.9 ps, 21.3 ps
power at TT, power virus                   13.20 mW (leakage 0.049)    122.6 mW
IR drop VDD / VSS                          0.359% / 0.406% (0.5%)      1.001% / 0.893% (1.9%)
placed cells, cell area                    28,157, 3,779.1 um2         19,513, 2,812.2 um2
die                                        81.0 x 81.0 um              381.096 x 182.04 um
router markers, DRC beyond stock           0, 0 (36 of 81 windows)     0, 0 (149 of 741 windows)
mutants caught, all / control              96.7% / 95%                 100% / 95%
line / branch coverage                     99.1% / 99.1%               99.2% / 99.1%
=========================================  ==========================  ==========================

What was not checked
--------------------

* DRC ran on the windows that sign-off draws. A second draw on each level (``--only drc --seed 2``, each with
  its own ``--out``: the cluster on the cbc05c3 build, the tile on the 3b364e5 build) found no marker beyond a
  stock block's either; the draws may overlap, and the rest of each die has not been checked by the deck.
* The cluster's ``rtl`` check is open (record "Sign-off's rtl check at the cluster top"); ``equiv_final`` stands in.
* Power and IR are at TT and 25 C, with the sensor at its planning current (specification, sections Sensor
  supply and Temperature).
