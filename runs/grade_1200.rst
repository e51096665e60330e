The 1.2 GHz grade: budget and layouts
=====================================

The grade lays release 1.3 out again for a core clock of 833.3 ps at SS, with release 1.2's outline, notch,
pins, grid and lane hold budgets at the tile and release 1.0's outline, pins, channels, strips and H-tree at
the top. Every run here used 8 threads for layout and 4 to 8 for timing, from the commits named.

Budget at 833.3 ps
------------------

We timed release 1.3's routed tile, and the whole cluster flat, with the grade's constraints on the
parasitics of their release 1.3 sign-off runs (``make budget-1200`` at d501c6c, ``scripts/path_families.tcl``).
A family is a start and an end register with bit, stage and tile indices taken out. The tile's worst
register-to-register paths fall from the wall of +27.5 to +34.5 ps at 888.8 ps to the following.

==========================================================================  ========  ====
family                                                                      slack ps  ends
==========================================================================  ========  ====
``u_rescale_state.s1_sum`` to ``s2_small_aligned``                          -23.2     24
``u_rescale_output.s2_big_significand`` to ``z``                            -21.9     22
``u_softmax.g_exp2[*].u_exp2.coarse`` to ``exponent_fixed``                 -21.5     53
``u_rescale_output.s1_sum`` to ``s2_small_aligned``                         -21.4     17
``u_softmax.u_exp2_scale.coarse`` to ``exponent_fixed``                     -21.4     7
``u_softmax.pair_sum`` to ``total``                                         -21.1     6
``u_rescale_output.s1_exponent_sum`` to ``s2_small_aligned``                -20.8     4
``u_rescale_output.s2_small_aligned`` to ``z``                              -19.0     9
``u_score_array.accumulator`` to itself                                     -18.9     23
``u_score_array.accumulator`` to ``u_softmax.pair_second``                  -17.6     3
``u_rescale_state.s2_big_significand`` and ``s2_small_aligned`` to ``z``    -16.7     31
``u_value_array.s1_bits`` to ``s2_total``, ``s2_total`` to ``s3_sticky``    -11.7     16
``u_score_array.scores`` to ``u_softmax.g_exp2[*].u_exp2.coarse``           -10.2     89
``u_softmax.group_max``, ``old_max`` and ``new_fixed`` into the exponent    -9.7      43
==========================================================================  ========  ====

The lane outputs, whose budget is the period less 160 ps, do not lose the 55.5 ps: the worst, the key lane's
mask to ``south_k_mask``, keeps +2.8 ps, and the data lanes +6.9 to +19.3 ps. Flat, the top's own paths add
the east normalizer (``remainder`` to itself -22.6 ps, ``reciprocal`` to ``w1_high`` -16.9 ps and to
``w1_low`` -12.8 ps, ``divisor`` to ``remainder`` -7.6 ps), the control core's ``rows_done`` and
``rows_marked`` counters (-7.4 and -4.5 ps) and ``gate_open`` to the tiles' clock gate enables (-3.0 ps).
No port path falls under +20 ps, though each loses the whole 55.5 ps, because every stream pin meets one edge
register and the budgets left 451.3 and 361.3 ps.

Trial synthesis
---------------

Synthesis at 833.3 ps (``make tile-1200-synth`` and ``cluster-1200-synth``) against release 1.3's at 888.8 ps,
both with all three flavours at SS:

==============================  =========  =========  ==========================
figure                          888.8 ps   833.3 ps   change
==============================  =========  =========  ==========================
tile cells                      25,498     25,548     +0.2%
tile cell area, um2             3,603.7    3,617.1    +0.37%
tile worst slack, ideal clocks  -125.3     -156.7     24 ps better at equal period
top's own cells                 13,395     13,473     +0.6%
top's own cell area, um2        2,031.9    2,037.4    +0.27%
==============================  =========  =========  ==========================

Both netlists were proved equal to their RTL (``tile-1200-equiv``, EQUIVALENT). The tile's synthesized area is
58.8% of the 6,150.9 um2 L-shape, within the floorplan check's 60%, so the trial synthesis alone stays in the
outline (design review, row 35).

What we expected from each means, written after the first layout below had run and before the top's second
layout: synthesis gives about 24 ps, the gain of its worst path at equal period, which starts in the exponent
from a register driving 24 loads. Vt on the same footprints should give most of the rest, since release 1.2's
tile repair stopped with 15.1% SLVT at its 20 ps aim and the cap allows 32%. Sizing and buffering should be
needed only where one register drives many gates (the accumulate loop, the rescale's wide shifts), and
placement only for the last few picoseconds, since each family sits in its own unit's region.

Tile layout
-----------

One layout (``make tile-1200-views`` at d501c6c), with release 1.2's tile settings unchanged but for the
constraints, gave the following.

=================================  =============  =============
figure                             release 1.3    grade
=================================  =============  =============
utilization at placement           --             59.1%
setup at SS, func / shift (ps)     +31.0 / +31.9  +26.6 / +33.2
hold at FF (ps)                    +9.6           +7.5
worst register-to-register (ps)    +27.5          +26.4
cells placed                       27,028         27,528
cell area (um2)                    3,669          3,713
SLVT share                         15.1%          17.9%
power at the virus (mW)            12.24          13.05
IR drop                            0.306%         0.336%
=================================  =============  =============

Repair did the work that the budget asked for. It aims at 20 ps at SS, and at the shorter period it swapped
2.8 points more of the cells to SLVT and grew the cell area by 1.2%, which is why the wall rose from
-23 ps to +26 ps and no family is left under +26 ps. The lane outputs now bind the tile (+15.9 ps to
``east_s_data`` in the timer of ``scripts/path_families.tcl``, whose output budget counts from its own
reference register), as they did in release 1.2. The first routed tile's drop, 0.336%, is under the 0.469%
that release 1.2's drop scaled by the grade's power would give, so the grid stays (design review, row 36).

Top layouts
-----------

The top is synthesized from the recoded RTL against the grade's tile views and laid out anew with release
1.0's settings (``make cluster-1200-views``). Figures are sign-off's, from ``signoff run
signoff/cluster_1200.toml --only slack,electrical`` in a folder of its own.

A, release 1.0's settings (d501c6c)
  Setup +17.7 ps at SS, hold +7.2 ps at FF, every item passed. The worst path runs from the port
  ``west_s_valid[1]``, through an input buffer of fanout 43 and a rebuffer of fanout 40 to the data muxes of
  the west edge's ``tile_s_data`` registers, and then through three hold buffers (122 ps) that hold repair put
  behind each mux for the data pins' own hold. Repair stops at zero slack at the top, so nothing took the
  last picoseconds back.
B, repair aiming at 20 ps (7165f68)
  ``SETUP_SLACK_MARGIN = 20`` in ``flow/cluster_1200/config.mk``, as in the tile. Setup +66.1 ps at SS, hold
  +7.5 ps at FF. Its whole sign-off failed ``goals`` on the die: 69,497 um2 against release 1.0's 69,374.7
  um2. The floorplan sizes each strip from the top's own cells, and synthesis at 833.3 ps gave the east
  strip 1,422.7 um2 of cells where release 1.0 had 1,361.1 um2 (the west strip 325.0 against 279.7, with
  release 1.1's counters), so the east strip came out 17.856 um wide instead of 17.184 um. Every other check
  passed, among them ``drc``, ``lvs``, ``ir`` and ``power`` (123.3 mW); ``levels`` failed on the tile's
  report of the run that had used release 1.0's bench.
C, release 1.0's strips (76d65c2)
  ``CLUSTER_STRIPS = 10.032 17.184 5.040 5.040`` gives the floorplan release 1.0's strips outright, and the die
  is 381.096 by 182.04 um again. The east strip's cells then stand at 4.5% more density than in 1.0. Setup
  +36.4 ps at SS, hold +7.4 ps at FF, and both abstracts' pins equal 1.0's (1,738 pins and 1,831 shapes at
  the top, 463 and 551 in the tile).

The project's own checks on B and C (``make checks-1200`` with each slack run's parasitics for the top):

=======================================  ===========================  ===========================
check                                    B                            C
=======================================  ===========================  ===========================
flat setup at SS / hold at FF            +26.4 / +7.4 ps              +26.4 / +7.4 ps
across the tile pins, SS / FF            +122.0 / +26.0 ps            +76.9 / +23.2 ps
flat hold at FF, shift                   +7.4 ps                      +7.4 ps
clock skew, SS / FF                      34.0 / 27.0 ps               31.7 / 29.1 ps
lane hold budget, earliest at FF         21.4 ps after the mean       22.7 ps after the mean
SLVT, tile / top                         17.9% / 9.7%                 17.9% / 7.6%
scan                                     148 chains, longest 216      148 chains, longest 216
four-state after reset                   0 unknown of 607             0 unknown of 607
top's final netlist against the RTL      EQUIVALENT                   EQUIVALENT
=======================================  ===========================  ===========================

Both proofs of the top's final netlist were also seen NOT EQUIVALENT on a copy with one clock gate rewired.
The lane hold budget re-derived on the grade's routed top by release 1.2's method (``check-hold-budget``,
design review rows 28 to 31) leaves the earliest lane input at 22.7 ps after its tile's mean at FF, at
``u_tile_0_2/west_o_first`` (release 1.3: 22.5 ps), so the +12 ps budget keeps over 10 ps of margin and
stays. The lane outputs keep their -19 ps.

Release 1.0's bench
-------------------

The first whole sign-off of the tile named the tile's design file of releases 1.0 and 1.2, whose bench is
release 1.0's. Its ``test=registers`` failed at 0.8333 ns on the bench's own schedule guard ("STATUS cleared at
cycle 3459 near an event"), because the test paces its accesses by the fabric clock and a clear then lands
within 40 core cycles of a status event. Release 1.1's bench, which release 1.3 keeps, passes every run at
0.8333 ns (``--only design,bench``: 14 of 14 items), so the grade names release 1.3's copy at both levels.
Release 1.0's bench is unchanged and stays a bench for 0.8888 ns only.

Release run
-----------

The release run at 8de2501 laid both levels out again from a clean checkout and gave the same layouts: the tile
+26.6 ps and +7.5 ps, the top +36.4 ps and +7.4 ps, and every own check as for C above; both levels say
``SIGNOFF PASS`` (run record "Whole sign-off of release 1.4").
