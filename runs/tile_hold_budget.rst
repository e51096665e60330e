Hold budget of the tile's lane inputs
=====================================

The tile's lane inputs (``west_*`` and ``north_*``) may change 40 ps before the mean clock arrival of the tile's
registers, by their minimum input delay in ``constraints/tile.sdc``. The comment there arrives at 24 ps from
estimates and takes 40. That budget makes the tile's hold repair put about 800 buffers on its input
paths. We measured each term again, flat, on the routed top of release 1.1 with the tile of release 1.0.

Run
---

* Build: ``make signoff`` and ``make views`` from a fresh clone of commit 0c3278e (release 1.1), record
  "Whole sign-off of release 1.1", section "Again from the release commit". The top is the ECO's final netlist with its
  parasitics (``cluster_eco1``), and every tile instance gets the tile's own netlist and parasitics.
* Command: ``scripts/hold_budget.tcl`` in the layout tool, run as ``tools/checks.mk`` runs the flat checks, with
  the flat settings of release 1.1's own checks (``FLAT_TOP=attn_cluster``, both final netlists, both SPEFs at
  the corner, the sensor's Liberty view, ``FLAT_SDC=constraints/cluster_func.sdc``), 4 threads, at FF and SS.
  A session takes 18 s. The script was also run once with ``constraints/cluster_shift.sdc``, which gave the same
  figures.
* Tile alone: the hold slack at every endpoint from sign-off's timing of the tile at FF and SS in the same
  build (functional mode, budget of 40 ps), against the flat hold slack of the same endpoint through the same
  tile pin, from a session on the same build (``find_timing_paths -through pin -to endpoint -path_delay min``).

What the figure means
---------------------

The tile's own hold check starts a lane input's data at the reference register's early clock arrival less
the budget X (the reference is the register nearest the mean, as ``at_mean_arrival`` picks it), and captures
with the late clock and no credit for a shared clock path. Flat, the capture clock is late in the top as well,
less the pessimism that the timer gives back above the point where the two clock paths part. So a lane input
that changes at time D needs ::

    X >= late arrival at the tile's clock pin + (reference early - clock pin early) - credit - D

to keep the tile's check no more optimistic than flat timing. We call the right-hand side the need of the pin.
A block pin has no time of its own, so D is taken at the output of the cell that drives the channel, and the
channel wire counts as slack. The script takes D as the earlier of rise and fall.

Results
-------

At FF, each tile clock pin and the mean of the register arrivals below it, in ps:

==============  =====  =====  ======  ===============
tile            early  late   middle  register mean
==============  =====  =====  ======  ===============
u_tile_0_0      152.6  175.2  163.9   246.5
u_tile_0_1      147.1  169.2  158.1   240.6
u_tile_0_2      143.1  164.8  153.9   236.5
u_tile_0_3      146.5  169.0  157.7   240.3
u_tile_1_0      150.9  173.5  162.2   244.8
u_tile_1_1      147.0  169.1  158.0   240.6
u_tile_1_2      143.8  165.5  154.7   237.2
u_tile_1_3      146.6  169.1  157.8   240.4
==============  =====  =====  ======  ===============

The pairs of neighbours, from the script's log. Skew is the capture tile's clock pin less the launching
tile's, by middle arrival, so a positive skew works against hold. The derate columns are the late less early
spread on the unshared paths, half on each side, once for the top's tree less the credit and once for the
paths inside the two tiles::

    pair                     lanes split                   credit    skew      top   inside     need  pin
    u_tile_0_0 > u_tile_0_1     87 clock_branch_west/Y       16.3    -5.8      6.1     13.2    -36.1  u_tile_0_1/west_q_data[3]
    u_tile_0_0 > u_tile_1_0    123 clock_column_0/Y          19.4    -1.7      3.2     13.1    -32.7  u_tile_1_0/north_k_data[30]
    u_tile_0_1 > u_tile_0_2     87 clock_root/Y              11.8    -4.2     10.1     13.2    -30.5  u_tile_0_2/west_q_data[3]
    u_tile_0_1 > u_tile_1_1    123 clock_column_1/Y          19.2    -0.1      2.9     13.1    -31.4  u_tile_1_1/north_k_data[30]
    u_tile_0_2 > u_tile_0_3     87 clock_branch_east/Y       16.0     3.8      6.2     13.2    -26.4  u_tile_0_3/west_q_data[3]
    u_tile_0_2 > u_tile_1_2    123 clock_column_2/Y          18.8     0.7      2.9     13.1    -30.5  u_tile_1_2/north_k_data[30]
    u_tile_0_3 > u_tile_1_3    123 clock_column_3/Y          19.0     0.1      3.6     13.1    -30.4  u_tile_1_3/north_k_data[30]
    u_tile_1_0 > u_tile_1_1     87 clock_branch_west/Y       16.3    -4.1      6.1     13.2    -34.9  u_tile_1_1/west_q_data[3]
    u_tile_1_1 > u_tile_1_2     87 clock_root/Y              11.8    -3.4     10.1     13.2    -30.1  u_tile_1_2/west_q_data[3]
    u_tile_1_2 > u_tile_1_3     87 clock_branch_east/Y       16.0     3.2      6.2     13.2    -27.4  u_tile_1_3/west_q_data[3]

The credit equals the clock reconvergence pessimism that the timer's own path reports give (16.25 ps on
``u_tile_0_0`` to ``u_tile_0_1``, 11.83 ps where the paths part at ``clock_root``).

The terms over the 1,014 lane inputs that a neighbouring tile drives, against the estimate in the tile's
constraints. A positive figure in the last two columns moves the budget earlier, a negative one later.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - Term
     - Estimate
     - FF
     - SS
     - Where (FF)
   * - Neighbour's clock-to-output, from the launching register's early clock to the output pin
     - -25
     - -35.3
     - -63.7
     - ``u_tile_0_3/g_k_stage[3].valid_reg`` to ``south_k_valid``
   * - Launching register before its tile's mean (middle arrivals)
     - +15
     - +3.4
     - +3.0
     - ``u_tile_0_1/g_k_stage[3].data_reg[30]``
   * - Skew between tile clock pins
     - +10
     - +3.8
     - +6.6
     - ``u_tile_0_2`` to ``u_tile_0_3``
   * - Derate on the top's unshared clock paths, less the credit
     - +18
     - +10.1
     - +17.7
     - ``u_tile_0_1`` to ``u_tile_0_2``, parting at ``clock_root/Y``
   * - Derate on the unshared paths inside the two tiles
     - (in the 18)
     - 13.2
     - 23.4
     - applied already by the tile's own check
   * - What a block loses flat, the rest of each pin's need
     - +6
     - -0.6 to +0.4
     - -2.1 to -0.1
     - all 1,014 pins
   * - The same against the tile's own slacks, per endpoint
     -
     - -14.9 to +6.7
     - -19.9 to +23.5
     - see below
   * - Sum of the worst terms
     - +24
     - -18.0
     - -36.4
     -
   * - Need of the worst pin, flat
     -
     - -26.4
     - -49.3
     - ``u_tile_0_3/west_q_data[3]`` (SS ``west_q_first``)

Measured from the launching tile's mean, the earliest output change comes 16.4 ps after it
(``u_tile_0_0/south_k_data[30]``, with the launch clock early). The sum adds worst terms that no pin has
together, so it lies 8.4 ps above the flat figure. The old estimate also counted the derate inside the tiles,
which the tile's check already applies through the reference's early arrival and the late capture clock.
Counted again it would give -4.9 ps.

"Before the mean" in the figures below is short for "before the reference register's early clock
arrival". The budget counts from that point, which lies 6.5 ps before the registers' mean arrival at FF on
the tile of release 1.2 (11.4 ps at SS), so a budget of 12 ps lets inputs change from 5.5 ps after the mean.
The tile's check also adds only the part of its ``BUFx2`` driving cell's delay that the port's load causes,
not the whole cell delay (design review, row 31).

Lane inputs from the top's edge registers
-----------------------------------------

The 666 lane inputs that the top's west and north edge registers drive need a later budget than any
tile-to-tile lane, and they set it. The worst is ``u_tile_0_1/north_k_data[55]`` at -17.7 ps, from
``gen_north[1].u_north_edge.tile_k_data[55]``. That register hangs on column 2's tap (``clock_tap_0_2``), so its
clock parts from the tile's at ``clock_root`` with a credit of 11.8 ps instead of 19.2 ps, and its early clock
arrival (208.1 ps) lies 15.1 ps before that of the tile's reference register. The north edges of columns 0, 1
and 2 have 35, 34 and 35 of their 123 registers on the next column's tap, which drive 104 lane inputs. The
worst top-fed pin whose register hangs on its own column's tap needs -28.8 ps (``u_tile_0_2/north_k_data[15]``).

Against the tile's own slacks
-----------------------------

At FF the flat hold slack is 58.5 to 114.3 ps above the slack that the tile alone reports at the same endpoint
with its 40 ps budget (1,664 of the 1,680 lane inputs, all but the ``north_k_valid`` and ``north_v_valid``
pins, whose endpoints start their worst path at a register). The budget that would make the two equal,
40 ps plus the tile's slack less the flat slack, is at most -18.5 ps (``u_tile_0_1/north_k_data[55]`` to
``g_k_stage[1].data_reg[55]``, tile 23.51 ps, flat 81.98 ps), and -26.4 ps on tile-fed pins.

Per endpoint this differs from the pin's need by -14.9 to +6.9 ps at FF and -26.6 to +23.5 ps at SS. The tile's
constraints put a ``BUFx2`` driving cell on every lane input, and its check adds that cell's delay after the
input delay, while flat the real driver's slew sets the first stage's delay. The pin figure also takes the
earlier of rise and fall. At the two pins that set the budget the difference is small (-0.8 ps and +1.9 ps), so
the pin figure stands. Elsewhere it can be up to 6.9 ps optimistic at FF, where the needs lie well below the
budget.

Budget
------

========================================  ===================  ===================================
                                          FF                   SS
========================================  ===================  ===================================
worst need, pin figure                    -17.7 ps             -49.3 ps
worst need, from the tile's slacks        -18.5 ps             -43.1 ps
with the 5 ps margin                      -12.7 ps             -38.1 ps
========================================  ===================  ===================================

Rounded in the safe direction, lane inputs may change -12 ps before the mean arrival, so no earlier than
12 ps after it, which is ``set_input_delay {*}$outside -min 12 $lane_inputs`` in place of ``-min -40``. The
tile's repair then sees every lane input 52 ps later than today. Without the cross-tap registers of the north
edge the tile-to-tile lanes would set it at -21 ps.

The check lines of the runs::

    CHECK hold_budget_ff PASS -17.7 ps before the mean at u_tile_0_1/north_k_data[55] over 1680 lane inputs at FF (budget 40 ps)
    CHECK hold_budget_ss PASS -49.3 ps before the mean at u_tile_0_3/west_q_first over 1680 lane inputs at SS (budget 40 ps)
    CHECK hold_budget_ff PASS -17.7 ps before the mean at u_tile_0_1/north_k_data[55] over 1680 lane inputs at FF (budget -12 ps)
    CHECK hold_budget_ss PASS -49.3 ps before the mean at u_tile_0_3/west_q_first over 1680 lane inputs at SS (budget -12 ps)
    CHECK hold_budget_ff FAIL -17.7 ps before the mean at u_tile_0_1/north_k_data[55] over 1680 lane inputs at FF (budget -20 ps)
    CHECK hold_budget_ff FAIL missing .../signoff/cluster_eco1/parasitics/none.spef
    CHECK hold_budget_ff FAIL HOLD_BUDGET_PS is not set

A budget of 0 passes here, because the need of every lane input is negative. On the checks' small test design
the script passes with a budget of 40 ps on the clean top (-54.1 ps) and fails on the top with a delayed block
clock (113.9 ps).

With the tile of release 1.2
----------------------------

The tile of the release was laid out with this budget, with -19 ps on its lane outputs and -25 ps on its scan
inputs (design review, rows 28 and 30; run record "Tile layouts of release 1.2"). Flat with it in the routed
top of release 1.1 (``make checks-power``), the worst lane input needs -22.5 ps at FF, at
``u_tile_0_1/north_k_data[45]``, and the budget of -12 ps passes with 10.5 ps to spare::

    CHECK hold_budget_ff PASS -22.5 ps before the mean at u_tile_0_1/north_k_data[45] over 1680 lane inputs at FF (budget -12 ps)

Not measured
------------

The release 1.0 top, TT and SI were not timed. The three SPEFs of each level
are the same extraction, so FF uses the kit's one set of wire parasitics. Lanes between clusters were not
looked at, because the top's edge registers lie between them and the tiles.
