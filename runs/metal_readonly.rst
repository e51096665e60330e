Release 1.6: read-only writes answered with ERROR, in metal
============================================================

Release 1.6 changes one rule of the AHB-Lite slave on release 1.5's routed top: a write to ID, ROWS0, ROWS1,
MARKED0 or MARKED1 now gets ERROR, and ID reads 0x46410703. The tile is release 1.5's. This record covers the
development runs on the build of release 1.5's layouts B (run record "The spare-cell base: layouts"), at
commits 014f2c6 to 0bcc266. The release run's figures are in the run record "Whole sign-off of release 1.6".

The change in RTL and in gates
------------------------------

``eco/readonly.patch`` adds the decision to the slave's idle state. An address phase is allowed when it is a
word, mapped, and not a write to a read-only index; anything else that is not allowed goes to the ERROR
state, and only an allowed access can start the handshake. The writable indices are 1, 2 and 5, which is
``phase_addr[3] ^ phase_addr[2]`` without index 6. ``ID_VALUE`` takes revision 0x03.

In release 1.5's netlist the slave's word-and-mapped decode is one net, ``u_ahb_slave._082_`` (an AND5), with
its inverse ``_084_``. ``_084_`` feeds the OR3 ``_243_`` that sends the state machine to ERROR and blocks
``start``, and ``_082_`` feeds the OA211 ``_332_`` of the next-state logic. The fix builds ``allowed = _082_
and not (write and not writable)`` in island 2 and puts it, and its inverse, in place of those two inputs.
The address flops give inverted outputs only (``_003_`` is ``phase_addr[2]`` inverted, ``_004_`` is
``phase_addr[3]`` inverted, ``_018_`` is ``phase_write`` inverted), and the slave already inverts
``phase_addr[3]`` and ``phase_addr[4]`` (``_091_``, ``_093_``), so five gates are enough.

.. list-table:: Cells used, all in island 2 on ``hclk`` beside the slave
   :header-rows: 1
   :widths: 18 10 36 36

   * - Cell
     - Pin
     - Net before
     - Net after
   * - ``spare_2_xor`` (XOR2x1, SLVT)
     - A, B, Y
     - ``spare_2_low``, ``spare_2_low``, none
     - ``_003_``, ``_004_``, ``readonly_index_odd``
   * - ``spare_2_nand_0`` (NAND2x1, SLVT)
     - A, B, Y
     - ``spare_2_high``, ``spare_2_high``, none
     - ``_093_``, ``_091_``, ``readonly_index_below_6``
   * - ``spare_2_aoi`` (AOI22x1, SLVT)
     - A1, A2, B1, Y
     - ``spare_2_high`` three times, none
     - ``readonly_index_odd``, ``readonly_index_below_6``, ``_018_``, ``readonly_write`` (B2 stays high)
   * - ``spare_2_nor_0`` (NOR2x1, SLVT)
     - A, B, Y
     - ``spare_2_low``, ``spare_2_low``, none
     - ``_084_``, ``readonly_write``, ``readonly_allowed``
   * - ``spare_2_inv_0`` (INVx1, SLVT)
     - A, Y
     - ``spare_2_low``, none
     - ``readonly_allowed``, ``readonly_refused``
   * - ``u_ahb_slave._332_`` (OA211)
     - B
     - ``_082_``
     - ``readonly_allowed``
   * - ``u_ahb_slave._243_`` (OR3)
     - A
     - ``_084_``
     - ``readonly_refused``
   * - ``u_ahb_slave._192_`` (AO32)
     - B1
     - ``_023_`` (``gen_bit[0].u_low``)
     - ``gen_bit[0].tie_high`` (``gen_bit[0].u_high``)

The change file ``flow/metal/readonly_changes.txt`` holds these 18 rows. The fix stage checks each pin's
present net before it moves it, so the file cannot rewire a later base by accident. No flop is used, so the
chains stay release 1.5's.

Judged at global route
----------------------

``make cluster-metal-global`` ran the fix stage up to incremental global routing and stopped. It changed 16
nets, 5 of them new, lifted dont_touch on 5 cells, and reported the new paths from global-route parasitics
(all on ``hclk``, 2 ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup through a new net
     - Worst hold through a new net
   * - slow
     - +1,122.2 ps (``readonly_allowed``, ``readonly_refused`` into ``request``)
     - +193.3 ps (``readonly_write``, ``readonly_allowed`` into ``state[0]``)
   * - fast
     - +1,559.9 ps
     - +93.3 ps

With more than a nanosecond of setup and 93 ps of hold, and no congestion marker stored by the incremental
route (the two markers that the database carries are from release 1.5's own global route), we routed it.

Routed
------

``make cluster-metal-final`` runs the stage to the end: the detailed router routes only the 16 changed nets
(without its antenna cure, as for release 1.5's trial), with 1 violation after its first pass and 0 after
the second. The stage found 74,202 instances before and after and no cell added, removed, moved or resized,
and the flow's final report and GDS merge followed, the whole target in under a minute. The changed nets carry 152.3 um of wire
against 70.8 um before, 81.5 um more. The longest new wires run from the island to the slave's gates 14 um
below it (``_084_`` 17.7 um, ``readonly_allowed`` 17.4 um, ``readonly_refused`` 16.4 um), and the router
took some of them up to M7.

.. image:: ../doc/figures/cluster_metal_fix.png
   :width: 420
   :alt: Close-up of island 2 and the AHB-Lite slave's gates, with the changed nets' new wires by layer and release 1.5's wires dashed

The close-up (``make figures-metal``, ``scripts/fix_picture.py`` on the development build's DEFs at 0bcc266)
shows the rewired cells filled, the new wires by layer and release 1.5's wires of the same nets dashed. The same
script on the release run's build at 94584d4 drew the same bytes.

The layer comparison (``make metal-gds-layers``) found 1 of 291 cells changed, the top, on M1 to M7 and V1
to V6 only. On a copy of the fixed GDS with one Active box added it fails (``metal-gds-layers-selftest``).

Sign-off
--------

Development runs of ``cluster_metal_1200`` and ``cluster_metal_1125`` at 45cac18, with every check, passed
30 checks each. Two failed for reasons of the development build alone: ``levels``, because the tile's
development reports say FAIL on their own ``record`` check, and ``record``, because ``runs/signoff.csv`` had
no row for the new configurations yet. An earlier run at 014f2c6, before the bench patch, stopped in ``power``
and ``ir`` on the workload's ID read (0x46410703 where the bench of release 1.5 expects 0x02), and its
``faults`` check passed: the fix without its read-only gates fails ``rtl``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.5
     - Release 1.6 at 833.3 ps
     - Release 1.6 at 888.8 ps
   * - frozen: cells added, removed, moved, resized
     - --
     - 0, 0, 0, 0; base layers, pins and outline kept
     - the same
   * - nets rerouted
     - --
     - 16
     - 16
   * - top setup at SS, func
     - +25.1 / +80.6 ps
     - +25.1 ps
     - +80.6 ps
   * - top hold at FF
     - +8.7 ps
     - +8.6 ps
     - +8.6 ps
   * - cluster power at the virus, TT
     - 123.88 / 116.44 mW
     - 123.88 mW
     - 116.44 mW
   * - top IR drop
     - 1.061% / 0.998%
     - 1.061%
     - 0.998%
   * - wire length
     - 161,588.8 um
     - 161,670.0 um
     - the same
   * - cells of the synthesized file
     - 13,510
     - 13,555 (the patched copy's own synthesis)
     - the same
   * - mutants, control, lines, branches
     - 100%, 95%, 99.2%, 99.1%
     - 100%, 95%, 99.2%, 99.1%
     - the same

``rtl`` compared the patched RTL with the fixed netlist (7 of 7 items), ``equiv`` the fixed netlist with the
patched copy's synthesis (6 of 6), and ``gatesim`` ran the patched bench on it (24 of 24).

The own checks (``make checks-metal``) passed at both clocks: flat setup +33.2 / +88.7 ps and hold +8.4 ps in
both modes (across the tile pins +75.2 / +130.7 ps and +25.2 ps), skew 37.2 ps at SS and 27.6 ps at FF, SLVT
16.2% and 7.8%, the earliest lane input 23.8 ps after the mean at FF, four-state 0 of 607 on RTL and gates,
148 chains of at most 219 flops and 32,014 flops equal in order to release 1.5's list, the islands with the
five used spares and revision 0x03 wired. The new paths with sign-off's parasitics (``make metal-new-paths``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup through a new net
     - Worst hold through a new net
   * - SS
     - +1,144.2 ps (``readonly_allowed``, from ``phase_addr[9]`` into ``request``)
     - +193.0 ps (``readonly_write``, from ``phase_write`` into ``state[0]``)
   * - FF
     - +1,569.0 ps
     - +94.5 ps

Both clocks' constraints give the same figures, since the new paths are all on ``hclk``.

What failed on the way
----------------------

* The first ``cluster-metal-final`` stopped after a complete fix, on a report line that the top's final
  report does not print. The target now prints the design area.
* The first ``metal-new-paths`` failed on the revision's tie net, through which no path is timed. The net is
  no longer asked for; ``islands-metal`` checks its wiring.
* The first bench check of the new rule asked for ERROR with no wait state. The slave decodes every address
  phase for one cycle, an address outside the map included, so the bench now requires a refused write to
  take the cycles of a write to 0x020, and the interface says so.

Not checked here
----------------

* The trial of release 1.5 and this fix share the fix stage, but the trial is not repeated.
* DRC runs on the windows that sign-off draws, as for every top.
