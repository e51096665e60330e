Whole sign-off of release 1.4
=============================

Release 1.4 adds the 1.2 GHz grade (``tile_1200``, ``cluster_1200``) beside releases 1.0 to 1.3. Its release
run is one ``make signoff SIGNOFF_RECORD=--record`` from a clean clone of commit 8de2501 on a build folder that
started empty, with ``make views``, ``views-1200``, ``views-1.2``, ``views-1.1`` and ``views-1.0`` after it,
on 15 cores with the flow at 8 threads and sign-off at 12 jobs.

================================  ====================  =======
step                              result                time
================================  ====================  =======
``make signoff --record``         exit 0                6,904 s
``make views``                    exit 0                43 s
``make views-1200``               exit 0                50 s
``make views-1.2``                exit 0                44 s
``make views-1.1``                exit 0                39 s
``make views-1.0``                exit 0                43 s
================================  ====================  =======

The run took 115 minutes, 27 more than release 1.3's 88. A CI dry run of the same commit (``.ci/run`` with an
empty ``HOME`` on a clean clone) passed in 588 s while the release run was going; one at c0146b4, beside a
sign-off run of the grade's top, passed in 665 s. After the documents were written, one at 42d747c passed in 445 s
alone.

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

``lock`` does not apply in the clone, which lies outside the project's folder; ``signoff lock`` in the
project's folder says ``LOCK PASS`` with the grade's two locked limit files. The five ``tool:`` rows were tried
again with sign-off 1.6d and fail as before (``rtl`` of releases 1.0 to 1.2 with 1,090 and 1,094 mis-paired next
states, ``frozen`` and ``goals:cells_moved`` of release 1.2), so they stay in ``signoff/pending``. The grade
needs none of them.

The grade's sign-off
--------------------

``tile_1200``, from its report::

    PASS  goals        8 of 8 items passed
            power_mw 13.007 (at most 13.38), die_area_um2 6561, setup_slack_func_SS_ns 0.02655 (at least 0.02),
            setup_slack_shift_SS_ns 0.033208 (at least 0.02), hold FF 0.007455 in both modes (at least 0.005)
    PASS  ir           drop/VDD 0.33557 % (at most 0.5) at clkbuf_leaf_16_clk (19.332, 8.64)
                       drop/VSS 0.33257 % (at most 0.5) at clkbuf_0_u_score_array__00320_ (25.38, 69.93)
    PASS  rtl          3317 of 3442 registers' next states proved, the rest on random cycles
    PASS  mutants      96.667 % (29 of 30, 2 others proved equivalent), control 95 %

``cluster_1200``::

    PASS  goals        10 of 10 items passed: power_mw 122.93 (at most 125.6), die_area_um2 69375 (exactly 1.0's)
    PASS  ir           drop/VDD 0.93386 % (at most 1.9) at clkbuf_leaf_4_clk_tap_0_1 (123.984, 179.55)
                       drop/VSS 0.965 % (at most 1.9) at clkbuf_3_3__f_clk_tap_0_3 (371.196, 163.08)
    PASS  rtl          7 of 7 items; 4086 of 4192 next states proved, 106 on random cycles
    PASS  levels       build/signoff/tile_1200/report.json says PASS
    figures: setup_slack_func_SS 0.03642, hold_slack_func_FF 0.00744 (shift 8.67 ns, 0.00744), placed_cells
             20645, cell_area_um2 2964.2, clock_skew 0.02739

The grade's own checks (``checks-1200``)::

    CHECK fourstate PASS 0 unknown in 607 samples
    CHECK fourstate_gates PASS 0 unknown in 607 samples
    CHECK slvt_tile PASS 17.9% of 27528 cells (limit 32%)
    CHECK slvt_cluster PASS 7.6% of 20645 cells (limit 32%)
    CHECK scan_shift_tile PASS 16 chains, longest 216 flops
    CHECK scan_shift_cluster PASS 148 chains, longest 216 flops
    CHECK flat_timing_func_ss PASS setup 26.4 ps, hold 25.3 ps (across blocks 76.9 and 40.2)
    CHECK flat_timing_func_ff PASS setup 220.3 ps, hold 7.4 ps (across blocks 385.7 and 23.2)
    CHECK flat_timing_shift_ss PASS setup 8668.0 ps, hold 25.3 ps (across blocks 8927.5 and 40.2)
    CHECK flat_timing_shift_ff PASS setup 8828.4 ps, hold 7.4 ps (across blocks 9325.9 and 23.2)
    CHECK clock_skew_ss PASS 31.7 ps over 31633 registers (limit 100 ps)
    CHECK clock_skew_ff PASS 29.1 ps over 31633 registers (limit 100 ps)
    CHECK hold_budget_ff PASS earliest lane input 22.7 ps after the mean at u_tile_0_2/west_o_first over 1680
          lane inputs at FF (budget: no earlier than 12.0 ps after the mean)
    CHECK equiv_final PASS
    SELFTEST PASS equiv_final failed on a wrong netlist

The timing, cell and own-check figures of the grade equal those of its development layouts (the tile's first
layout, the top's layout C), since the flow repeats exactly at a fixed thread count. The tile's power and drop
read 13.007 mW and 0.336% here against 13.046 mW and 0.336% in the tile's first whole sign-off, which took its
activity from release 1.0's bench.

With both drops added and scaled to 1.25 times the power-virus power, the grade gives 1.59% on VDD and 1.62% on
VSS, against 3% per rail (release 1.3 in the same run: 1.60% and 1.48%). This is the sum of the two worst
drops, which lie at different places, at 25 C; no run at 85 C was made.

The grade's hand-off
--------------------

``make views-1200`` gathers 28 files in ``build/handoff_1200`` with no problem in its manifest::

    CHECK readback_spef_tile PASS 3 SPEF files annotate attn_tile; 19 allowed warnings
    CHECK abstract_pins PASS 1738 pins and 1831 shapes equal, size 381.096 x 182.04
    CHECK abstract_pins PASS 463 pins and 551 shapes equal, size 81 x 81
    CHECK views_corners_attn_tile PASS 228 pins in corner order
    CHECK views_corners_attn_cluster PASS 848 pins in corner order
    CHECK views_signed PASS 5 files equal to those that .../signoff/cluster_1200/report.json judged

with each self-test seen failing on its bad input (a pin moved by a track at both levels, a fast view with the
slow delays, a tile GDS with one header byte changed). The tile's read-back of its SPEF files first failed in
a trial on the development build, on 18 STA-0106 warnings ("NULL stands for nothing") that the read-back's own
queries print while they sort the tile's 31 drivers without parasitics, every one of them unread; that code is
now a note (``tools/handoff.mk``, commit f44d63f).

Release 1.3 again
-----------------

Releases 1.0 to 1.3 gave the verdicts and figures of release 1.3's release run: ``tile_power`` +27.5 ps and
+9.6 ps, 12.128 mW, 0.306% and 0.292%; ``cluster_recode`` +33.7 ps and +7.3 ps, 114.43 mW, 0.972% and 0.890%;
flat +32.3 ps and +5.1 ps, skew 48.2 and 32.6 ps, lane hold budget 22.5 ps after the mean. ``make views``
gives release 1.3's hand-off as before; against release 1.3's release run its folder differs in the date
lines of the SPEF files, the manifest's commit and run times, and the GDS files, which each build merges with
its own header date and which ``views-signed`` finds equal to the files that this run judged.
