Flat hold of release 1.2 at FF, and the tile's sign-off context
================================================================

Release 1.2's own checks gave flat hold of +5.1 ps at FF in both modes, and its notes said that this was a path
inside a tile whose own sign-off gives +9.6 ps. This record names the path, sets its clock paths in both
analyses side by side, and finds the difference.

What was run
------------

``make hold-path-report`` (``scripts/hold_path_report.tcl``) at commit df94dc2, on the final netlists and
parasitics of release 1.2's release run (``make signoff`` at 639a2f1, record "Whole sign-off of release 1.2"),
at FF in the functional mode, in two views:

* flat: both levels' netlists, the top's parasitics and each tile's own, with ``constraints/cluster_func.sdc``,
  as ``check-flat-timing`` loads them;
* views: the top's netlist and parasitics with the tile's fast Liberty view, as the top's sign-off
  (``cluster_power``) times it.

Each view asks the constraints' helper again for the register that the port budgets count from, and prints the
worst hold endpoints, the full path to ``gen_west[1].u_west_edge.tile_s_data[9]``, and in the flat view the
worst hold path with both ends in one tile. The top's sign-off report of the release run
(``build/signoff/cluster_power/timing/func/FF``) was read beside it. The report's logs are
``build/checks_power/hold_paths_flat.log`` and ``hold_paths_views.log``.

The path
--------

The flat +5.1 ps is not inside a tile. It is an input port path at the top: from the cluster's port
``west_s_data[41]``, through the input buffer ``input991``, the west edge's AO32 and two hold buffers, into the
west edge's register ``gen_west[1].u_west_edge.tile_s_data[9]``. The ten worst flat hold endpoints are all west
edge registers fed from the west ports (``west_s_data`` and ``west_o_data``), from +5.14 to +6.33 ps; in the
view with the tiles' views the worst is +7.11 ps at ``ahb_haddr[7]``, and this path has +12.11 ps.

Its launch is the port budget's reference: ``set_input_delay -min 0`` counts from the early clock arrival at
the register that the helper ``at_mean_arrival`` picks, the one nearest the mean arrival of the registers that
the analysis sees. Its capture is the west edge register. Figures in ps at FF, functional mode:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - part
     - flat (own check)
     - top with the tile's views (as the top's sign-off)
   * - registers the helper sees
     - 31,633 on ``clk``, of which 27,536 in the eight tiles
     - 4,113 on ``clk``: the top's 4,105 and the eight tiles' clock pins, whose views are registers
   * - reference register
     - ``u_tile_0_1/u_score_array.accumulator[4][36]``
     - ``gen_east[1].u_east_edge.gen_stage[2].s_data_stage[15]`` (sign-off's own run: ``[13]`` of the same
       stage, 0.02 ps later)
   * - its clock path
     - ``clk``, trunk 0 to 3, ``clock_root``, ``clock_branch_west``, ``clock_column_1``, ``clock_leaf_0_1``,
       then in the tile ``clkbuf_1_1__f_clk``, ``clkbuf_leaf_4_clk``, the clock gate of
       ``u_score_array.u_gate_accumulate``, ``clkbuf_0_u_score_array__00319_``,
       ``clkbuf_leaf_6_u_score_array__00319_``
     - ``clk``, trunk 0 to 3, ``clock_root``, ``clock_branch_east``, ``clock_column_3``,
       ``clock_gate_tap_1_3``, ``clkbuf_0_clk_gate_tap_1_3``, the stage-2 clock gate of
       ``gen_east[1].u_east_edge``, ``clkbuf_0_gen_east_1__u_east_edge__0995_``,
       ``clkbuf_leaf_2_gen_east_1__u_east_edge__0995_``
   * - launch: early arrival at the reference
     - 219.19
     - 226.15 (sign-off 226.17)
   * - data: port to register D
     - 47.71
     - 47.71 (sign-off 47.97)
   * - data arrival
     - 266.90
     - 273.86 (sign-off 274.14)
   * - capture clock path
     - ``clk``, trunk 0 to 3, ``clock_root``, ``clock_branch_west``, ``clock_column_0``,
       ``clock_gate_tap_1_0_delay_03663``, ``clock_gate_tap_1_0``, the west edge's clock gate ``u_gate_s``,
       ``clkbuf_0_gen_west_1__u_west_edge__001_``, ``clkbuf_leaf_0_gen_west_1__u_west_edge__001_``
     - the same cells
   * - capture: late arrival at the register
     - 246.30
     - 246.30 (sign-off 246.31)
   * - uncertainty, reconvergence, library hold
     - 8.00, 0.00, 7.46
     - 8.00, 0.00, 7.46 (sign-off 7.49)
   * - slack
     - **+5.14**
     - **+12.11** (sign-off +12.34)

The whole difference, 6.97 ps, is the reference's arrival. The capture clock path, its derates, the data path
and the hold time are the same in both. Of the 7.20 ps between the flat check and the sign-off report, the
other 0.23 ps come from the sign-off run reading the routed database, where the AO32's output slew is 5.53 ps
against 4.70 ps from the written netlist and parasitics.

So the flat script is the more pessimistic of the two on hold at the ports, and the reason is its own setting:
it counts the port budgets from the mean arrival of every register of the cluster, the tiles' included, which
at FF lies 7 ps earlier than the mean of the top's own registers that the top's sign-off uses. On setup at the
ports the same shift makes it 7 ps kinder, and flat setup there is +280 ps and more. The port budgets are the
specification's; which registers their mean is taken over is the analysis's choice, and both analyses meet the
target (+5.14 ps against +5, +12.11 ps against +5).

Inside the tiles
----------------

The worst flat hold path with both ends in one tile is ``u_rescale_output.z[18]`` to ``u_rescale_output.z[19]``
(scan input), +9.60 ps in all eight tiles. The tile's own sign-off (``tile_power``, release run) gives the same
path first, at +9.6 ps:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - part
     - flat, ``u_tile_0_3``
     - the tile's sign-off
   * - clock transition near the tile's pin
     - 16.4 ps (launch), 17.2 ps (capture) at the first buffer's input, from the top's ``clock_leaf_0_3``
       and its wire
     - 22.5 ps at the pin, from the BUFx4 driving cell on ``clk``
   * - launch clock path from the pin
     - ``clkbuf_1_0__f_clk``, ``clkbuf_leaf_0_clk``, ``clkbuf_leaf_6_clk``, ``clkbuf_leaf_20_clk``: 65.1
     - the same cells: 65.9
   * - capture clock path from the pin
     - the same cells: 76.4
     - 77.3
   * - reconvergence credit
     - 34.05 (the shared path from ``clk`` down to ``clkbuf_leaf_20_clk``)
     - 12.4 (from the tile's pin down to ``clkbuf_leaf_20_clk``)
   * - clock to output and wire
     - 25.85
     - 25.8
   * - slack
     - **+9.60**
     - **+9.6**

The part of the clock paths that the two registers don't share is the last wire from ``clkbuf_leaf_20_clk``,
and derates on it and the reconvergence credit leave the same slack in both. The tile's sign-off gives its clock
pin a slower transition than the top does (22.5 ps against 16 to 19 ps at FF), so its constraints are not
kinder there. The lane inputs' hold budget is measured flat by ``check-hold-budget`` (earliest lane input 22.5
ps after its tile's mean, the budget 12 ps after it), and flat hold across the tiles' pins is +18.4 ps.

Decision
--------

The tile's own sign-off bounds what the tile shows in its parent: +9.6 ps alone and +9.60 ps flat on the same
path. No ``tile_context`` configuration is made, and release 1.2's tile with ``tile_power`` stays as release
1.3's tile. The flat +5.1 ps belongs to the top's west ports and to the flat script's choice of registers for
the port budgets' mean. Release 1.2's notes, which put the path inside a tile, were wrong, and the release 1.3
notes say so.
