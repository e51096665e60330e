Where the tile's power goes at the power virus
==============================================

The tile ``attn_tile`` is hardened once and placed eight times in the cluster, so every microwatt taken off
it counts eight times. Its sign-off power at the power virus is 13.20 mW, and the next release must take at
least 5% off that figure. This record takes the figure apart before any change is made.

We read the tile's sign-off folder (``signoff/tile`` in the build folder) of the run that ``make signoff``
made in a fresh clone of commit 4259601 (record "Whole sign-off of release 1.1"). That run laid out the tile
of release 1.0 again, and its tile figures equal those of the release 1.0 run digit for digit. The power
check reads::

    total: 13.2 mW on the run test=virus, mode func, corner TT
    annotated: 100 % (at least 95), of 112089 pins

The activity is that of ``u_tile_0_0`` in the cluster testbench's ``+test=virus`` run, counted on this
tile's routed netlist without cell delays, so glitch power is left out. ``scripts/power_breakdown.py`` reads
the report's figures (``report.json``), the power of every instance (``power/instances.tsv``), the activity
of every pin (``activity/activity.tcl``) and the routed netlist (``layout/final.v``)::

    python3 scripts/power_breakdown.py BUILD/signoff/tile --limit 12 --rst tables.rst

The tables below are its output. The per-name tables keep their first 12 rows here (``--limit 0`` prints
them all).

Groups
------

================================  ======  =======
figure                            mW      share %
================================  ======  =======
clock                             2.558   19.4
sequential                        6.270   47.5
combinational                     4.299   32.6
macro (sensor's planning figure)  0.070   0.5
internal                          8.783   66.6
switching                         4.295   32.5
leakage                           0.049   0.4
power_mw                          13.197  100.0
================================  ======  =======

The script sorts every instance into one kind. Clock buffers are the ``clkbuf*`` instances, and the clock
tree also holds the ICG cells. Hold buffers are the ``hold*`` instances. Repair cells are the other cells
whose names the layout gave (``input*``, ``output*``, ``rebuffer*``, ``remap*``). Logic is sorted by the unit
before the first dot of its name, and cells without one are the tile's own glue.

================================  =====  ===========  ============  ==========  ========  =======
kind                              cells  internal mW  switching mW  leakage mW  total mW  share %
================================  =====  ===========  ============  ==========  ========  =======
clock tree                        193    1.065        1.487         0.0050      2.558     19.4
registers                         3442   5.646        0.615         0.0096      6.270     47.5
hold buffers                      1445   0.519        0.138         0.0002      0.658     5.0
repair buffers: input             230    0.078        0.134         0.0001      0.212     1.6
repair buffers: output            228    0.111        0.200         0.0024      0.314     2.4
repair buffers: rebuffer          1087   0.044        0.228         0.0046      0.276     2.1
repair logic: remap               170    0.009        0.008         0.0011      0.017     0.1
tie cells                         38     0.000        0.000         0.0000      0.000     0.0
logic: g_k_stage[]                3      0.000        0.000         0.0000      0.000     0.0
logic: g_q_stage[]                3      0.000        0.000         0.0000      0.000     0.0
logic: g_s_stage[]                3      0.000        0.000         0.0000      0.000     0.0
logic: g_v_stage[]                3      0.000        0.000         0.0000      0.000     0.0
logic: tile glue                  1879   0.137        0.188         0.0009      0.326     2.5
logic: u_rescale_output           2138   0.158        0.206         0.0048      0.369     2.8
logic: u_rescale_state            2223   0.141        0.161         0.0055      0.308     2.3
logic: u_score_array              3907   0.514        0.526         0.0023      1.042     7.9
logic: u_softmax                  8589   0.030        0.029         0.0097      0.069     0.5
logic: u_value_array              2576   0.331        0.375         0.0030      0.709     5.4
macro (sensor's planning figure)  1                                             0.070     0.5
fill and taps                     26343  0.000        0.000         0.0000      0.000     0.0
sum                               54501  8.783        4.295         0.0493      13.197    100.0
================================  =====  ===========  ============  ==========  ========  =======

The clock tree's sum equals the report's clock figure and the registers' sum equals its sequential figure,
so the combinational figure is everything else. The instances and the sensor's 0.070 mW add up to
``power_mw`` exactly (the script fails above 0.1%). The sensor's own instance draws nothing in
``instances.tsv``, and its 0.070 mW is the planning figure of the sign-off settings.

Registers
---------

Every register is a scan flop (``SDFH``). A quiet register toggles QN less than 0.01 times per clock cycle,
so its power is mostly that of its clock pin.

==============  =====  =======  =====  =======  ==========  ========  =====  =============
flavour / cell  count  share %  mW     uW each  leakage nW  QN/cycle  quiet  quiet uW each
==============  =====  =======  =====  =======  ==========  ========  =====  =============
RVT             2498   72.6     4.307  1.72     0.269       0.187     1305   1.31
SDFHx1          2478   72.0     4.276  1.73     0.269       0.188     1289   1.31
SDFHx2          16     0.5      0.026  1.61     0.317       0.088     13     1.32
SDFHx3          4      0.1      0.005  1.35     0.364       0.007     3      1.32
LVT             676    19.6     1.275  1.89     2.602       0.196     350    1.38
SDFHx1          652    18.9     1.233  1.89     2.582       0.201     330    1.38
SDFHx2          22     0.6      0.037  1.68     3.100       0.068     19     1.35
SDFHx3          2      0.1      0.005  2.35     3.646       0.222     1      1.30
SLVT            268    7.8      0.688  2.57     26.687      0.435     48     1.57
SDFHx1          246    7.1      0.636  2.59     26.206      0.453     37     1.58
SDFHx2          18     0.5      0.044  2.46     31.009      0.256     8      1.55
SDFHx3          4      0.1      0.008  2.00     36.789      0.117     3      1.52
all             3442   100.0    6.270  1.82     2.784       0.208     1703   1.33
==============  =====  =======  =====  =======  ==========  ========  =====  =============

Registers by name, with bit indices taken out. QN/cycle is the mean number of QN toggles per clock cycle,
and "clocked" is the toggle rate of the CLK pin against that of port ``clk``.

==========================================  =====  =====  =======  ========  =========
register                                    count  mW     uW each  QN/cycle  clocked %
==========================================  =====  =====  =======  ========  =========
u_score_array.product_bits[][]              259    0.601  2.32     0.447     99.2
u_value_array.s1_bits[][]                   245    0.587  2.39     0.446     100.0
g_v_stage[].data_reg[]                      168    0.513  3.06     0.617     99.2
g_k_stage[].data_reg[]                      168    0.491  2.92     0.617     99.2
u_score_array.accumulator[][]               301    0.460  1.53     0.121     99.2
u_score_array.scores[]                      301    0.377  1.25     0.006     99.2
u_softmax.g_exp2[].u_exp2.coarse[]          147    0.201  1.37     0.006     100.0
u_softmax.g_exp2[].u_exp2.exponent_fixed[]  126    0.166  1.32     0.006     100.0
u_softmax.g_exp2[].u_exp2.result[]          112    0.149  1.33     0.005     100.0
u_softmax.prob[]                            112    0.148  1.32     0.003     99.2
u_softmax.pair_sum[][]                      104    0.140  1.35     0.002     100.0
u_softmax.group_max[][]                     86     0.112  1.31     0.005     100.0
100 other names                             1313   2.324  1.77     0.185     99.9
==========================================  =====  =====  =======  ========  =========

No register is clocked in fewer than 99% of cycles. The registers behind the 18 clock gates are clocked in
99.2% of them, because the testbench opens the gates by a register write after reset and closes them again
at the end. The activity file shows the gate input high for 98.6% of the run::

    set "::so::activity(cfg_gate_open)" {485276 0.985525}
    set "::so::activity(clk)" {2.25216e+09 0.49998}

Clock tree
----------

====================  =====  =====  =======  ============
cell                  count  mW     uW each  switching mW
====================  =====  =====  =======  ============
BUFx8_ASAP7_75t_SL    78     1.093  14.02    0.679
BUFx12f_ASAP7_75t_SL  48     0.917  19.11    0.525
BUFx6f_ASAP7_75t_SL   44     0.392  8.91     0.222
BUFx24_ASAP7_75t_SL   3      0.077  25.51    0.024
BUFx16f_ASAP7_75t_SL  2      0.045  22.42    0.024
ICGx1_ASAP7_75t_R     18     0.034  1.86     0.014
all                   193    2.558  13.25    1.487
====================  =====  =====  =======  ============

========================  =====  =====  =======  ============
stage                     count  mW     uW each  switching mW
========================  =====  =====  =======  ============
buffers above the leaves  35     0.465  13.28    0.250
leaf buffers              140    2.059  14.71    1.223
clock gates               18     0.034  1.86     0.014
========================  =====  =====  =======  ============

Hold buffers
------------

A hold chain is traced back through the netlist from each hold buffer, over other hold buffers, to the first
net that no hold buffer drives. It starts at an input port when that net is a port or the output of the
port's input buffer. It ends at whatever its last buffers drive.

=================  =====  =====  =======
cell               count  mW     uW each
=================  =====  =====  =======
BUFx2_ASAP7_75t_R  807    0.277  0.34
BUFx4_ASAP7_75t_R  638    0.381  0.60
all                1445   0.658  0.46
=================  =====  =====  =======

============================================  =======  =====  ===============  =============
chain starts at                               buffers  mW     share of hold %  longest chain
============================================  =======  =====  ===============  =============
input port                                    456      0.281  42.7             6
register                                      299      0.067  10.2             2
other logic                                   690      0.310  47.2             5
of which gates with an input port's signal    433      0.215  32.7             5
all                                           1445     0.658  100.0            6
============================================  =======  =====  ===============  =============

==========================  =======  =====  ===============
chain ends at               buffers  mW     share of hold %
==========================  =======  =====  ===============
register D                  794      0.406  61.7
register SI                 356      0.075  11.5
other logic                 152      0.053  8.1
other logic and register D  143      0.123  18.7
==========================  =======  =====  ===============

==============================  ===========  =======  =====
source                          starts at    buffers  mW
==============================  ===========  =======  =====
tile glue                       other logic  398      0.204
west_s_data                     input port   164      0.133
west_o_data                     input port   155      0.116
u_rescale_output                other logic  135      0.049
u_rescale_state                 other logic  130      0.049
g_v_stage[].data_reg[]          register     63       0.033
north_k_data                    input port   33       0.019
north_v_data                    input port   24       0.014
u_rescale_state.z[]             register     20       0.011
rebuffer                        other logic  25       0.008
u_score_array.product_bits[][]  register     16       0.005
u_score_array.accumulator[][]   register     52       0.004
49 other sources                             230      0.014
==============================  ===========  =======  =====

A typical chain of the tile's glue: ``north_k_data[24]`` goes through ``input112`` into the AO32 gate
``_4392_``, which keeps the lane register's old value when the lane is not valid. Four hold buffers
(``hold3221`` to ``hold5756``) then lead to the D pin of ``g_k_stage[1].data_reg[24]``.

Repair cells and tie cells
--------------------------

=============  =====  =====  =======  ========================================
kind           count  mW     uW each  cells
=============  =====  =====  =======  ========================================
output         228    0.314  1.38     BUFx3 100, BUFx2 92, BUFx6f 31, 1 more
rebuffer       1087   0.276  0.25     INVx1 592, INVx2 108, BUFx3 108, 15 more
input          230    0.212  0.92     BUFx2 198, BUFx4 27, BUFx3 5
remap (logic)  170    0.017  0.10     AO21x1 33, AO22x1 18, INVx1 16, 28 more
=============  =====  =====  =======  ========================================

===============  =====  =====  =============  ============
tie cells drive  count  mW     registers fed  registers mW
===============  =====  =====  =============  ============
nothing          16     0.000  0              0.000
registers only   22     0.000  22             0.031
all              38     0.000
===============  =====  =====  =============  ============

Observations
------------

* Registers draw 6.27 mW (47.5%) and the clock tree 2.56 mW (19.4%), so two thirds of the tile's power
  follows the clock. Every register is clocked in more than 99% of cycles, because the virus holds every
  clock gate open. Clock gating therefore cannot lower the virus figure.
* The clock pin is the larger part of a register's draw. The 1,703 quiet registers (about half) still
  draw 1.33 uW each, about 2.3 mW together, and ``u_score_array.scores`` and most registers of
  ``u_softmax`` are among them. The registers' internal power is 5.65 of their 6.27 mW.
* The clock tree is 175 SLVT buffers (2.52 mW) and 18 RVT clock gates (0.034 mW). The 140 leaf buffers
  draw 2.06 mW, 1.22 mW of it as switching of their nets, which carry the register clock pins. The 78
  BUFx8 and 48 BUFx12f draw 2.01 mW together.
* Of the registers, 19.6% are LVT and 7.8% SLVT. Quiet registers show the flavour alone: LVT draws
  0.07 uW (5%) more per register than RVT and SLVT 0.26 uW (20%) more. Over all registers the gap is
  larger (1.89 and 2.57 against 1.72 uW), but the SLVT registers also toggle more than twice as often
  (0.435 QN toggles per cycle against 0.187). Leakage is 0.27, 2.6 and 26.7 nW per register, too little
  to matter.
* The 1,445 hold buffers draw 0.658 mW (5.0%). Chains that start at an input port hold 456 of them
  (0.281 mW), most from ``west_s_data`` and ``west_o_data``. Another 433 (0.215 mW) start at a gate that
  has an input port's signal at its input, like the lane's hold-value gate above. Together that is 889
  buffers and 0.496 mW, three quarters of the hold buffers' power. Of all hold buffers, 356 (0.075 mW) end
  at scan inputs (SI) only.
* Repair buffers draw 0.80 mW, with the 228 output buffers the largest part (0.314 mW).
* ``u_softmax`` holds 8,589 of the 21,324 logic cells but draws 0.069 mW. It runs from scores that are
  captured once per row of 64 cycles, and its registers toggle QN at most 0.006 times per cycle under the
  virus. ``u_score_array`` (1.04 mW) and ``u_value_array`` (0.71 mW) are the busiest logic.
* Sixteen tie cells drive nothing. They are named after the buffers ``_5149_`` to ``_5164_`` that drove
  ``scan_out`` in the synthesized netlist. Those buffers are gone from the routed netlist, where the scan
  chains drive ``scan_out``. The other 22 tie the D pins of 22 registers low (such as
  ``u_rescale_state.s1_carry`` and ``u_softmax.row_sum[31]``), and those registers draw 0.031 mW.
* The 170 ``remap*`` cells are not in the synthesized netlist, so they were added during layout. 152 of
  them are logic gates rather than buffers, and 116 are SLVT.

Fixes chosen from these tables
------------------------------

* Clock gating, register enables and resets: none. The virus forces every gate open, so no register is
  clocked in fewer than 99% of the cycles, and the quiet registers' 2.3 mW is their clock pins' alone.
  No RTL change was made.
* Hold buffers (0.66 mW, three quarters on input-lane paths): the lanes' input hold budget measured flat
  (record "Hold budget of the tile's lane inputs"), and the kit's delay cells for hold repair, so that one cell
  replaces several buffers.
* Clock tree (2.56 mW, all SLVT, 140 leaf buffers drawing 2.06 mW): larger leaf clusters and smaller buffers.
* Registers' Vt: the SLVT lane output registers stay, since LVT cost 13 ps of setup for 0.08 mW.
* Idle tie cells: removed after scan stitching.

Each was judged at the clock-tree stage and then laid out (record "Tile layouts of release 1.2"), which took
the tile to 12.13 mW.

Checks of the script
--------------------

The script fails when a file, a figure, a column of ``instances.tsv``, a pin's activity or a net's driver
is missing, when a line cannot be parsed, when the netlist and ``instances.tsv`` list different cells, or
when a sum misses ``power_mw`` by more than 0.1%. On a copy of the folder whose ``instances.tsv`` was cut
off within a line, it exited 1 with::

    power_breakdown: FAIL .../bad_cut/power/instances.tsv line 39781: 1 fields, expected 6

It also failed on copies with ``macro_power_mw`` removed from the report, ``power_mw`` raised by 0.2%, one
activity line garbled, ``final.v`` missing, and one hold buffer removed from the netlist. With
``--before`` and ``--after`` it prints the main groups side by side. Given this folder twice, it showed a
change of +0.000 mW in all 27 rows and exited 0.

Not checked
-----------

* The hold chains are traced in the netlist only. The trace does not tell which path through the chain's
  first gate set the hold requirement. A lane's hold-value gate also carries its register's own output.
* Glitch power is left out, and the sensor's power is a planning figure.
* Only the activity of ``u_tile_0_0`` was read. The other seven tiles see other data in the same run.
