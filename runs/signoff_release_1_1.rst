Whole sign-off of release 1.1
=============================

``make signoff SIGNOFF_RECORD=--record`` and then ``make views`` ran in a fresh clone of commit 4259601, with a
build folder that started empty, on this machine's 15 cores (flow steps at 8 threads, sign-off at ``-j 12``).
The call laid out the tile and the cluster of release 1.0 from RTL, ran the whole sign-off of each, applied
the ECO of release 1.1 to the routed cluster, ran the whole sign-off of its result (``cluster_eco1``), and ran
the project's own checks on 1.0 (``make checks``) and on 1.1 (``make checks-eco``). Both commands exited 0,
in 103 minutes together. Another run (the ECO's second DRC draw below) shared the machine for part of that
time.

Sign-off
--------

::

    SIGNOFF PASS tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cluster (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna,
    rebuilt, faults, record
    SIGNOFF OPEN cluster_eco1 (not signed off): 29 passed; open: rtl; not applicable: lock, antenna,
    rebuilt, record

The tile's and release 1.0's cluster figures equal those of the release 1.0 run digit for digit, except the
simulation time of the ``rtl`` check, and ``--record`` left their rows of ``runs/signoff.csv`` as they were.
It added the rows of ``cluster_eco1``. Its ``rtl`` check stays open under its ``tool:`` row with 1,094
registers (run record "Sign-off's rtl check at the top"), and its ``frozen``, ``goals``, ``levels`` and
``faults`` checks passed::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 242 changes
            note: clock_tree: frozen.except allows 218 changes
    PASS  faults       1 of 1 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        7 of 7 items passed

Figures of ``cluster_eco1``: cells added 787 (goal at most 1,132), removed 242, moved 0, resized 0, 1,262 nets
rerouted, die 69,374.7 um2. Setup at SS +23.1 ps (u_ctrl_core.gate_open to the tile (0, 3)'s
``cfg_gate_open``), hold at FF +7.25 ps, both modes; port registers within 23.6 ps of their mean clock arrival
at SS; power 122.96 mW; IR drop VDD 1.010% at clkbuf_2_3__f_clk_tap_1_3 (373.2, 21.9) um and VSS 0.914% at
clkbuf_0_clk_gate_tap_1_3 (371.1, 72.9) um; router 0 violations, deck 0 markers beyond stock on 149 of the
die's 741 windows, LVS clean on 23,166 nets; 20,058 placed cells and 217,021 logic cells over all levels;
mutants 100% and 95% (control), coverage 99.2% of lines and 99.1% of branches.

Own checks
----------

Release 1.0's own checks gave the lines of the release 1.0 run again. Those of release 1.1::

    CHECK fourstate PASS 0 unknown in 607 samples
    CHECK fourstate_gates PASS 0 unknown in 607 samples
    CHECK slvt_cluster PASS 5.4% of 20058 cells (limit 32%)
    CHECK scan_shift_cluster PASS 148 chains, longest 250 flops
    CHECK flat_timing_func_ss PASS setup 24.9 ps, hold 11.9 ps (across blocks 24.9 and 31.2)
    CHECK flat_timing_func_ff PASS setup 275.3 ps, hold 6.1 ps (across blocks 398.1 and 6.1)
    CHECK flat_timing_shift_ss PASS setup 8590.4 ps, hold 11.9 ps (across blocks 8990.3 and 31.2)
    CHECK flat_timing_shift_ff PASS setup 8793.3 ps, hold 6.1 ps (across blocks 9315.3 and 6.1)
    CHECK clock_skew_ss PASS 43.9 ps over 31633 registers (limit 100 ps)
    CHECK clock_skew_ff PASS 31.0 ps over 31633 registers (limit 100 ps)
    CHECK equiv_final PASS
    SELFTEST PASS eco equiv_final failed on the netlist of release 1.0

The flat setup at SS across the blocks is now the top's worst path, the control core's ``gate_open`` flop into
the far tile's clock-gate input (+24.9 ps flat, +23.1 ps with the tile's views). Its net reaches the read
multiplexer, which the ECO rebuilt, so it was routed again. The flat hold at FF is 6.1 ps against 6.5 ps in
1.0, and across the tiles' pins 6.1 against 7.3 ps, above the 5 ps margin.

Views
-----

``make views`` built release 1.1's folder from the ECO's database and its sign-off run, read it back, and
compared the abstracts::

    CHECK handoff_activity PASS bench passed on the gates, 4057 ns from 95 ns
    CHECK readback_attn_cluster PASS 1736 signal pins on M6, M4, M5, obstructions on 15 layers, 3 Liberty views
    CHECK readback_spef_cluster PASS 3 SPEF files annotate attn_cluster; 2 allowed warnings
    CHECK handoff_gds PASS 8 attn_tile instances, each the layout of attn_tile.gds
    CHECK handoff_saif PASS every net of the top and of 8 tiles recorded, and none else
    MANIFEST 30 files listed, 0 problems
    CHECK abstract_pins PASS 1738 pins and 1831 shapes equal, size 381.096 x 182.04
    SELFTEST PASS abstract_pins failed on a moved pin

The other read-back checks of 1.0 passed as well. ``make views-1.0`` ran afterwards in the working build,
on release 1.0's routed layouts of the same commits and its last sign-off run, and gathered and read back
release 1.0's folder with the same checks (``MANIFEST 30 files listed, 0 problems``).

DRC, second draw
----------------

The ECO's layout in the working build, whose DEF equals that of this run byte for byte (the GDS was streamed
there with a tile GDS merged again), ran ``signoff run signoff/cluster_eco1.toml --only drc --seed 2 -j 4`` in a
folder of its own, in 3,749 s beside the release run::

    PASS  drc          3 of 3 items passed, 3749 s
            note: the deck ran on 149 of the die's 741 windows; --seed draws others
            note: 244380 markers lie in 17 rules that stock blocks break too, and are not judged

The second draw may overlap the first.

Not run
-------

The deck did not see the windows that neither draw took. Power and IR ran at TT and 25 C only, and the 85 C
estimate of the specification was not made again for 1.1. Commits after 4259601 up to the release commit
change no input of the layouts or of sign-off: they add documents, run records, figures and the recorded
figures, the printed lines of the ECO stage, and CI's grouping of its steps.

Again from the release commit
-----------------------------

The same two commands ran again in a fresh clone of the release commit 0c3278e, with a build folder
that started empty and the machine otherwise idle. Both exited 0, in 83 minutes together. Every figure of the
three sign-off runs equalled that of the run above, except the simulation time of the ``rtl`` check;
``--record`` left ``runs/signoff.csv`` unchanged; the ECO's DEF was the same byte for byte; and every own
check, read-back line and the pin comparison printed the same result.

CI
--

``.ci/run`` on a clean clone with an empty ``HOME``, as CI runs it: at 4259601, with the bench runs and the
layout steps in two groups, it passed in 28 min 43 s beside the release run; at 0136723, with the bench of
each release and the layout steps in three groups, it passed in 11 min 42 s. The commits after 0136723 change
documents and records only.
