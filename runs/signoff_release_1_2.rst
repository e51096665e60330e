Whole sign-off of release 1.2
=============================

Two whole runs were made. The first, below under "Sign-off" to "Hand-off views", started at commit 2aec3f7
and had its checkout moved during the run. The second, under "Second run", ran from a clean checkout of
639a2f1 without a move, and its ``make views`` ran at 4c40b5b, the release commit; it gave the same figures.

First run
---------

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone with a build folder that started empty, on this
machine's 15 cores (flow steps at 8 threads, sign-off at ``-j 12``), and ``make views`` after it. The call
laid out releases 1.0 and 1.1 from RTL as before, laid out the tile of release 1.2, ran the whole sign-off of
``tile``, ``cluster``, ``cluster_eco1``, ``tile_power`` and ``cluster_power``, and ran the project's own checks
on each release (``make checks``, ``checks-eco`` and ``checks-power``). It exited 0 after 141 minutes. Other
runs (a sign-off of the working build's top and a CI dry run) shared the machine for its first hour.

The clone started at commit 2aec3f7. While release 1.1's ECO ran, its checkout was moved forward to c6e8a9e,
whose changes are documents, figures, the own frozen check, the tie-cell count and the pending rows of
``cluster_power``; no file that a layout or a sign-off configuration reads changed, and every step after the
move read the new files. The first ``make views`` failed because the target did not build release 1.0's
abstracts, which the pin comparison reads; its self-test then passed on the missing file. Commit 75c94b9
mends both, and ``make views`` at that commit exited 0 in 3 minutes.

Sign-off
~~~~~~~~

::

    SIGNOFF PASS tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cluster (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna,
    rebuilt, faults, record
    SIGNOFF OPEN cluster_eco1 (not signed off): 29 passed; open: rtl; not applicable: lock, antenna, rebuilt,
    record
    SIGNOFF PASS tile_power: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cluster_power (not signed off): 26 passed; open: rtl, frozen, goals; not applicable: lock,
    antenna, rebuilt, faults, record

The figures of ``tile``, ``cluster`` and ``cluster_eco1`` equal those of release 1.1's run, and
``runs/signoff.csv`` kept their rows; the run added the rows of ``tile_power`` and ``cluster_power``. The
clone lies outside the project's usual folder, so ``lock`` found nothing to compare there (N/A); ``signoff
lock`` in the project's folder says ``LOCK PASS``, 0 of 8 locked files changed.

``cluster_power`` is open on three items, each under a ``tool:`` row of ``signoff/pending``::

    OPEN  frozen       0 of 1 items passed, 43 s
            error run: frozen.start is the final layout itself
    OPEN  rtl          5 of 6 items passed, 596 s
            fail registers: 1094 of 4192 registers' next states differ from the RTL
    OPEN  goals        10 of 11 items passed, 0 s
            error cells_moved: this run measured no figure cells_moved

The top's final DEF is release 1.1's, byte for byte, so the frozen check has nothing to compare and gives no
``cells_moved``. ``levels`` passed with the tile's run of release 1.2; the power check counted each tile at its
12.13 mW.

Figures
~~~~~~~

==========================================  ======================  ======================
figure                                      tile                    tile_power
==========================================  ======================  ======================
power at the virus, TT                      13.197 mW               12.128 mW
setup at SS, func / shift                   +31.0 / +31.9 ps        +27.5 / +27.5 ps
hold at FF                                  +6.6 ps                 +9.6 ps
IR drop VDD / VSS                           0.359% / 0.406%         0.306% / 0.291%
placed cells / cell area                    28,157 / 3,779.1 um2    27,050 / 3,669.9 um2
register clock arrival SS / TT / FF         137.5 / 104.1 / 86.8    143.7 / 104.4 / 83.4 ps
port registers from their mean at SS        5.5 ps                  8.6 ps
==========================================  ======================  ======================

==========================================  ======================  ======================
figure                                      cluster_eco1            cluster_power
==========================================  ======================  ======================
power at the virus, TT                      122.96 mW               114.43 mW
setup at SS / hold at FF, func              +23.1 / +7.3 ps         +33.7 / +7.3 ps
IR drop VDD / VSS                           1.010% / 0.914%         0.972% / 0.890%
port registers' clock arrival SS / TT / FF  422.0 / 308.1 / 244.5   422.0 / 308.1 / 244.5 ps
DRC                                         0 beyond stock on 149 of 741 windows, both
==========================================  ======================  ======================

The top's worst setup in release 1.2 is a path inside the east edge's normalizer; ``gate_open`` into tile
(0, 3), the worst of 1.1, gained from the new tile's view.

Own checks of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

::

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
    CHECK hold_budget_ff PASS -22.5 ps before the mean at u_tile_0_1/north_k_data[45] over 1680 lane inputs at FF (budget -12 ps)
    CHECK hold_budget_ss PASS -43.1 ps before the mean at u_tile_0_3/west_q_first over 1680 lane inputs at SS (budget -12 ps)
    CHECK equiv_final PASS
    SELFTEST PASS power equiv_final failed on the netlist of release 1.0
    CHECK frozen_top PASS final DEF and netlist equal to release 1.1's
    SELFTEST PASS frozen_top failed on a moved cell

The own checks of releases 1.0 and 1.1 gave their earlier figures, and the lane hold budget check, new to them,
passes with the budget of 40 ps (-19.1 ps at FF with 1.0, -17.7 ps with 1.1). The flat hold of 5.1 ps at FF
lies on a path inside a tile, 0.1 ps over the 5 ps target.

Hand-off views
~~~~~~~~~~~~~~

::

    CHECK handoff_activity PASS bench passed on the gates, 4057 ns from 95 ns
    CHECK readback_attn_cluster PASS 1736 signal pins on M6, M4, M5, obstructions on 15 layers, 3 Liberty views
    CHECK readback_attn_tile PASS 461 signal pins on M4, M5, obstructions on 12 layers, 3 Liberty views
    CHECK handoff_gds PASS 8 attn_tile instances, each the layout of attn_tile.gds
    CHECK handoff_saif PASS every net of the top and of 8 tiles recorded, and none else
    MANIFEST 30 files listed, 0 problems
    CHECK abstract_pins PASS 1738 pins and 1831 shapes equal, size 381.096 x 182.04
    CHECK abstract_pins PASS 463 pins and 551 shapes equal, size 81 x 81
    SELFTEST PASS abstract_pins failed on a moved pin in moved_pin_attn_cluster.lef
    SELFTEST PASS abstract_pins failed on a moved pin in moved_pin_attn_tile.lef
    liberty_power: attn_tile leakage 0.0503 mW, 10734.3 fJ a cycle (12.077 mW at 1.125 GHz)

Second run
----------

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone of commit 639a2f1 with a build folder that
started empty, on the same settings (flow steps at 8 threads, sign-off at ``-j 12``); a CI dry run shared the
machine for its first ten minutes. Its checkout was not moved. It exited 0 after 70 minutes (14:09:50 to
15:19:52 UTC on 22 December 2026), against 141 for the first run, which shared the machine for an hour. The
clone was then brought to 4c40b5b, which adds the corner-order check of the timing views to ``make views``
and changes no input of a layout or a sign-off, and ``make views`` (147 s), ``make views-1.0`` (85 s) and
``make views-1.1`` (95 s) each exited 0 there. The release commit is 4c40b5b. The CI dry run that shared
the machine (``.ci/run`` with an empty HOME and no other environment but PATH, in a clean clone of 639a2f1)
passed in 574 s, and again at 40de3a3, whose own-check self-test adds the corner-order check's two cases
(a pass on the kit's flops at SS, TT and FF, a fail with the SS view as the fast one), in 472 s.

The verdicts are those of the first run, word for word::

    SIGNOFF PASS tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cluster (not signed off): 27 passed; open: rtl; not applicable: lock, frozen, antenna,
    rebuilt, faults, record
    SIGNOFF OPEN cluster_eco1 (not signed off): 29 passed; open: rtl; not applicable: lock, antenna, rebuilt,
    record
    SIGNOFF PASS tile_power: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cluster_power (not signed off): 26 passed; open: rtl, frozen, goals; not applicable: lock,
    antenna, rebuilt, faults, record

Every recorded figure equals the first run's: ``--record`` left ``runs/signoff.csv`` unchanged, and the own
checks of all three releases printed the lines above (tile 13.197 mW and tile_power 12.128 mW, setup +31.0
and +27.5 ps, hold +6.6 and +9.6 ps; cluster_power 114.43 mW, +33.7 / +7.3 ps; flat hold at FF 5.1 ps; skew
48.2 ps at SS). ``signoff lock`` in the project's folder: ``LOCK PASS``, 0 of 8 locked files changed.

The tool rows, tried again with sign-off 1.6d, are still open for the same causes::

    OPEN  rtl          5 of 6 items passed, 322 s                 (cluster)
            fail registers: 1090 of 3974 registers' next states differ from the RTL
    OPEN  frozen       0 of 1 items passed, 4 s                   (cluster_power)
            error run: frozen.start is the final layout itself
    OPEN  rtl          5 of 6 items passed, 245 s                 (cluster_power)
            fail registers: 1094 of 4192 registers' next states differ from the RTL
    OPEN  goals        10 of 11 items passed, 0 s                 (cluster_power)
            error cells_moved: this run measured no figure cells_moved

``cluster_eco1`` failed its ``rtl`` item with the same 1,094 registers. The top's final DEF of release 1.2
(``build/cluster_power/final.def``) is a file of its own, equal in content to release 1.1's
(``build/eco1/final.def``), which the frozen check names as its start; the check stops on the equal content.

Hand-off views at 4c40b5b::

    CHECK handoff_activity PASS bench passed on the gates, 4057 ns from 95 ns
    CHECK readback_attn_cluster PASS 1736 signal pins on M6, M4, M5, obstructions on 15 layers, 3 Liberty views
    CHECK readback_attn_tile PASS 461 signal pins on M4, M5, obstructions on 12 layers, 3 Liberty views
    MANIFEST 30 files listed, 0 problems
    CHECK abstract_pins PASS 1738 pins and 1831 shapes equal, size 381.096 x 182.04
    CHECK abstract_pins PASS 463 pins and 551 shapes equal, size 81 x 81
    228 output pins; fast/slow clock-to-output from 0.520 to 0.615, median 0.592
    slowest pin scan_out[9]: slow 277.4300 typical 204.4100 fast 160.9400 (1ps)
    CHECK views_corners_attn_tile PASS 228 pins in corner order
    848 output pins; fast/slow clock-to-output from 0.512 to 0.596, median 0.551
    slowest pin scan_out[139]: slow 1039.0500 typical 749.6000 fast 578.1100 (1ps)
    CHECK views_corners_attn_cluster PASS 848 pins in corner order
    CHECK views_corners_selftest FAIL 228 faults, such as: east_o_data[0]: fast clock-to-output 188.0100 not
    below 140.1300 by 3%
    SELFTEST PASS views_corners failed on a fast view with the slow delays

The timing views are written in one session a corner (one Liberty set loaded, then ``write_timing_model``),
and the new check shows it on the views: every output's clock-to-output at FF is 0.52 to 0.62 of that at SS
in the tile's view, and 0.51 to 0.60 in the top's. A fast view that carried the slow delays would hide hold
misses in the chip's timing; the self-test shows the check failing on one. The same check on release 1.0's
tile views from this run passes (228 pins, fast/slow 0.541 to 0.648).

Not run
-------

No second DRC draw was made on release 1.2's layouts (each run draws the same 36 of 81 windows of the tile
and 149 of 741 of the top).
