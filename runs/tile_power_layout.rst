Tile layouts of release 1.2
===========================

Release 1.2 lays the tile out again to take at least 5% off its power at the power virus, 13.20 mW in
release 1.0's sign-off run, with the pins, outline and clock of release 1.0. The record "Where the tile's
power goes at the power virus" takes that figure apart. Registers draw 6.27 mW, of which 5.6 mW is their
clock pins, and every register is clocked in 99% of the cycles because the virus forces each clock gate open.
So clock gating and register enables can't lower this figure, and no RTL change was made. What the layout
decides is the clock tree (2.56 mW, all of it SLVT buffers up to BUFx24), the 1,445 hold buffers (0.66 mW,
three quarters of it on input-lane paths) and the repair and Vt choices in the logic.

Every fix was judged on the clock-tree database first, with ``flow/tile/power_estimate.tcl`` (``make
tile-power-estimate``). It reads the TT libraries, the stage's database and placement wires, and the pin
activity of release 1.0's tile sign-off run, and leaves new cells to the timer's propagated activity. On
release 1.0's final database with sign-off's parasitics it gives 13.123 mW against sign-off's 13.127 mW of
instances. Layouts ran with 8 threads (trials with 4 or 6), from ``make power-tile-views``.

Trials at the clock tree
------------------------

The first trials started from release 1.0's placement, with a provisional lane hold budget of 29 ps before the
mean arrival (the 24 ps of release 1.0's estimate and 5 ps of margin), until the measured budget was known.
Power is the estimate at the clock-tree stage in mW; setup and hold are the flow's own figures there.

=====  ======================================================  ======  =====  =========  =========  =============
trial  change from release 1.0                                 power   clock  hold       setup SS   insertion SS
                                                                              cells, mW  / hold FF  / FF, ps
=====  ======================================================  ======  =====  =========  =========  =============
1.0    as laid out                                             13.256  2.656  1074 0.49  +4.7/+4.8  144.9 / 90.0
X1     lane hold budget 29 ps                                  13.174  2.605  830 0.42   +4.5/+4.4  144.6 / 89.8
X2     X1 and the kit's delay cells free for hold repair       12.898  2.634  430 0.10   +4.4/+10.0 144.7 / 89.9
X3     X2 and ``repair_timing -recover_power 100``             12.898  2.634  430 0.10   same       same
X5     X2 and leaf clusters of 40 registers                    12.607  2.339  474 0.11   -0.4/+10.0 149.4 / 91.4
X6     X2 and LVT lane output registers                        12.825  2.618  413 0.10   -8.6/+10.0 144.7 / 89.8
X7     X2 and leaf clusters of 30 registers                    12.601  2.316  473 0.10   +9.7/+10.0 154.1 / 90.3
=====  ======================================================  ======  =====  =========  =========  =============

Power recovery (X3) changed nothing: the repair takes back any move that costs slack while the placement
estimate's worst setup slack lies under the 20 ps that repair aims at, which it does on every tile layout
until extraction. LVT lane output registers (X6) saved 0.08 mW for 13 ps of setup at the outputs, which
have the least slack in the tile, so they stay SLVT. X2 carried on through global routing gave 12.993 mW
against release 1.0's 13.446 mW there.

Layouts
-------

Each full layout was signed off with ``signoff run signoff/tile_power.toml`` (``--only`` in its own folder
where named), except the first.

A, provisional budget, delay cells, clusters of 40
  Estimate 12.700 mW on the flow's parasitics, where release 1.0 gives 13.242 mW. The extra SLVT cells that
  repair chose (7,196 against 6,215) took back 0.29 mW of the 0.31 mW that the tree saved. The budget
  measured meanwhile (record "Hold budget of the tile's lane inputs") replaced the provisional one.
B, lane hold budget +12 ps
  Whole sign-off: 12.24 mW, setup +32.4 ps at SS, hold +8.3 ps at FF, IR drop 0.437% VDD and 0.467% VSS,
  both at two leaf clock buffers side by side at (9.1, 62.4) um. Flat with the routed top of release 1.1,
  hold was +1.5 ps at FF on ``u_tile_0_0/g_k_stage[1].first_reg`` from ``scan_in[12]``, below the 5 ps target
  (design review, row 30). A default tree in a trial beside it gave 12.41 mW against 12.30 mW.
C, B with scan input budget -25 ps, lane output budget -19 ps, leaf buffers spread
  Sign-off of slack, power and IR: 12.42 mW, setup +27.5 ps, hold +9.1 ps, IR drop 0.31% and 0.33%. The
  spread leaf buffers cleared the spot. The tree builder took larger buffers for this placement (45 BUFx12f,
  3 BUFx16f, 2 BUFx24) and drew 2.38 mW where B's drew 2.20 mW; a trial without the spreading drew the same.
D, C with tree buffers up to BUFx8
  Whole sign-off: 12.11 mW, setup +27.7 ps, hold +7.8 ps, IR 0.31% and 0.29%. At the top of release 1.1,
  sign-off's electrical check failed: 75 pins over the 320 ps slew limit behind the tiles' ``scan_out``, the
  worst 0.53 ns. With the delay cells free from the floorplan on, placement had taken HB1xp67 for 218 port
  buffers, among them every scan output's, which drives a long wire at the top.
E, D with the delay cells free only for the hold repair after the tree, scan output buffers kept
  Sign-off of the tile up to its bench: setup +27.9 ps, hold +7.4 ps. At the top, the electrical check failed
  again on 5 pins, the worst 0.378 ns at ``u_tile_0_2/status_fault``: the hold repair had swapped the status
  outputs' buffers for delay cells. The run was stopped for F.
F, E with the status outputs' buffers kept too
  The release's layout (commit 2aec3f7). Its figures are in the table below, from its sign-off in the
  working build, which the release run repeats (record "Whole sign-off of release 1.2").

Trials of the tree's buffers on C's placement, at the clock-tree stage:

=====  ==========================================  ======  =====  ============  ============
trial  buffers                                     power   clock  insertion SS  skew SS
=====  ==========================================  ======  =====  ============  ============
C      BUFx4 to BUFx24, as the tree builder likes  12.839  2.431  --            --
C1     BUFx4, 6f, 8, 12f                           12.709  2.276  150.7         18.3
C2     BUFx4, 6f, 8                                12.382  2.108  151.3         16.8
C3     all, tree built without timing              12.711  2.312  164.9         17.3
=====  ==========================================  ======  =====  ============  ============

Result
------

Release 1.0's tile (sign-off run of commit 4259601) against F, both at TT under the virus activity of their
own gate runs. ``scripts/power_breakdown.py --before --after`` gives the power rows::

    group                     before mW  after mW  change mW  change %
    power_mw                     13.197    12.128     -1.069     -8.10
    clock_power_mw                2.558     2.079     -0.479    -18.73
    sequential_power_mw           6.270     6.290     +0.019     +0.31
    combinational_power_mw        4.299     3.689     -0.609    -14.17
    hold buffers                  0.658     0.071     -0.586    -89.14
    repair buffers: input         0.212     0.176     -0.036    -16.90
    repair buffers: output        0.314     0.294     -0.020     -6.26
    repair buffers: rebuffer      0.276     0.239     -0.036    -13.15

==========================================  ======================  ======================
figure                                      release 1.0             release 1.2 (F)
==========================================  ======================  ======================
power at the virus                          13.20 mW                12.13 mW (-8.1%)
placed cells / cell area                    28,157 / 3,779.1 um2    27,050 / 3,669.9 um2
hold cells                                  1,445 buffers           371 (225 delay cells)
clock buffers / clock gates                 175 / 18                152 / 18
setup at SS, func / shift                   +31.0 / +31.9 ps        +27.5 / +27.5 ps
hold at FF, both modes                      +6.6 ps                 +9.6 ps
register clock arrival SS / TT / FF         137.5 / 104.1 / 86.8    143.7 / 104.4 / 83.4 ps
clock skew / port registers from mean       11.4 / 5.5 ps           18.4 / 8.6 ps
clock slew at registers                     28.9 ps                 31.5 ps
IR drop VDD / VSS                           0.359% / 0.406%         0.306% / 0.292%
SLVT share                                  12.9%                   15.1%
tie cells without a load                    16                      0
==========================================  ======================  ======================

The worst setup path of release 1.0, ``west_o_data[3]`` into ``u_rescale_output.s1_sum[8]``, carried three hold
buffers of 124.1 ps at +31.0 ps; in F it carries none and has +115.4 ps. ``make tile-setup-paths`` and ``make
power-tile-setup-paths`` list the 10 worst setup paths to registers on each tile's sign-off parasitics and
constraints, with the hold cells on each (output ports are left out, since sign-off budgets them its own
way)::

    release 1.0                                               release 1.2 (F)
    +31.0  3 hold cells  west_o_data[3] -> s1_sum[8]          +32.3  0  u_rescale_state.s1_sum[16] -> s2_small_aligned[2]
    +31.6  0             s2_small_aligned[17] -> z[26]        +32.7  0  u_rescale_state.s1_sum[16] -> s2_small_aligned[1]
    +33.0  0             s1_sum[0] -> s2_small_aligned[1]     +33.6  0  s2_big_significand[0] -> z[8]
    +33.4  0             coarse[6] -> exponent_fixed[10]      +34.0  0  coarse[3] -> exponent_fixed[17]
    +33.4  0             coarse[6] -> exponent_fixed[9]       +34.0  0  coarse[3] -> exponent_fixed[16]
    +33.5  0             s2_small_aligned[17] -> z[23]        +34.1  0  s1_sum[21] -> s2_small_aligned[6]
    +33.5  0             coarse[6] -> exponent_fixed[15]      +34.1  0  coarse[7] -> exponent_fixed[10]
    +33.8  0             coarse[6] -> exponent_fixed[10]      +34.4  0  coarse[6] -> exponent_fixed[15]
    +33.8  0             accumulator[0][0] -> [0][42]         +34.4  0  pair_sum[2][0] -> total[26]
    +34.4  0             old_max[25] -> old_fixed[43]         +34.5  0  coarse[0] -> exponent_fixed[10]

Sign-off's own five worst setup paths of F end at lane outputs, +27.5 to +31.6 ps, and carry no hold cell.

The insertion delay to the registers grew 6.2 ps at SS and fell 3.4 ps at FF. The top of release 1.1 was kept
as it is, and flat timing of the whole cluster with the new tile passes with it (record "Whole sign-off of
release 1.2"). The tile's maps before and after are ``doc/figures/tile_power_ir_before.png`` and
``tile_power_ir_after.png`` (``make power-figures``).

What was not done
-----------------

No RTL change: the report points at no logic that the virus leaves idle, since the gates are forced open.
Repair's power recovery did nothing at the clock-tree stage (X3) and was not tried after routing. The lane
output registers stay SLVT. The estimates before routing leave glitches out, as sign-off does.
