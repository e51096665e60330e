ECO of release 1.1 on the routed cluster of release 1.0
=======================================================

Release 1.1 adds the marked-row counters and revision 0x02 to the routed top of release 1.0. The ECO
(``flow/cluster_eco/eco.tcl``, run by ``make eco-final``) starts from 1.0's ``6_final.odb`` in a flow variant
of its own, takes on a target netlist, places and repairs only the added cells, routes incrementally and
fills. These runs decided how. All were made on the routed 1.0 databases of the clean release run of commit
4cf51e6 (record "Hand-off views and the release run"), with 8 threads.

Synthesized difference
----------------------

Synthesis of the patched copy with the script of 1.0 (``make eco-synth``) gave 13,403 cells and 4,196 flops,
against 12,804 and 3,978 for 1.0: 599 cells and 218 flops more, and 101.4 um2 more cell area. The two
netlists share no gate names, because synthesis numbers its gates afresh. The router's netlist update
(``tools/eco_netlist.tcl``) found the difference that the layout needs, with 1,215 nets of the new netlist
proved equal to nets of the layout:

.. code-block:: text

   [INFO ECO-0020] Of 19122 inputs of registers, blocks and output ports 465 get another signal. 447 gates
     of the new netlist come, 0 signals are mended by a few gates, 9 inputs of gates move.
   [INFO ECO-0022] Registers, blocks and cells that pair by name: 218 come, 0 go, 0 change their kind
   [INFO ECO-0023] Of 26202 cells 94 go and 755 come; 6 pins of cells that stay change nets

So the synthesized difference is 755 cells added (218 flops, 447 gates and their inverters) and 94 removed,
all in the control core's read multiplexer and the slave's address decode. The goal on added cells in
``signoff/cluster_eco1.toml`` is 1.5 times 755, 1,132.

Runs
----

1. **The synthesized netlist as the target.** The first netlist update took the patched synthesis as it is.
   It changed the kind of 3,970 registers (every scan flop back to a plain one), and 9,361 nets, because the
   synthesized netlist has neither scan flops nor chains. Fix: a target netlist
   (``flow/cluster_eco/target.tcl``) that gives every register of 1.0 the cell of the layout and rebuilds
   each scan connection from a record of the routed chains (``flow/cluster_eco/scan_record.tcl``). The
   update then changed no register's kind.

2. **Repair over the whole design.** On the target netlist, repair after the incremental global route found
   the hold of 1.0's own paths below the 8 ps margin on the estimate (worst +5.2 ps, at a south edge scan
   input) and inserted 395 hold buffers there, and 166 slew and 70 setup buffers. The resizer's own
   legalizer also shifted 12 cells of 1.0 by one site, although they were dont_touch. Fix: repair may change
   only nets that reach an added cell; every other net is dont_touch, and every cell of 1.0 stays locked
   from the netlist update to the end of repair. The next run moved and resized no cell of 1.0.

3. **Event one cycle early.** The independent review of the change and the model's own bench showed that the
   event paired each output word with the m word 74 cycles before it, so no well-formed marked row was
   counted (design review, row 25). The RTL patch was mended before any of the runs below.

4. **Added cells at the middle of the die.** With 971 cells added and none of 1.0 moved, sign-off's
   ``electrical`` check failed:

   .. code-block:: text

      fail slew/func/SS: 1 pins over; worst gen_east[0].u_east_edge.m_history[53]$_SDFF_PP0_/D 0.3555 ns (at most 0.32)

   The picture of added cells showed why: the netlist update puts a cell that reaches only other new cells
   at the middle of the die, so both histories sat in the centre channel, 180 um from their east edges, and
   legalization spread 81 cells over more than 12 rows. Fix: each added cell starts at the mean place of
   the cells of its own unit that it is wired to, repeated until the places settle, so the histories start
   at their east edges and the counters at the control core; and repair of the ECO's nets keeps 20% in hand
   on slew and capacitance. The next run added 782 cells, and ``electrical``, ``slack``, ``clocks``,
   ``frozen``, ``routing`` and ``equiv`` passed.

5. **Added flops off scan.** The review found the 218 added flops left off scan (design review, row 26).
   Fix: the ECO swaps them for scan flops and splices each unit's flops, in shift order, into the core
   clock's chain of the nearest 1.0 flop with room. The own shift simulation then passed through all 148
   chains, the longest 250 flops.

.. image:: ../doc/figures/cluster_eco1_cells.png
   :width: 100%

The picture (``scripts/eco_picture.py``) shows the cells that the last ECO added (red) and removed (blue)
over the cells of 1.0.

Result
------

The ECO as committed ran in the release run of commit 4259601 (record "Whole sign-off of release 1.1"), with
the same result as run 5, byte for byte in the DEF. Release 1.0's cluster against release 1.1's, from the same
run:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup at SS, top with the tile's views
     - +36.4 ps
     - +23.1 ps
   * - Hold at FF, both modes
     - +7.2 ps
     - +7.3 ps
   * - Flat setup at SS / hold at FF
     - +28.0 / +6.5 ps
     - +24.9 / +6.1 ps
   * - Clock skew, flat, SS
     - 30.4 ps
     - 43.9 ps
   * - Cells at the top, placed
     - 19,513
     - 20,058
   * - Cell area at the top
     - 2,812.2 um2
     - 2,928.3 um2
   * - Longest scan chain
     - 216
     - 250

The worst setup path of 1.1 is the control core's ``gate_open`` flop into tile (0, 3): its net gained an
input of the rebuilt read multiplexer, so the netlist update took its wires off and it was routed again. It
meets the +20 ps margin with 3.1 ps to spare at the top and 4.9 ps flat, and no further repair was tried on a
net of 1.0.
