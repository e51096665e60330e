==========================
Furlong-ATTN release 1.2
==========================

Release 1.2 is release 1.1 with the tile laid out again for power. The tile's
RTL, function, latencies, outline, pins, pin order and clock pin are those of
release 1.0, and the top is the routed top of release 1.1, unchanged: only the
tile's layout, netlist and views are new. At the power virus the tile draws
12.13 mW, 8.1% less than the 13.20 mW of release 1.0, and the
cluster 114.43 mW.

Release 1.2 is commit 4c40b5b. Its figures, in the README and below, come
from one ``make signoff SIGNOFF_RECORD=--record`` from a clean checkout of
commit 639a2f1, on a build folder that started empty, with ``make views``,
``make views-1.0`` and ``make views-1.1`` after it at 4c40b5b, which adds the
timing views' corner-order check and changes no input of a layout or of a
sign-off configuration (run record "Whole sign-off of release 1.2", second
run). That call laid out releases 1.0 and 1.1 from RTL as before, laid out the
tile of 1.2, signed off all five configurations (``tile``, ``cluster``,
``cluster_eco1``, ``tile_power`` and ``cluster_power``) and ran the project's
own checks of each release. An earlier whole run, which started at 2aec3f7 and
had its checkout moved to c6e8a9e, gave the same figures. The commits after
4c40b5b change only documents and run records.
The tags of releases 1.0 and 1.1 are not in the repository as it lands; their
notes name their commits, 4cf51e6 and 0c3278e.

Status
======

The design is not signed off. The tile's sign-off of release 1.2
(``tile_power``) says ``SIGNOFF PASS``, as release 1.0's (``tile``) does. The
cluster of each release (``cluster``, ``cluster_eco1`` and ``cluster_power``)
says ``SIGNOFF OPEN``: every check passed but ``rtl``, which stays open under a
row that names a fault of the check itself. It pairs the east edges'
ascending stage arrays with the wrong netlist registers, and sign-off 1.6d does
the same. The project's own proof that each final netlist equals its RTL
passes in its place, and fails on a wrong netlist. At ``cluster_power`` the
``frozen`` check and its ``cells_moved`` goal also stand under such rows: the
check stops on a final layout that equals its start, as the top of 1.2 equals
that of 1.1, and a byte-for-byte comparison stands in. Every own check
passes.

What changed from 1.1
=====================

The tile's power was taken apart first (run record "Where the tile's power
goes at the power virus"). Registers draw half of it, almost all through
their clock pins, and the virus clocks every register in 99% of the cycles
because it forces the clock gates open, so no RTL change can lower the figure
and none was made. The fixes are in the layout (run record "Tile layouts of
release 1.2"):

* The lanes' input hold budget, measured flat on the routed top of release
  1.1 (run record "Hold budget of the tile's lane inputs"), lets lane inputs
  change 12 ps after the reference clock arrival in place of 40 ps before it.
  The lane outputs keep their data 19 ps past it, so that the budget holds for
  later layouts too, and the scan inputs take -25 ps, which flat timing sets.
* Hold repair after the clock tree uses the kit's delay cells (HB1xp67 to
  HB4xp67), which the platform bars, so one cell replaces several buffers.
* The clock tree has leaf clusters of up to 40 registers and buffers no larger
  than BUFx8, and each leaf buffer keeps 20 sites clear on either side.
* The 16 tie cells that scan stitching left without a load are removed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 or 1.1
     - Release 1.2
   * - Tile power at the virus, TT
     - 13.20 mW
     - 12.13 mW (-8.1%)
   * - Tile power by group: clock tree, registers, hold cells, the rest
     - 2.56, 6.27, 0.66, 3.71 mW
     - 2.08, 6.29, 0.07, 3.69 mW
   * - Cluster power at the virus, TT
     - 122.96 mW (1.1)
     - 114.43 mW
   * - Tile: placed cells, hold cells, clock buffers
     - 28,157, 1,445, 175
     - 27,050, 371 (225 delay cells), 152
   * - Tile: setup at SS, hold at FF, both modes
     - +31.0, +6.6 ps
     - +27.5, +9.6 ps
   * - Top with the tile's views: setup at SS, hold at FF
     - +23.1, +7.3 ps (1.1)
     - +33.7, +7.3 ps
   * - Flat: setup at SS, hold at FF, both modes
     - +24.9, +6.1 ps (1.1)
     - +32.3, +5.1 ps
   * - Flat clock skew at SS and FF
     - 43.9, 31.0 ps (1.1)
     - 48.2, 32.6 ps
   * - Tile: register clock arrival at SS, TT, FF
     - 137.5, 104.1, 86.8 ps
     - 143.7, 104.4, 83.4 ps
   * - Tile: IR drop VDD and VSS (share 0.5%)
     - 0.359%, 0.406%
     - 0.306%, 0.292%
   * - Top: IR drop VDD and VSS (share 1.9%)
     - 1.010%, 0.914% (1.1)
     - 0.972%, 0.890%
   * - Both at 1.25 times the power (bar 3%)
     - 1.71%, 1.65% (1.1)
     - 1.60%, 1.48%
   * - Tie cells without a load in each tile
     - 16
     - 0

Sources: the tile's and cluster's whole sign-off runs of both releases, the
own checks of release 1.1 and 1.2 (flat timing, skew), and
``scripts/power_breakdown.py`` on the two tiles' sign-off runs.

The flat clock skew grew from 30.4 ps in release 1.0 to 43.9 ps in 1.1 because
of the ECO: its latest register at SS, ``u_ctrl_core.rows_marked[0][21]``
(441.7 ps), is one of 15 flops that the ECO hung on the leaf
``clkbuf_leaf_7_clk_tap_0_0``, a BUFx6f that then drove 36 sinks over 33 um,
this one 24 um below it. The earliest was a tile register,
``u_tile_0_2/u_softmax.g_exp2[5].u_exp2.exponent_fixed[11]`` (397.8 ps). In
release 1.2 the latest is the same register, since the top is unchanged, and
the earliest is ``u_tile_0_2/u_softmax.row_sum[31]`` at 393.5 ps. The new
tile's registers spread wider behind its clock pin (18.4 ps against 11.4 ps),
so its earliest arrive 4.3 ps sooner, which gives 48.2 ps.

Hand-off views
==============

``make views`` gathers the views of release 1.2 in ``build/handoff`` with
its ``MANIFEST.rst``, from the top of release 1.1 and the tile of 1.2, and
reads them back. Both abstracts equal those of release 1.0 (size, every pin,
its layers and shapes, compared file against file), so the chip swaps the
tile's views and the cluster's GDS, netlist, timing views, parasitics and
activity together without moving anything. The tile's typical view also
carries its power at the virus (leakage, and the dynamic power as energy at
each clock edge), written by ``scripts/liberty_power.py`` from the tile's
sign-off run. ``make views-1.1`` and ``make views-1.0`` gather the views of
the earlier releases in their own folders.

In the release run, ``make views`` called each level's final step again,
and the flow merged the tile's and the top's GDS once more from the same
DEF: the hand-off's GDS files are not the judged bytes, since the library's
date in the header differs. The shapes were not compared with the judged
files, which the merge overwrote; a tile's GDS merged in two runs compares
equal in KLayout. Found in release 1.3, whose ``make views`` takes the judged
files and checks their hashes.

Releases 1.0 and 1.1 stay buildable from the same checkout: their RTL,
patches, layout scripts and sign-off configurations are unchanged, and ``make
signoff`` builds and signs off all three.

Still open
==========

* ``rtl`` at the cluster of all three releases, a fault of the check.
* ``frozen`` and its ``cells_moved`` goal at the cluster of release 1.2, a
  limit of the check: it stops on a layout that equals its start, which the
  top of 1.2 does byte for byte. ``make power-frozen-check`` stands in.
* DRC is checked on the windows that sign-off draws, not on the whole die.
* IR drop at 85 C is an estimate from the 25 C typical library, and the
  thermal sensor's current is a planning figure.
* Flat hold at FF is +5.1 ps, 0.1 ps over the target. These notes first put
  the path inside a tile; it is at the top's west ports, and the release 1.3
  notes give the cause (run record "Flat hold of release 1.2 at FF, and the
  tile's sign-off context").
* The surviving mutants of the locked bench (``tb/README.rst``).
* CI runs release 1.2's tile through placement only.
