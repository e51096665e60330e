Runs
====

One line per run that decided something, newest last. Timing is setup WNS and TNS at SS and hold WNS at FF
as the run's own report gives them; sign-off runs give sign-off's figures. Area is standard-cell area
without fill and taps. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS ps
     - TNS ns
     - hold ps
     - overflow
     - DRC
     - area um2
     - record
   * - KEYS = 6 trial
     - 89596b8, KEYS = 6
     - tile
     - placement
     - -161.8
     - -32.3
     - -25.9
     - --
     - --
     - 3,223
     - keys_trial.rst
   * - KEYS = 7 trial
     - 89596b8, KEYS = 7
     - tile
     - placement
     - -236.5
     - -74.0
     - -32.3
     - --
     - --
     - 3,577
     - keys_trial.rst
   * - KEYS = 8 trial
     - 89596b8
     - tile
     - placement
     - -381.0
     - -134.2
     - -33.0
     - --
     - --
     - 3,883
     - keys_trial.rst
   * - timing closure
     - ccd38cb
     - tile
     - placement
     - +12.0
     - 0
     - -28.0
     - --
     - --
     - 3,581
     - tile_closure.rst
   * - first route, 86.4 um
     - ccd38cb
     - tile
     - sign-off timing
     - +13.5
     - 0
     - +9.2
     - 0
     - 0
     - 3,737
     - tile_first_route.rst
   * - 81 um tile
     - b4b9d73
     - tile
     - sign-off, all but function
     - +22.3
     - 0
     - +9.1
     - 0
     - 0
     - 3,738
     - tile_signoff_first.rst
   * - first route
     - 642f05c
     - cluster
     - sign-off timing (tile views)
     - +63.5
     - 0
     - +4.6
     - 0
     - 0
     - 2,837
     - cluster_first_route.rst
   * - first whole run
     - 418cd87
     - tile
     - sign-off, whole
     - +23.3
     - 0
     - +9.0
     - 0
     - 0
     - 3,749
     - signoff_whole_first.rst
   * - first whole run
     - 418cd87
     - cluster
     - sign-off, whole
     - +33.5
     - 0
     - +6.7
     - 0
     - 2,087 router markers
     - 2,811
     - signoff_whole_first.rst
   * - free edge rows, stray-row line
     - ddee76c
     - tile
     - sign-off timing
     - +20.6
     - 0
     - +9.7
     - 0
     - --
     - 3,790
     - cluster_routing_abstract.rst, tile_stray_mark.rst
   * - routed on the tile's abstract
     - ddee76c
     - cluster
     - sign-off routing and timing
     - +42.1
     - 0
     - +4.0
     - 0
     - 0 router markers
     - --
     - cluster_routing_abstract.rst
   * - rtl check rerun
     - 387c39e
     - cluster
     - sign-off rtl and equiv
     - --
     - --
     - --
     - --
     - --
     - --
     - cluster_rtl_check.rst
   * - hold margin 8 ps
     - 616458d
     - cluster
     - sign-off timing
     - +42.5
     - 0
     - +7.2
     - 0
     - --
     - --
     - cluster_routing_abstract.rst
   * - IR before the hot-spot fixes, laid out again
     - 1ef93f2
     - tile
     - sign-off timing, power, ir, lvs
     - +20.6
     - 0
     - +9.7
     - --
     - --
     - --
     - ir_hot_spots.rst
   * - IR before the hot-spot fixes, laid out again
     - 1ef93f2
     - cluster
     - sign-off timing, power, ir
     - +42.5
     - 0
     - +7.2
     - --
     - --
     - --
     - ir_hot_spots.rst
   * - rtl check with sign-off 1.6d
     - 1ef93f2
     - cluster
     - sign-off rtl
     - --
     - --
     - --
     - --
     - --
     - --
     - cluster_rtl_check.rst
   * - make signoff, stale record rows
     - 8211a43
     - tile
     - whole sign-off, FAIL on record
     - +31.0
     - 0
     - +6.6
     - 0
     - 0 beyond stock
     - 3,779
     - signoff_whole_clean.rst
   * - make signoff, own checks stop on the four-state copy
     - cbc05c3
     - tile
     - whole sign-off PASS
     - +31.0
     - 0
     - +6.6
     - 0
     - 0 beyond stock
     - 3,779
     - signoff_whole_clean.rst, ir_hot_spots.rst
   * - make signoff, own checks stop on the four-state copy
     - cbc05c3
     - cluster
     - whole sign-off OPEN (rtl tool row)
     - +36.4
     - 0
     - +7.2
     - 0
     - 0 beyond stock
     - 2,812
     - signoff_whole_clean.rst, ir_hot_spots.rst
   * - make signoff, release run
     - 3b364e5
     - tile
     - whole sign-off PASS
     - +31.0
     - 0
     - +6.6
     - 0
     - 0 beyond stock
     - 3,779
     - signoff_whole_clean.rst
   * - make signoff, release run
     - 3b364e5
     - cluster
     - whole sign-off OPEN (rtl tool row), own checks pass
     - +36.4
     - 0
     - +7.2
     - 0
     - 0 beyond stock
     - 2,812
     - signoff_whole_clean.rst, ir_hot_spots.rst
   * - DRC, second draw of windows
     - cbc05c3 (cluster), 3b364e5 (tile)
     - both
     - sign-off drc, --seed 2
     - --
     - --
     - --
     - --
     - 0 beyond stock
     - --
     - signoff_whole_clean.rst
   * - make signoff and make views, release 1.0
     - 4cf51e6 (release 1.0)
     - both
     - tile PASS, cluster OPEN (rtl tool row), own checks and read-back pass
     - +31.0 / +36.4
     - 0
     - +6.6 / +7.2
     - 0
     - 0 beyond stock
     - 3,779 / 2,812
     - signoff_whole_clean.rst, handoff_views.rst
   * - ECO, the synthesized netlist as target
     - before d53b37c
     - cluster_eco1
     - netlist update; 3,970 scan flops changed kind, stopped
     - --
     - --
     - --
     - --
     - --
     - --
     - eco1.rst
   * - ECO, repair of every net
     - before 39afbf7
     - cluster_eco1
     - routed; 395 hold buffers on 1.0 paths, 12 cells of 1.0 shifted
     - +31.9 (global route)
     - 0
     - +8.2 (global route)
     - 0
     - 0
     - --
     - eco1.rst
   * - ECO, added cells at the die's middle
     - before 39afbf7
     - cluster_eco1
     - sign-off timing; slew 0.3555 ns over 0.32 ns at a history flop
     - +24.8
     - 0
     - +5.5
     - 0
     - 0
     - --
     - eco1.rst
   * - ECO, added cells at their own unit
     - 39afbf7, bench of 1.0
     - cluster_eco1
     - whole sign-off but DRC; layout, timing and equivalence pass, bench of 1.0 fails on the new ID
     - +23.8
     - 0
     - +7.3
     - 0
     - 0
     - --
     - eco1.rst
   * - ECO with the added flops on scan, bench of 1.1
     - 4259601
     - cluster_eco1
     - whole sign-off; all pass but levels (tile GDS merged again in this build), record (no row yet) and the rtl tool row
     - +23.1
     - 0
     - +7.3
     - 0
     - 0 beyond stock
     - 2,928
     - eco1.rst
   * - make signoff and make views, release 1.1
     - 4259601
     - tile, cluster, cluster_eco1
     - tile PASS, cluster and cluster_eco1 OPEN (rtl tool rows), own checks, read-back and pin comparison pass
     - +31.0 / +36.4 / +23.1
     - 0
     - +6.6 / +7.2 / +7.3
     - 0
     - 0 beyond stock
     - 3,779 / 2,812 / 2,928
     - signoff_release_1_1.rst, eco1.rst
   * - make signoff and make views, release 1.1 again
     - 0c3278e (release 1.1)
     - tile, cluster, cluster_eco1
     - the same verdicts and figures as at 4259601
     - +31.0 / +36.4 / +23.1
     - 0
     - +6.6 / +7.2 / +7.3
     - 0
     - 0 beyond stock
     - 3,779 / 2,812 / 2,928
     - signoff_release_1_1.rst
   * - Power breakdown of release 1.0's tile
     - 4259601 (sign-off run)
     - tile
     - power tables from sign-off's files
     - +31.0
     - 0
     - +6.6
     - 0
     - 0 beyond stock
     - 3,779
     - tile_power_breakdown.rst
   * - Lane hold budget, flat, release 1.1 top
     - 0c3278e (build)
     - cluster_eco1 + tile
     - flat sessions at FF and SS; budget 12 ps after the reference
     - --
     - --
     - --
     - --
     - --
     - --
     - tile_hold_budget.rst
   * - Clock-tree trials X1 to X7
     - 9885d9a, working tree
     - tile_power
     - clock tree from 1.0's placement; power estimate
     - +4.4 to -8.6 (placement)
     - 0
     - +4.4 / +10.0
     - --
     - --
     - --
     - tile_power_layout.rst
   * - X2 through global route
     - 9885d9a, working tree
     - tile_power
     - global route; 12.993 mW estimate
     - +7.7 (flow)
     - 0
     - +10.0
     - 0
     - --
     - --
     - tile_power_layout.rst
   * - Layout A, provisional budget
     - 18a26ed
     - tile_power
     - GDS; 12.700 mW estimate on the flow's parasitics
     - +21.6 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - --
     - 3,716
     - tile_power_layout.rst
   * - Layout B, budget +12 ps
     - 18a26ed with the budget
     - tile_power
     - whole sign-off: all pass but record; flat hold +1.5 ps at FF (review)
     - +32.4
     - 0
     - +8.3
     - 0
     - 0 beyond stock
     - 3,675
     - tile_power_layout.rst
   * - Trial with the default tree beside B
     - working tree
     - tile_power
     - GDS; 12.408 mW estimate
     - +14.3 (flow)
     - 0
     - +9.0 (flow)
     - 0
     - --
     - --
     - tile_power_layout.rst
   * - Layout C, scan and output budgets, leaf buffers spread
     - 72477ec's inputs
     - tile_power
     - sign-off of slack, power and IR: 12.42 mW, IR 0.31% / 0.33%
     - +27.5
     - 0
     - +9.1
     - 0
     - --
     - --
     - tile_power_layout.rst
   * - Trial C without spreading, trials C1 to C3 of tree buffers
     - working tree
     - tile_power
     - GDS, and clock tree; power estimates
     - +12.9 (flow)
     - 0
     - -0.6 (flow)
     - --
     - --
     - --
     - tile_power_layout.rst
   * - Layout D, tree buffers up to BUFx8
     - 72477ec
     - tile_power, cluster_power
     - tile whole sign-off: all pass but record, 12.11 mW; top electrical fails (scan_out slew 0.53 ns)
     - +27.7
     - 0
     - +7.8
     - 0
     - 0 beyond stock
     - 3,669
     - tile_power_layout.rst
   * - Layout E, delay cells only after the tree
     - 860cbda
     - tile_power, cluster_power
     - tile sign-off to the bench; top electrical fails (status_fault slew 0.378 ns)
     - +27.9
     - 0
     - +7.4
     - 0
     - --
     - --
     - tile_power_layout.rst
   * - Layout F, status buffers kept
     - 2aec3f7
     - tile_power, cluster_power
     - tile whole sign-off: all pass but record, 12.13 mW; top: all pass but rtl (tool) and record; own checks
     - +27.5 / top +33.7
     - 0
     - +9.6 / top +7.3
     - 0
     - 0 beyond stock
     - 3,670
     - tile_power_layout.rst
   * - make signoff and make views, release 1.2, first run
     - 2aec3f7, moved to c6e8a9e; views 75c94b9
     - tile, cluster, cluster_eco1, tile_power, cluster_power
     - all five signed off: tile and tile_power PASS; cluster, cluster_eco1 and cluster_power OPEN on rtl (tool row), cluster_power also on frozen and its cells_moved goal (tool rows); own checks pass, views read back, abstract pins equal to 1.0
     - +31.0 / +36.4 / +23.1 / +27.5 / +33.7
     - 0
     - +6.6 / +7.2 / +7.3 / +9.6 / +7.3
     - 0
     - 0 beyond stock
     - 3,779 / 2,812 / 2,928 / 3,670 / 2,928
     - signoff_release_1_2.rst
   * - make signoff and make views, release 1.2, second run from a clean checkout
     - 639a2f1; views 4c40b5b
     - tile, cluster, cluster_eco1, tile_power, cluster_power
     - as the first run, every figure equal; the tool rows tried again and still open; views, views-1.0 and views-1.1 exit 0, timing views in corner order
     - +31.0 / +36.4 / +23.1 / +27.5 / +33.7
     - 0
     - +6.6 / +7.2 / +7.3 / +9.6 / +7.3
     - 0
     - 0 beyond stock
     - 3,779 / 2,812 / 2,928 / 3,670 / 2,928
     - signoff_release_1_2.rst
   * - Hold path report, release 1.2's layouts at FF
     - df94dc2, on the run at 639a2f1
     - cluster_power with tile_power, flat and with the tile's views
     - the flat worst hold is the port path west_s_data[41] into gen_west[1].u_west_edge.tile_s_data[9], +5.14 ps flat and +12.11 ps with the tile's views, the 6.97 ps being the port budgets' reference register; worst inside a tile +9.60 ps flat, +9.6 ps in the tile's sign-off
     - --
     - --
     - +5.14 flat / +12.11 views
     - --
     - --
     - --
     - flat_hold_path.rst
   * - Trial sign-off of cluster_recode on a copy of release 1.2's build
     - 039767b
     - cluster_recode
     - rtl, bench, mutants, coverage, equiv and every layout check pass; levels fails on that copy, whose tile GDS the hand-off had merged again after its sign-off, and record has no row yet
     - +33.7
     - 0
     - +7.3
     - 0
     - 0 beyond stock
     - 2,928
     - signoff_release_1_3.rst
   * - make signoff and make views, release 1.3, first run
     - 9ec010b
     - tile, cluster, cluster_eco1, tile_power, cluster_power, cluster_recode
     - cluster_recode and tile_power PASS, tile PASS, the other clusters OPEN on their tool rows; own checks pass; make views and views-1.2 fail views_signed, the top's GDS merged again after its sign-off
     - +31.0 / +36.4 / +23.1 / +27.5 / +33.7 / +33.7
     - 0
     - +6.6 / +7.2 / +7.3 / +9.6 / +7.3 / +7.3
     - 0
     - 0 beyond stock
     - 3,779 / 2,812 / 2,928 / 3,670 / 2,928 / 2,928
     - signoff_release_1_3.rst
   * - make signoff and make views, release 1.3, release run from a clean checkout
     - d10cb05
     - tile, cluster, cluster_eco1, tile_power, cluster_power, cluster_recode
     - as the first run, every line equal; views, views-1.2, views-1.1 and views-1.0 exit 0, the hand-off's GDS and tile views equal the judged files
     - +31.0 / +36.4 / +23.1 / +27.5 / +33.7 / +33.7
     - 0
     - +6.6 / +7.2 / +7.3 / +9.6 / +7.3 / +7.3
     - 0
     - 0 beyond stock
     - 3,779 / 2,812 / 2,928 / 3,670 / 2,928 / 2,928
     - signoff_release_1_3.rst
   * - Release 1.3 timed at 833.3 ps (budget of the 1.2 GHz grade)
     - d501c6c
     - tile, cluster flat
     - release 1.3's routed layouts with the grade's constraints
     - -23.2
     - --
     - --
     - --
     - --
     - 3,669
     - grade_1200.rst
   * - Trial synthesis at 833.3 ps
     - d501c6c
     - tile, top
     - synthesis; the tile's netlist proved equal to its RTL
     - -156.7 (ideal clocks, tile)
     - --
     - --
     - --
     - --
     - 3,617 (tile)
     - grade_1200.rst
   * - Tile of the 1.2 GHz grade, first layout, whole sign-off
     - d501c6c
     - tile_1200
     - GDS; every check passes but those that ran release 1.0's bench (test=registers fails its own schedule guard at 0.8333 ns), which the grade then left for release 1.3's
     - +26.6
     - 0
     - +7.5
     - 0
     - 0 beyond stock
     - 3,713
     - grade_1200.rst
   * - Top of the 1.2 GHz grade, A, release 1.0's settings
     - d501c6c
     - cluster_1200
     - GDS; slack and electrical pass, setup under the grade's 20 ps goal
     - +17.7
     - 0
     - +7.2
     - --
     - --
     - --
     - grade_1200.rst
   * - Top of the 1.2 GHz grade, B, repair aiming at 20 ps
     - 7165f68
     - cluster_1200
     - GDS; slack and electrical pass; own checks pass on its parasitics
     - +66.1
     - 0
     - +7.5
     - --
     - --
     - --
     - grade_1200.rst
   * - Top of the 1.2 GHz grade, B, whole sign-off
     - 7165f68
     - cluster_1200
     - GDS; 27 checks pass; goals fails on the die, 69,497 um2 against 1.0's 69,374.7, and levels on the tile's report of the run with 1.0's bench
     - +66.1
     - 0
     - +7.5
     - --
     - 0 beyond stock
     - 2,983
     - grade_1200.rst
   * - Top of the 1.2 GHz grade, C, release 1.0's strips
     - 76d65c2
     - cluster_1200
     - GDS; slack and electrical pass; own checks pass on its parasitics; both abstracts' pins equal 1.0's
     - +36.4
     - 0
     - +7.4
     - --
     - --
     - --
     - grade_1200.rst
   * - make signoff and make views, release 1.4, release run from a clean checkout
     - 8de2501
     - tile, cluster, cluster_eco1, tile_power, cluster_power, cluster_recode, tile_1200, cluster_1200
     - tile, tile_power, cluster_recode, tile_1200 and cluster_1200 PASS, the other clusters OPEN on their tool rows; own checks of every release pass; views, views-1200, views-1.2, views-1.1 and views-1.0 exit 0; 6,904 s
     - +31.0 / +36.4 / +23.1 / +27.5 / +33.7 / +33.7 / +26.6 / +36.4
     - 0
     - +6.6 / +7.2 / +7.3 / +9.6 / +7.3 / +7.3 / +7.5 / +7.4
     - 0
     - 0 beyond stock
     - 3,779 / 2,812 / 2,928 / 3,670 / 2,928 / 2,928 / 3,713 / 2,964
     - signoff_release_1_4.rst
   * - Tile of the spare-cell base, A, whole sign-off at 833.3 ps
     - 57135dd
     - tile_spare_1200
     - GDS; 27 checks pass; goals fails on power, 13.615 mW against 13.38 mW, from a clock tree of 221 buffers
     - +37.0
     - 0
     - +6.7
     - 0
     - 0 beyond stock
     - 3,747
     - spare_base.rst
   * - Tile of the spare-cell base, B, leaves aimed at 50 ps, whole sign-off at 833.3 and 888.8 ps
     - 6353aeb
     - tile_spare_1200, tile_spare_1125
     - GDS; 28 checks pass at each clock; record fails, as in every development run; 13.08 and 12.30 mW
     - +34.1 / +41.4
     - 0
     - +7.6
     - 0
     - 0 beyond stock
     - 3,738
     - spare_base.rst
   * - Top of the spare-cell base, B, whole sign-off at 833.3 and 888.8 ps
     - 6353aeb
     - cluster_spare_1200, cluster_spare_1125
     - GDS; 28 checks pass at each clock; levels fails on the tile's development report, and record; 123.88 and 116.44 mW; own checks pass at both clocks
     - +25.1 / +80.6
     - 0
     - +8.7
     - 2 tracks over the adjusted capacity, none short
     - 0 beyond stock
     - 3,056
     - spare_base.rst
   * - Trial metal-only fix of the base, both levels, frozen, routing, DRC, LVS and slack at 888.8 ps
     - 44804a8, on layouts B
     - tile_spare_trial, cluster_spare_trial
     - GDS; frozen passes (base layers, pins, outline; 0 cells added, removed, moved or resized; 5 and 8 nets rerouted); routing, DRC, LVS and slack pass; goals lack the figures of the checks left out
     - +42.5 / +80.6
     - 0
     - +7.6 / +8.7
     - --
     - 0 beyond stock
     - --
     - spare_trial_fix.rst
   * - make signoff and make views, release 1.5, release run from a clean checkout
     - 6dadfa4
     - the eight configurations of releases 1.0 to 1.4, tile_spare_1200, tile_spare_1125, cluster_spare_1200, cluster_spare_1125
     - the four base configurations PASS, and tile, tile_power, cluster_recode, tile_1200 and cluster_1200; cluster and cluster_power OPEN on their tool rows; cluster_eco1 FAIL on a mutants run that the sign-off command's runner could not start (Text file busy), OPEN when run again alone; own checks of every release pass; views-spare and the five other views exit 0; 10,269 s
     - +34.1 / +41.4 / +25.1 / +80.6 (base)
     - 0
     - +7.6 / +7.6 / +8.7 / +8.7 (base)
     - 0
     - 0 beyond stock
     - 3,738 / 3,738 / 3,056 / 3,056 (base)
     - signoff_release_1_5.rst
   * - Release 1.6's fix on the base's top, judged at global route, then routed
     - 014f2c6
     - cluster_metal
     - GDS; 16 nets changed, 5 new, 5 spares used, no cell added, removed or moved; new paths at global route +1,122.2 ps setup (slow), +93.3 ps hold (fast) on hclk; 81.5 um of wire added, 0 router violations
     - --
     - --
     - --
     - no marker stored
     - 0
     - --
     - metal_readonly.rst
   * - Release 1.6, whole sign-off at 833.3 and 888.8 ps, development
     - 45cac18
     - cluster_metal_1200, cluster_metal_1125
     - GDS; 30 checks pass at each clock, frozen with 0 cells added, removed, moved or resized and 16 nets rerouted; levels fails on the tile's development report, and record; 123.88 and 116.44 mW; own checks pass at both clocks (0bcc266)
     - +25.1 / +80.6
     - 0
     - +8.6
     - --
     - 0 beyond stock
     - 3,056
     - metal_readonly.rst
   * - CI dry run, clean clone, empty HOME, beside a first release run that was lost with the machine
     - 0bcc266
     - all CI groups, release 1.6's bench with mutants added
     - pass, 1,303 s
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - make signoff and make views, release 1.6, release run from a clean checkout
     - 94584d4
     - the twelve configurations of releases 1.0 to 1.5, cluster_metal_1200, cluster_metal_1125
     - cluster_metal_1200 and cluster_metal_1125 PASS with frozen 0/0/0/0 and 16 nets rerouted, and every configuration at its release 1.5 verdict (cluster, cluster_eco1, cluster_power OPEN on their tool rows); own checks of every release pass; exit 0 in 10,707 s; views-metal, views-spare and views-1200 failed at their first call on the IR pictures (no matplotlib) and exit 0 when called again, the four other views exit 0
     - +25.1 / +80.6 (fixed top)
     - 0
     - +8.6 / +8.6 (fixed top)
     - no marker stored
     - 0 beyond stock
     - 3,056 (fixed top)
     - signoff_release_1_6.rst
   * - CI dry run, clean clone, empty HOME, after the release run
     - 94584d4
     - all CI groups
     - pass, 801 s
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - CI dry run, clean clone, empty HOME, with the manifest's self-test
     - 9975fe9
     - all CI groups, handoff-selftest added
     - pass, 777 s
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - Release 1.7, tile fix at global route
     - 423d59e
     - tile (release 1.5's routed tile, flow at 833.3 ps)
     - global route; 29 nets changed, 9 new; new paths +183.3 ps setup slow, +45.2 ps hold fast
     - --
     - --
     - --
     - no marker stored
     - --
     - --
     - metal_nan.rst
   * - Release 1.7, tile and top fixes routed
     - 423d59e
     - tile, top (release 1.6's routed top)
     - GDS; 0 router violations; tile wire 108,605 to 108,804 um, 53,181 instances kept; top 6 revision nets, no timed path; tile abstract byte for byte release 1.5's
     - +26.2 (tile, flow's report)
     - 0
     - --
     - --
     - 0
     - --
     - metal_nan.rst
   * - Release 1.7, development sign-off of the tile at both clocks
     - 10fac2d
     - tile_nan_1200, tile_nan_1125
     - GDS; every check passes but record (no row yet); frozen 0/0/0/0, 29 nets rerouted; at 888.8 ps 12.30 mW, IR 0.378%
     - +41.7 (888.8 ps)
     - 0
     - +7.0
     - --
     - 0 beyond stock
     - 3,738
     - metal_nan.rst
   * - make signoff-nan, release 1.7, release run from a clean checkout
     - fae11e0, island check and views at ebb4307
     - tile_nan_1200, tile_nan_1125, cluster_nan_1200, cluster_nan_1125, on release 1.5's layouts and release 1.6's fix built again
     - all four PASS; frozen 0/0/0/0 with 29 (tile) and 6 (top) nets rerouted; faults caught by rtl at both levels; own checks pass (the island check after its list was joined); stopped once after the tile runs and finished by hand in the same clone; views-nan exit 0, 38 files
     - +34.1 / +41.7 (tile), +25.1 / +80.6 (top)
     - 0
     - +7.0 (tile), +8.6 (top)
     - no marker stored
     - 0 beyond stock
     - 3,738 (tile), 3,056 (top)
     - signoff_release_1_7.rst
   * - CI dry run, clean clone, empty HOME, beside the release run
     - 661ef05
     - all CI groups, release 1.7's bench with mutants added
     - pass, 2,443 s
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - CI dry run, clean clone, empty HOME, after the release run
     - 36f4b9a
     - all CI groups
     - pass, 1,982 s
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - Second bench's max_ties run, coverage and mutants with it, and the top's fault check
     - da57953 to b371cce
     - tile, cluster, tile_nan_1200, tile_nan_1125, cluster_nan_1200, cluster_nan_1125 (RTL only)
     - every check run passes; max_ties fails with 4 errors on the order key's widened zero test, where the locked bench's eleven runs pass; fault check pass
     - --
     - --
     - --
     - --
     - --
     - --
     - order_key_ties.rst
   * - CI dry run, clean clone, empty HOME, with the second bench and the top's fault check
     - 7ad5bcc
     - all CI groups
     - pass, 1,329 s
     - --
     - --
     - --
     - --
     - --
     - --
     - --
