Metal-only fix trial on the spare cells of release 1.5
======================================================

Release 1.5 leaves spare-cell islands in both levels and builds the revision byte of ID from tie-cell pairs,
so that a late fix can be made in metal alone. Before any fix is needed, we tried the scripted fix stage on
scratch copies of the routed base: one small change at each level, routed again without a new cell, and
judged by sign-off against the base's final DEF.

The fix stage
-------------

The targets ``tile-spare-trial`` and ``cluster-spare-trial`` copy the base's fill stage into the flow variant
``trial`` and run ``flow/spare_fix/metal_fix.tcl`` on it. The script reads a change file (rows of instance,
pin, the net that the pin is on now, and its new net), lifts dont_touch only on what it rewires, destroys the
wires of the nets whose pins changed and routes them again with incremental global routing and detailed
routing. It places nothing, repairs nothing and leaves the fill alone. Detailed routing runs without its
antenna cure, because the router would cure with diodes or repeaters (the kit has no antenna rules, so
nothing is lost). The script stops if a cell was added, removed, moved or resized. The flow's final report
and GDS merge then make the trial's ``6_final`` files, which are copied to ``build/spare_trial/tile`` and
``build/spare_trial/cluster``.

Changes
-------

In the tile we took island 10 at (50.0, 49.7) um, near the middle of the tile, beside the softmax's block
registers. At the top we took island 2, the one on hclk beside the AHB-Lite slave, and moved revision bit 0
to its tie-high cell, so that ID reads 0x46410703.

.. list-table::
   :header-rows: 1

   * - level
     - pin
     - net before
     - net after
   * - tile
     - spare_10_nand_0/A
     - spare_10_high
     - u_softmax._00113_ (block_fixed[24] QN)
   * - tile
     - spare_10_nand_0/B
     - spare_10_high
     - u_softmax._00114_ (block_fixed[25] QN)
   * - tile
     - spare_10_nand_0/Y
     - open
     - spare_10_fix (new)
   * - tile
     - spare_10_flop_0/D
     - spare_10_low
     - spare_10_fix
   * - top
     - spare_2_nand_0/A
     - spare_2_high
     - u_ahb_slave._004_ (phase_addr[3] QN)
   * - top
     - spare_2_nand_0/B
     - spare_2_high
     - u_ahb_slave._005_ (phase_addr[4] QN)
   * - top
     - spare_2_nand_0/Y
     - open
     - spare_2_fix_nand (new)
   * - top
     - spare_2_inv_0/A
     - spare_2_low
     - spare_2_fix_nand
   * - top
     - spare_2_inv_0/Y
     - open
     - spare_2_fix (new)
   * - top
     - spare_2_flop_0/D
     - spare_2_low
     - spare_2_fix
   * - top
     - u_ahb_slave._192_/B1
     - u_ahb_slave._023_ (gen_bit[0].u_low)
     - gen_bit[0].tie_high (gen_bit[0].u_high)

The tie nets keep dont_touch, since their tie cells still drive them. The three gates that now carry logic
lose it. The fix stage reported, in the tile and then at the top::

   [INFO FLW-0975] 5 nets changed (1 new), dont_touch lifted on 1 cells.
   instances: 53181 before, 53181 after
   [INFO FLW-0975] 8 nets changed (2 new), dont_touch lifted on 2 cells.
   instances: 74202 before, 74202 after

Detailed routing ended with no violation at either level, in under a second.

Commands
--------

The trials ran on the development build's layouts B of both levels (run record "The spare-cell base:
layouts", 6353aeb), with the stage's scripts as committed in 44804a8 and 4 threads:

.. code-block:: text

   make tile-spare-trial
   make cluster-spare-trial
   signoff run signoff/tile_spare_trial.toml --only frozen,routing,drc,lvs,slack,goals -j 4 --out build/signoff/tile_spare_trial
   signoff run signoff/cluster_spare_trial.toml --only frozen,routing,drc,lvs,slack,goals -j 4 --out build/signoff/cluster_spare_trial
   signoff run signoff/tile_spare_trial.toml --only frozen,slack,placement,power,goals -j 4 --out build/signoff/tile_spare_trial_goals
   python3 scripts/compare_base_layers.py build/tile_spare/final.def build/spare_trial/tile/final.def
   python3 scripts/compare_base_layers.py build/cluster_spare/final.def build/spare_trial/cluster/final.def
   python3 -m pytest -q tests/test_compare_base_layers.py

Results
-------

The frozen check kept base layers, pins and outline at both levels, with no cell added, removed, moved or
resized, and it counted exactly the changed nets as rerouted. Routing, DRC, LVS and slack passed. The base's
figures come from its whole sign-off runs at 888.8 ps (tile_spare_1125 and cluster_spare_1125) on the same
final DEFs.

.. list-table::
   :header-rows: 1

   * - figure
     - tile base
     - tile trial
     - top base
     - top trial
   * - frozen (base_layers, pins, outline)
     - --
     - pass, 0 changes
     - --
     - pass, 0 changes
   * - cells added, removed, moved, resized
     - --
     - 0, 0, 0, 0
     - --
     - 0, 0, 0, 0
   * - nets rerouted
     - --
     - 5
     - --
     - 8
   * - routing, DRC, LVS violations
     - 0
     - 0
     - 0
     - 0
   * - setup slack, func at SS (ps)
     - 41.4
     - 42.5
     - 80.6
     - 80.6
   * - hold slack, func at FF (ps)
     - 7.6
     - 7.6
     - 8.7
     - 8.7
   * - wire length (um)
     - 108,610
     - 108,613
     - 161,589
     - 161,596
   * - power (mW)
     - 12.30
     - 12.30
     - 116.4
     - not run

At the top every slack is unchanged. In the tile only the port paths at SS moved, by 1.1 ps in both
directions (output setup +1.1 ps, input hold -1.1 ps), on paths far from island 10. That points to the
reference arrival of the port budgets rather than to the new wires, and was not traced further.

Both runs end in ``SIGNOFF FAIL`` on goals alone. The configurations keep the goals of their 888.8 ps runs,
and some of those figures come from checks outside the list: ``die_area_um2`` (placement) and ``power_mw``
(power), and at the top also ``bench_fold_cycles`` and ``mac_rate_margin`` (bench). Each of these stops with
"this run measured no figure". The goals on ``cells_added``, ``cells_moved`` and slack passed. The tile was
run again with placement and power in the list (``build/signoff/tile_spare_trial_goals``), and all 10 goals
passed there. The top was not, because its goals also need the bench.

The project's own check ``scripts/compare_base_layers.py`` compares the COMPONENTS of two DEFs, fill
included, and printed ``CHECK base_layers PASS`` for 53,181 components in the tile and 74,202 at the top. Its
self-test passes on the same layout and fails on one cell moved, added, removed (fill), resized, turned or
released, and on a DEF without its section end. On the tile's final DEF it also failed with one spare gate
moved by a site and with one buffer added.

What failed or went unchecked
-----------------------------

* The first trials ran on a base that was laid out again a few minutes later. A second sign-off run saw it
  at once: ``base_layers`` failed with 77,761 changes against the new base. The new synthesis of the top
  had also renamed the revision load from ``_191_`` to ``_192_``. Each change row now names the net that the
  pin must be on, and a stale row stops the stage (``FLW-0978``). The trials above were made again on the
  new base.
* Function is not checked. The trial's netlists differ from the base's synthesis on purpose, so equiv,
  rtl, structure and crossings were not run, nor the scan shift or a read of ID. A real fix needs the
  patched RTL synthesized as the run's netlist.
* DRC reads a sample of windows: 36 of 81 in the tile (6 minutes) and 149 of 741 at the top (29 minutes).
* The top's trial keeps the base tile, not the tile's trial.
