========================
Furlong-ATTN integration
========================

The cluster (``attn_cluster``) is a hard block that the chip places 96 times
in its torus. Neighbouring clusters abut on the west and east edges, and
memory tiles feed the north edge and take the south edge. The block has no
parameters at integration. Its ports, stream phases and registers are
specified in "Furlong-ATTN interface", and its floorplan and budgets in
"Furlong-ATTN specification". These notes collect what the chip needs to
place, connect, clock, power and test it.

The outline is 381.096 by 182.04 um (69,375 um2), and the tile inside it is
81.0 um square. The cluster is placed unrotated and unmirrored (R0), because
its east pins face the next cluster's west pins at the same heights and its
north and south pins face the memory tiles. The block routes signals on M2 to M7, and M8 and M9 carry its
power only.

These notes hold for release 1.3 and, where they say so, for 1.0 to 1.2.
Release 1.1 added two read-only registers and changed the revision in ID, as
an ECO on the routed layout of 1.0. Release 1.2 keeps that routed top and
lays the tile out again for power, with the tile's RTL, outline, pins and
clock pin of 1.0. Release 1.3 writes the east edge's stage arrays with falling
ranges in the RTL, which synthesizes to the same netlist, and keeps release
1.2's layout, netlists, timing views and constraints; its top's parasitics come
from its own sign-off run and its activity from its own bench run, with the
same content as 1.2's. The abstracts of the
cluster and of the tile have the same size, pins, pin shapes and layers in all
four releases, so the chip swaps the views of one release for another without
moving anything. A release's
netlists, timing views, parasitics, constraints and activity replace the old
ones together, the tile's with the cluster's.

The cluster also comes in a 1.2 GHz grade (release 1.4), for dies whose torus
runs faster at the same voltage. It is release 1.3's RTL and cycle behaviour,
laid out again at both levels for ``clk`` at 833.3 ps. To the chip the two
grades differ only in the core clock's period and in the timing views that go
with it: the Liberty views, the constraints, the parasitics and the activity.
The abstracts of both levels of the grade equal those of 1.0 in size, pins,
shapes and layers (``views-pins`` in ``make views-1200``), and the bumps, the
port budgets, the latencies and the register map are the same, so either grade
goes into the same slot unchanged. The grade's GDS and netlists are its own
layout and replace release 1.3's together with its views.

Release 1.5 is one base layout for both grades, with spare cells for
metal-only fixes (section Spare cells and one base for both grades). Its
abstracts equal those of 1.0 as well (``views-pins`` in ``make views-spare``).

Release 1.6 is the first metal-only fix of that base: writes to read-only
registers get ERROR and ID reads 0x46410703 (section Release 1.6). Only the
top's metal changes, and the tile is release 1.5's.

Release 1.7 fixes the tile in metal on release 1.5's tile and moves the
revision in metal on release 1.6's top: every NaN event now comes from its own
word's valid, and ID reads 0x46410704 (section Release 1.7).


Pins
====

Every stream pin lies straight across its edge strip from the tile pin of its
lane, on that pin's layer, so the east pins of one cluster face the west pins
of its neighbour at the same heights. The other pins are on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 12 52 12 12

   * - Edge
     - Pins and their place
     - Layer
     - Count
   * - West
     - ``west_*`` stream inputs, at the height of the lane pins of tiles
       (0, 0) and (1, 0)
     - M4
     - 174
   * - West
     - ``clk``, at the middle of the centre channel
     - M6
     - 1
   * - West
     - Scan pairs of the tiles in column 0, straight across from their tile
       pins
     - M4
     - 64
   * - West
     - Scan pairs of the tiles in columns 1 to 3, at the mouth of the centre
       channel, row 0 above ``clk`` and row 1 below it
     - M4, M6
     - 192
   * - West, north part
     - ``sensor_p`` and ``sensor_n`` 0 to 3 at the north end, then the
       AHB-Lite inputs and outputs, ``hclk``, ``hresetn`` and ``rst_n``
     - M6
     - 97
   * - West, south part
     - ``scan_en``, ``test_mode``, the top's own scan pairs, then
       ``sensor_p`` and ``sensor_n`` 4 to 7 at the south end
     - M6
     - 50
   * - East
     - ``east_*`` stream outputs, at the height of the lane pins of tiles
       (0, 3) and (1, 3)
     - M4
     - 174
   * - North
     - ``north_*`` stream inputs, above the lane pins of the tile in row 0 of
       their column
     - M5
     - 492
   * - South
     - ``south_*`` stream outputs, below the lane pins of the tile in row 1
       of their column
     - M5
     - 492

The counts are for ``KEYS`` = 7, 1,736 pins in all. The formulas per edge are
in the specification (section Floorplan).


Streams
=======

The lanes have no backpressure. The feeders must skew the streams as the mesh
needs: west row 1 three cycles after row 0, and north column ``c`` ``3c``
cycles after column 0, with row 0 and column 0 aligned. A query row whose
element 0 is at west row 0 in cycle ``T`` then meets the key block whose
dimension 0 is at north column 0 in cycle ``T``. The outputs leave with the
same skew, so the next cluster and the memory tiles can take them as they are.

Every lane has a fixed latency, the same for every word and every row kind:

* west to east, 1 + 4 * 3 + 12 = 25 cycles (the west edge register, four tile
  hops and the east edge),
* north to south, 1 + 2 * 3 + 1 = 8 cycles (the north edge register, two tile
  hops and the south edge register).

The stream pins are timed against the mean arrival of ``clk`` at the
cluster's port registers, with the external delays of the specification
(section Timing budgets). Every cluster has the same insertion delay, so the
chip's skew between the ``clk`` pins of two neighbours adds straight to those
budgets. The mean arrival of ``clk`` at the cluster's port registers, its
insertion delay as the budgets see it, is 422.0 ps at SS, 308.1 ps at TT and
244.5 ps at FF in release 1.1, and those registers lie within 23.6 ps of that
mean (whole sign-off run of release 1.1). Release 1.0 had 417.9, 305.2 and
242.3 ps, within 21.3 ps, so a chip that moves from 1.0 to 1.1 sees 4.1 ps
more insertion at SS on every cluster alike. Release 1.2 keeps the top of
1.1, whose port registers are the top's own, and gives the same 422.0, 308.1
and 244.5 ps within 23.6 ps (see "What was run").


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Pin
     - Period
     - Use
   * - ``clk``
     - 888.8 ps, 833.3 ps in the 1.2 GHz grade
     - Core clock of the tiles, the edges and the core-side registers.
   * - ``hclk``
     - 2.0 ns
     - Fabric clock of the AHB-Lite slave, asynchronous to ``clk``.

The resets are ``rst_n`` for the core and ``hresetn`` for the fabric, both
active low. They are asynchronous at the pins and are synchronized inside the
cluster by two flops each, so the chip may assert and release them at any
time, and either can be asserted alone. Both clocks must run while a reset is
asserted, and a reset pulse must last at least one cycle of its own clock.
The core reset is stretched inside for 16 ``clk`` cycles after its
synchronizer releases, so that the fabric side sees even the shortest pulse.
When the streams and the registers are accepted again is given in the
interface (section Resets).

While ``hresetn`` is low, ``ahb_hreadyout`` is driven high straight from the
pin. This is the only path from a pin to a pin, and it is bounded to one
``hclk`` period.


AHB-Lite port
=============

The cluster is an AHB-Lite slave with a 12-bit byte address (``ahb_haddr``),
so the interconnect decodes a 4 KB window for it and drives ``ahb_hsel``. It
takes ``ahb_hready`` from the bus and returns ``ahb_hreadyout``. There are no
HBURST, HPROT or HMASTLOCK inputs, and SEQ beats are taken as single
transfers. Only 32-bit, word-aligned accesses are accepted. Wait states depend
on the phase of the two clocks, and every access completes within 32 ``hclk``
cycles while neither reset is asserted. The register map and the responses
are in the interface (section AHB-Lite slave).


Power and bumps
===============

The supplies are VDD and VSS, and the cluster's supply pins are its M9 straps.
Each supply has 1.6 um straps on an 8 um pitch on M9, two of them under every
16 um bump pad, and on a 10 um pitch on M8. The chip places bumps on a 50 um
pitch over the whole cluster, alternating VDD and VSS in both directions.

Sign-off feeds the grid at points on the M9 straps under each pad. It assumes
a bump grid centred on the die, with a VDD bump at the south-west corner of
the grid, which on this outline is 8 columns by 4 rows. A chip bump map with
another offset must be given to sign-off again, since the IR figures depend on
it.

The drop limit is 3% per rail at 1.25 times the power-virus power, at TT,
0.70 V and 85 C, and the cluster shares it between its two levels: 0.5% in a
tile and 1.9% from the bump pads to the tiles, at the power-virus power
itself. Both runs take the bump pads as ideal supplies, so the drop before
them (package, bumps and the chip's own metal) is the chip's and is in none
of the figures below. The cluster leaves the chip the part of the 3% that it
does not use itself.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - At TT, 0.70 V, 25 C
     - VDD
     - VSS
     - Share
   * - Tile, 12.13 mW each (release 1.2)
     - 0.306%
     - 0.292%
     - 0.5%
   * - Top, 114.43 mW the cluster (release 1.2)
     - 0.972%
     - 0.890%
     - 1.9%
   * - Both, at 1.25 times the power
     - 1.60%
     - 1.48%
     - 3%
   * - Left to the chip at 1.25 times the power
     - 1.40%
     - 1.52%
     -
   * - 1.2 GHz grade: tile, 13.01 mW each
     - 0.336%
     - 0.333%
     - 0.5%
   * - 1.2 GHz grade: top, 122.93 mW the cluster
     - 0.934%
     - 0.965%
     - 1.9%
   * - 1.2 GHz grade: both, at 1.25 times the power
     - 1.59%
     - 1.62%
     - 3%
   * - Release 1.5 at 833.3 ps: tile, 13.08 mW each
     - 0.402%
     - 0.354%
     - 0.5%
   * - Release 1.5 at 833.3 ps: top, 123.88 mW the cluster
     - 1.061%
     - 0.932%
     - 1.9%
   * - Release 1.5 at 833.3 ps: both, at 1.25 times the power
     - 1.83%
     - 1.61%
     - 3%
   * - Release 1.5 at 888.8 ps: tile, 12.30 mW each
     - 0.377%
     - 0.332%
     - 0.5%
   * - Release 1.5 at 888.8 ps: top, 116.44 mW the cluster
     - 0.998%
     - 0.874%
     - 1.9%
   * - Release 1.5 at 888.8 ps: both, at 1.25 times the power
     - 1.72%
     - 1.51%
     - 3%
   * - Release 1.6 at 833.3 ps: top, 123.88 mW the cluster
     - 1.061%
     - 0.932%
     - 1.9%
   * - Release 1.6 at 888.8 ps: top, 116.44 mW the cluster
     - 0.998%
     - 0.874%
     - 1.9%
   * - Release 1.7 at 833.3 ps: tile, 13.08 mW each
     - 0.403%
     - 0.354%
     - 0.5%
   * - Release 1.7 at 833.3 ps: top, 123.89 mW the cluster
     - 1.061%
     - 0.932%
     - 1.9%
   * - Release 1.7 at 833.3 ps: both, at 1.25 times the power
     - 1.83%
     - 1.61%
     - 3%
   * - Release 1.7 at 888.8 ps: tile, 12.30 mW each
     - 0.378%
     - 0.332%
     - 0.5%
   * - Release 1.7 at 888.8 ps: top, 116.44 mW the cluster
     - 0.998%
     - 0.874%
     - 1.9%
   * - Release 1.7 at 888.8 ps: both, at 1.25 times the power
     - 1.72%
     - 1.51%
     - 3%

The power is that of the bench's ``+test=virus`` run on the final netlists,
with every clock gate forced open. It includes 0.07 mW in each tile for the
thermal sensor, a planning figure of 100 uA from VDD, since the sensor's views
carry no power. The kit's only typical library is at 25 C. The specification
(section Temperature) estimates that 85 C adds about 1.4% to the power through
leakage, and bounds it at 24%. Scaled the same way, release 1.2 comes to
1.62% and 1.50% at 85 C and at most 1.98% and 1.83%; these are estimates,
not runs. Release 1.1 dropped 0.359% and 0.406% in the tile at 13.20 mW and
1.010% and 0.914% at the top at 122.96 mW, 1.71% and 1.65% together at 1.25
times the power. The tile's maps before and after release 1.2
(``tile_power_ir_before.png`` and ``_after.png``), where the worst drop of
release 1.0 sat at a leaf clock buffer, and the top's maps before and after
its hot-spot fixes (``cluster_ir_spots_*.png``) are in the hand-off folder.
The 1.2 GHz grade keeps the same grid and bumps; its figures come from its own
release run at 8de2501, and its hand-off carries the maps of its own layouts
(``tile_1200_ir.png``, ``cluster_1200_ir.png``). Release 1.5 keeps the grid and bumps too; its figures
come from its release run at 6dadfa4, and its hand-off carries the maps of
its 833.3 ps runs (``tile_spare_ir.png``, ``cluster_spare_ir.png``). Release 1.6's
top drops as release 1.5's at both clocks, with the tile unchanged, so its
combined figures are release 1.5's; they come from its release run at
94584d4, and its hand-off carries the map of its fixed top at 833.3 ps
(``cluster_metal_ir.png``). Release 1.7's fixed tile and top drop as release 1.5's within 0.001 points;
its figures come from its release run at fae11e0, and its hand-off carries
the maps of both fixed levels at 833.3 ps (``tile_nan_ir.png``,
``cluster_nan_ir.png``).


Thermal sensors
===============

``sensor_p[i]`` and ``sensor_n[i]`` carry the analog outputs of the sensor in
tile (R, C), with ``i`` = 4R + C. The nets run from each sensor to the pins
without buffers and are do-not-touch in both layouts. They have no timing, so
the constraints give them no delay, driver or load, and the chip connects them
to its own readout.

The sensor belongs to the chip. The cluster's GDS has an empty cell for each
``u_sensor``, 18.09 um square in the north-east corner of each tile, and the
chip merges its own layout there. The abstract that the cluster was built
with (a LEF, and Liberty views without arcs at SS, TT and FF) is kept in
``views/``.


Scan and test
=============

The cluster has ``CHAINS`` = 148 scan chains, each with its own
``scan_in`` and ``scan_out`` pin. No chain is longer than 250 flops, and no
chain mixes ``clk`` and ``hclk``.

.. list-table::
   :header-rows: 1
   :widths: 34 30 12 24

   * - Chains
     - Index
     - Clock
     - Pins
   * - Chain ``k`` of tile (R, C)
     - 16 * (4R + C) + ``k``, 0 to 127
     - ``clk``
     - See the pin table.
   * - Top, fabric
     - From 128, as many as the fabric's flops need (one, 128, in the
       present layout)
     - ``hclk``
     - West, south part.
   * - Top, core
     - The rest, up to 147; in release 1.1 they also hold the 218 flops of
       the marked-row counters, and reach 250 flops
     - ``clk``
     - West, south part.

Scan shift runs both clocks at 10 ns with ``scan_en`` and ``test_mode`` held
at 1. In functional operation both are held at 0. ``test_mode`` is also the
test enable of every clock gate, so the gates are transparent during shift.
The four flops of the two reset synchronizers are not on a chain. The chains
are stitched in the layout, so ``scan_out`` is 0 in an RTL simulation. The
test pins are timed against both clocks, with 200 ps outside the cluster for
``scan_in``, ``scan_en`` and ``test_mode`` and 300 ps for ``scan_out``.


Spare cells and one base for both grades
========================================

Release 1.5 is one set of base layers for both grades. It is release 1.3's
function, ports, pins and cycle behaviour, laid out once at both levels for
833.3 ps and signed off at 833.3 ps and at 888.8 ps. The chip takes its base
layers once and runs them at either clock. The two grades differ only in the
clock and in the timing views that go with it: the Liberty views, the
constraints and the power. The GDS, the abstracts, the netlists and the
parasitics are the same files for both.

Spare-cell islands stand at both levels, and the revision byte of ID comes
from tie cells, so a later fix of function changes only wires, vias and the
spare cells that it uses. The specification (section Spare cells and
revision) gives the cells of an island and why each is there.

.. list-table::
   :header-rows: 1
   :widths: 16 14 40 30

   * - Level
     - Islands
     - Where
     - Clock
   * - Tile
     - 15
     - a 20 um grid over the L-shape, none in the notch
     - ``clk``
   * - Top, west strip
     - 4
     - about 40 um apart, island 2 beside the AHB-Lite slave
     - island 2 on ``hclk``, the others on ``clk``
   * - Top, east strip
     - 5
     - about 36 um apart, beside the east edges and normalizers
     - ``clk``
   * - Top, north and south strips
     - 8 each
     - about 48 um apart
     - ``clk``
   * - Top, revision pairs
     - 8 pairs
     - abutting, beside the ID read-data register in the west strip
     - none (tie cells)

Each hand-off of the base lists every island with its cells and sites
(``attn_tile_islands.txt``, ``attn_cluster_islands.txt``) and every scan chain
with its flops in order (``attn_tile_chains.txt``, ``attn_cluster_chains.txt``).
The spare flops sit in the chains, so test patterns of the base differ from
those of releases 1.3 and 1.4 although ID reads 0x46410702 on all three.

A metal-only fix goes in this order:

#. The change is written as an RTL patch, with the new revision in
   ``attn_revision``'s parameter, and the bench is run on the patched copy.
#. The change is drawn by the fix stage on the routed databases of both
   levels. It connects spare cells and moves revision nets, lifts
   ``dont_touch`` only on the cells that it connects, destroys and reroutes
   only the nets whose pins change, and runs no repair and inserts no antenna
   diode.
#. Each level is signed off with a ``[frozen]`` table that keeps the base
   layers (the same cells in the same places, fill too), the pins and the
   outline, so ``cells_added`` and ``cells_moved`` are 0. The final netlist is
   proved equal to the patched RTL.
#. Every fix is signed off at 888.8 ps. It is signed off at 833.3 ps as well
   where it keeps that clock's bars. A fix that cannot keep them is signed off
   at 888.8 ps alone, its notes say so, and dies with that revision run the
   1.125 GHz grade only.

A trial of this order on scratch copies of the base is in the run record
"Trial metal-only fix of the spare-cell base". It is not released.


Release 1.6
===========

Release 1.6 changes one register rule on release 1.5's base, in metal alone.
What a driver sees:

* A write to ID (0x00), ROWS0 (0x0C), ROWS1 (0x10), MARKED0 (0x18) or
  MARKED1 (0x1C) gets the two-cycle ERROR response and has no effect, in the
  cycles of a write outside the register map. Earlier releases answer it with
  OKAY and ignore it. A driver that writes these registers by mistake now sees
  a bus error, and should not rely on OKAY there.
* ID reads 0x46410703. Reads, writes of CTRL, STATUS and SCRATCH, the
  streams, the latencies, both clocks and both resets are as in release 1.5.

What the chip team takes again, from ``make views-metal`` (``build/handoff_metal``):

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Item
     - Release 1.6 against release 1.5
   * - Cluster GDS
     - New. Only the top cell's metal and via layers changed, M1 to M7 and V1
       to V6, listed in ``attn_cluster_layers_changed.txt``. Every base layer,
       the fill and the tiles' layout are release 1.5's.
   * - Cluster abstract
     - The same file as release 1.5's, pins equal to 1.0's.
   * - Cluster netlist, Liberty views, parasitics, constraints, activity
     - New, taken together. The constraints of both clocks are as in 1.5.
   * - Tile GDS, abstract, netlist and views
     - Release 1.5's, unchanged.
   * - Scan chains and test patterns
     - Unchanged: the fix uses no flop, and the chain list equals release
       1.5's flop by flop.
   * - Spare cells
     - Five gates of island 2 are now used; ``attn_cluster_islands.txt``
       marks them, and ``attn_cluster_changes.txt`` lists every connection
       that the fix changed.

The fix is signed off at both clocks, so dies with release 1.6 run either
grade.


Release 1.7
===========

Release 1.7 changes when the tiles raise ``status_nan``, in metal alone on both
levels. What a driver sees:

* A NaN code in any valid q, k or v word sets its tiles' bits of STATUS, also
  for a lone query or key word with no word on the other lane, and for a value
  word that a fold counts as zero for its wrong ``v_first``. Releases 1.0 to 1.6
  set no bit in those cases. No data word changes.
* ID reads 0x46410704. Everything else is as in release 1.6.

What the chip team takes again, from ``make views-nan`` (``build/handoff_nan``):

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Item
     - Release 1.7 against release 1.6
   * - Tile GDS
     - New. Only metal and via layers changed, listed in
       ``attn_tile_layers_changed.txt``. Every base layer and the fill are
       release 1.5's.
   * - Tile abstract
     - The same file as release 1.5's, pins equal to 1.0's.
   * - Tile netlist, Liberty views and parasitics
     - New, taken together.
   * - Cluster GDS
     - New: the new tile's layout, and three revision wires in the top cell,
       listed in ``attn_cluster_layers_changed.txt``.
   * - Cluster abstract
     - The same file as release 1.5's.
   * - Cluster netlist, Liberty views, parasitics, constraints, activity
     - New, taken together. The constraints of both clocks are as in 1.5.
   * - Scan chains and test patterns
     - Unchanged: neither fix uses a flop, and both levels' chains equal
       release 1.5's flop by flop.
   * - Spare cells
     - Nine gates of the tile's islands 12, 13 and 14 are now used, marked in
       ``attn_tile_islands.txt``; ``attn_tile_changes.txt`` and
       ``attn_cluster_changes.txt`` list every connection that each fix
       changed.

The fixes are signed off at both clocks, so dies with release 1.7 run either
grade.


Hand-off views
==============

``make views-1200`` gathers the 1.2 GHz grade's hand-off in
``build/handoff_1200`` in the same way, with the same checks, from the grade's
own layouts and sign-off runs. Its typical tile view carries the grade's tile
power, for ``clk`` at 1.2 GHz.

``make views`` builds every level of release 1.3 if needed and gathers what
the chip needs for it in one folder, ``build/handoff``. It also compares the
abstracts of the cluster and of the tile with those of 1.0 (size, every pin,
its direction, use, layers and rectangles) and fails on any difference, and
shows each comparison failing once on a copy with one pin moved by a track.
The tile's typical view carries the tile's power at the virus: its leakage,
and its dynamic power as energy at each rising edge of ``clk``, so that a
chip's power run with ``clk`` at 1.125 GHz gives the tile's 12.13 mW. The
slow and fast views carry no power. ``make views-1.2``, ``make views-1.1`` and
``make views-1.0`` gather the views of releases 1.2, 1.1 and 1.0 in
``build/handoff_1.2``, ``build/handoff_1.1`` and ``build/handoff_1.0``. To move
from 1.2 to 1.3 the chip changes nothing: in the release run the two hand-off
folders differ only in the date line of the top's three SPEF files and in the
run times that the manifest gives. Both hand-offs now carry the GDS files that
sign-off judged, byte for byte (``views-signed``); release 1.2's hand-off from
its own release run carried GDS files merged again after sign-off, which differ
from the judged ones in their header's date. To move from 1.1 to 1.2 the chip swaps the tile's views
and layout and the cluster's GDS, netlist, Liberty views, parasitics and
activity together; the cluster's abstract and constraints stay. Its ``MANIFEST.rst`` is generated with the
folder and lists every file with the make target and step that made it and the
checks that read it. Nothing in the folder names a file of the project or of
an installation.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Files
     - Contents
   * - ``attn_cluster.gds``
     - Cluster layout with the tiles' own layout merged in
   * - ``attn_cluster.lef``, ``attn_cluster.v``
     - Abstract and routed netlist of the cluster
   * - ``attn_cluster_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing views at SS, TT and FF
   * - ``attn_cluster_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics from the cluster's last sign-off run (the kit has one set
       of RC rules, so the three files are the same)
   * - ``attn_cluster_func.sdc``, ``attn_cluster_shift.sdc``
     - Constraints of the two modes, written out with numbers
   * - ``attn_tile.*``, ``thermal_sensor*``
     - The same views of the tile, and the sensor's abstract and model
   * - ``attn_cluster_virus.saif``
     - Power-virus activity of the final netlists
   * - ``*_ir*.png``
     - IR drop maps from ``doc/figures``, copied as they are

The constraints in ``constraints/`` take their port budgets from the sign-off
installation's helper, which finds the register nearest the mean clock
arrival. For the hand-off they are read on the routed netlist and written out
again, so each budget names that register as its reference pin and no helper
is needed.

The activity comes from the testbench's ``+test=virus`` run on the gates: the
cluster's netlist with the eight tiles' netlists, seed 1, at 0.8888 ns. The
SAIF starts with the first stream word at the west pins and ends with the run,
so it holds the 64 slots of traffic and the drain after them. Its hierarchy
starts at ``attn_cluster_tb/dut``.

Read-back
---------

``make views-check`` reads the folder again in fresh sessions of the layout
tool and fails on any error, any warning outside a short list of expected
ones (pins without timing, such as the sensor pins) or a session that gives no
result. It checks that:

* one instance of each abstract (cluster, tile and sensor) is placed in an
  empty design with the kit's technology and cells, that every pin has a shape
  and the block has obstructions, and that every Liberty view holds exactly
  the abstract's signal pins,
* the cluster's supply pins are on M9, and every pad of the bump grid
  described above covers two straps of its own supply,
* each mode's constraints apply to the routed netlist with no unmatched
  object, and ``report_checks`` runs,
* every SPEF annotates its level's netlist, with no net of the SPEF missing
  from the netlist, no driver left in part, and no driver without
  parasitics unless it is a tie cell or nothing reads it (the cluster's
  netlist of release 1.0 holds 148 tie cells that scan stitching left
  unconnected, which the ECO of 1.1 removes, and both releases hold 25 unread
  carry outputs and the unused ``ahb_htrans[0]``),
* the cluster's GDS places the tile eight times and its tile cell is the
  layout of ``attn_tile.gds``,
* the activity records every net of the cluster's and the tiles' netlists and
  no other.

For releases 1.2 and 1.3, ``make views`` also checks the tile's and the cluster's timing
views for corner order (``scripts/liberty_corners.py``): every output's
clock-to-output must fall by at least 3% from the slow view to the typical and
from the typical to the fast. Each view is written in a session that loads only
its own corner's libraries; a fast view written with several corners loaded
could carry the slow clock-to-output and hide hold misses in the chip's
timing. In the release run the fast views' clock-to-output is 0.52 to 0.62 of
the slow views' at the tile and 0.51 to 0.60 at the cluster, and the check
fails on a fast view replaced by the slow one.

The IR maps are not checked. The SPEF files are taken from the last sign-off
runs, so after a new layout they fail the read-back until sign-off has run on
it again.


What was run
============

The figures in these notes come from one ``make signoff`` from a clean
checkout of the release commit d10cb05, with ``make views`` after it (run
record "Whole sign-off of release 1.3"): both levels of release 1.0 laid out
from RTL, the ECO of release 1.1, the tile of release 1.2, the recoded copy of
release 1.3 synthesized, the whole sign-off of both tiles and of the four
clusters, and the project's own checks on each release, then ``make views``.
Both tiles' sign-off passes, and so does release 1.3's cluster
(``cluster_recode``), every check included. The clusters of releases 1.0 to
1.2 pass every check but ``rtl``, which reads their east edges' rising-range
stage arrays in the wrong order and is kept open as a tool fault (the
project's own equivalence proof of each final netlist against its RTL passes
in its place); at release 1.2's cluster the ``frozen`` check also stands open,
since it stops on a top that equals its start byte for byte, and a
byte-for-byte comparison stands in, for release 1.3 too.

What was not run, or was only sampled:

* DRC runs on windows of 10 um that the check draws, a fifth of the cluster
  (149 of 741) and 36 of the tile's 81, and a second draw on each.
  The rest of the die has not seen the deck.
* LVS traces the metal and vias to every cell pin, supplies included. The
  kit has no LVS deck, so no device was extracted.
* Power and IR use the typical library at 25 C. The 85 C figures are
  estimates.
* The sensor is a black box with a planning current. Its layout, which the
  chip merges, was not part of any check.
* Timing uses one set of RC rules for all corners, as the kit gives, and the
  activity comes from a simulation without cell delays, so glitch power is
  left out.
* No check covers the chip's bump map, package or clock skew between
  clusters.

