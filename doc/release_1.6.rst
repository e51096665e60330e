==========================
Furlong-ATTN release 1.6
==========================

Release 1.6 is the first change of function made on release 1.5's base in metal alone. A write to a
read-only register (ID, ROWS0, ROWS1, MARKED0 or MARKED1) now gets the two-cycle ERROR response and has no
effect, where earlier releases answered it with OKAY and ignored it, so a driver that writes one by mistake
is told. ID reads 0x46410703. Reads, writes of CTRL, STATUS and SCRATCH, the streams, the core side, the
crossing and both resets are unchanged, and the tile is release 1.5's. The fix uses five spare gates of
island 2, beside the AHB-Lite slave, moves three pins of the slave's logic and revision bit 0, and changes
only the top's metal and vias. It keeps both clocks' bars and is signed off at 833.3 ps and at 888.8 ps.
Releases 1.0 to 1.5 stay as they were and stay buildable.

Release 1.6 is commit 94584d4. Its figures, in the README and below, come from one ``make signoff
SIGNOFF_RECORD=--record`` from a clean checkout of that commit on a build folder that started empty (178
minutes), with ``make views-metal``, ``views-spare``, ``views``, ``views-1200``, ``views-1.2``, ``views-1.1``
and ``views-1.0`` after it (run record "Whole sign-off of release 1.6"). That call laid out releases 1.0 to
1.5 from RTL, made the fix on release 1.5's routed top, ran sign-off on all fourteen configurations and ran
the project's own checks of each release. Three of the hand-off targets stopped at their first call on the IR
map pictures, since the machine's Python had no matplotlib; after it was installed they were called again on
the same build and passed. The commits after 94584d4 change documents, figures and run records, and make a
hand-off's manifest fail when a picture that it names is missing.

Status
======

Release 1.6 is signed off at both clocks: ``cluster_metal_1200`` and ``cluster_metal_1125`` each say ``SIGNOFF
PASS`` with 30 checks passing, and ``lock`` (in the clone, which lies outside the project's folder),
``antenna``, ``rebuilt`` and ``record`` not applicable. Both judge the one fixed layout, with release 1.5's tile
build as the macro (``levels``: ``tile_spare_1200`` and ``tile_spare_1125`` say ``SIGNOFF PASS`` in the same
call). ``frozen`` kept release 1.5's base layers, pins and outline, the goals found 0 cells added, removed,
moved or resized, and 16 nets were routed again. ``rtl`` proved the fixed netlist against the patched RTL,
``equiv`` against the patched copy's own synthesis, and ``faults`` saw ``rtl`` fail on the fix without its
read-only gates (39 registers' next states differ). Every goal is met at both clocks, and every own check
passes. ``signoff lock`` in the project's folder says ``LOCK PASS``; no limit was added or changed.

The same call gave releases 1.3, 1.4 and 1.5 ``SIGNOFF PASS`` again and left releases 1.0 to 1.2 at their
verdicts (``SIGNOFF OPEN`` only under their ``tool:`` rows). This time the sign-off command's mutant runner
started every bench run, and ``make signoff`` exited 0.

What changed from 1.5
=====================

RTL and bench
-------------

``eco/readonly.patch``, applied after release 1.5's patches to a copy of its own (``make metal-sources``,
``build/metal/src``), makes the decision in the slave's idle state from the captured address phase: an access
is allowed when it is a word, mapped, and not a write to an index other than 1, 2 and 5 (CTRL, STATUS,
SCRATCH). Anything not allowed gets ERROR and starts no handshake, so the core never sees it. The rule comes
third in the order of responses (size or alignment, address outside the map, write to a read-only register,
then the ID read and the core-side checks), and a refused write takes the cycles of a write outside the map,
also during a core reset, beside a returning handshake and right after either reset ("Furlong-ATTN
interface", section AHB-Lite slave). ``REVISION`` becomes 0x03.

``eco/readonly_bench.patch`` patches release 1.5's copy of the locked bench, which itself is unchanged
(``signoff lock``: LOCK PASS). It adds the run ``+test=readonly`` and expects ERROR for the read-only writes
of ``+test=registers`` (testbench notes, section Release 1.6).

Layout
------

No stage of release 1.5 runs again. The fix stage that release 1.5's trial wrote (``flow/spare_fix``) reads
the change file ``flow/metal/readonly_changes.txt`` on a copy of release 1.5's filled top, lifts dont_touch
only on the five cells that it connects, routes only the 16 changed nets again, with no repair and no antenna
diode, and places nothing (run record "Release 1.6: read-only writes answered with ERROR, in metal").

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - What it does
   * - ``make cluster-metal-synth``
     - Synthesizes the patched copy with release 1.5's script, settings and tile views, without layout.
       Sign-off compares the fixed netlist with this netlist (``equiv``) and counts its cells.
   * - ``make cluster-metal-global``
     - Runs the fix to incremental global routing and reports the new paths' slack at both corners, then
       stops. The fix was judged there before the router ran.
   * - ``make cluster-metal-final``, ``cluster-metal-views``
     - Runs the fix to the end, the final report and the GDS merge, then the abstract and the Liberty views.

.. image:: figures/cluster_metal_fix.png
   :width: 360
   :alt: Island 2 and the AHB-Lite slave's gates with the fix's new wires and release 1.5's wires dashed

Figures
=======

Slack is sign-off's at SS (setup) and FF (hold). One layout serves both clocks. The release 1.5 columns come
from the same release run.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1.5 at 833.3 ps
     - 1.5 at 888.8 ps
     - 1.6 at 833.3 ps
     - 1.6 at 888.8 ps
   * - Sign-off verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``
   * - Top setup at SS, func / shift
     - +25.1 / +8,659.1 ps
     - +80.6 / +8,659.1 ps
     - +25.1 / +8,660.0 ps
     - +80.6 / +8,660.0 ps
   * - Top hold at FF, both modes
     - +8.7 ps
     - +8.7 ps
     - +8.6 ps
     - +8.6 ps
   * - Flat setup at SS / hold at FF, both modes
     - +33.2 / +8.5 ps
     - +88.7 / +8.5 ps
     - +33.2 / +8.4 ps
     - +88.7 / +8.4 ps
   * - Flat across the tile pins, setup / hold
     - +75.2 / +25.2 ps
     - +130.7 / +25.2 ps
     - the same as 1.5
     - the same as 1.5
   * - Clock skew, flat, SS / FF
     - 37.2 / 27.6 ps
     - 37.2 / 27.6 ps
     - 37.2 / 27.6 ps
     - 37.2 / 27.6 ps
   * - Lane input hold budget at FF
     - 23.8 ps after the mean
     - the same
     - 23.8 ps after the mean
     - the same
   * - Cluster power at the virus, TT
     - 123.88 mW (goal 125.6)
     - 116.44 mW (goal 117.7)
     - 123.88 mW (goal 125.6)
     - 116.44 mW (goal 117.7)
   * - Top IR drop, VDD / VSS
     - 1.061% / 0.932%
     - 0.998% / 0.874%
     - 1.061% / 0.932%
     - 0.998% / 0.874%
   * - Both levels at 1.25 x the power, VDD / VSS
     - 1.83% / 1.61%
     - 1.72% / 1.51%
     - 1.83% / 1.61%
     - 1.72% / 1.51%
   * - SLVT share, tile / top
     - 16.2% / 7.8%
     - the same
     - 16.2% / 7.8%
     - the same
   * - Top cells placed, cell area
     - 21,213, 3,056.2 um2
     - the same
     - 21,213, 3,056.2 um2
     - the same
   * - Wire length of the top
     - 161,588.8 um
     - the same
     - 161,670.0 um (+81.2 um; the fix stage measured +81.5 um on its 16 nets)
     - the same
   * - Frozen: cells added, removed, moved, resized
     - --
     - --
     - 0, 0, 0, 0; base layers, pins, outline kept
     - the same
   * - GDS layers changed against 1.5
     - --
     - --
     - M1 to M7, V1 to V6, in the top cell alone
     - the same
   * - Cells of the synthesized file
     - 13,510
     - the same
     - 13,555 (patched copy)
     - the same
   * - Scan chains
     - 148, longest 219
     - the same
     - 148, longest 219, equal to 1.5's list
     - the same
   * - Islands, spares used, revision
     - 25 islands, none used, 0x02
     - the same
     - 25 islands, 5 used in island 2, 0x03
     - the same
   * - Four-state after reset
     - 0 of 607
     - the same
     - 0 of 607, RTL and gates
     - the same
   * - Mutants, control, lines, branches
     - 100%, 95%, 99.2%, 99.1%
     - the same
     - 100%, 95%, 99.2%, 99.1%
     - the same
   * - Abstract pins
     - equal to 1.0's
     - the same
     - equal to 1.0's and to 1.5's abstract
     - the same

The fix's own paths, with sign-off's parasitics, are far from both bars: setup +1,144.2 ps at SS and
+1,569.0 ps at FF, hold +193.0 ps at SS and +94.5 ps at FF (``make metal-new-paths``, the same with both clocks'
constraints, since every new path is on ``hclk``). At global route the fix stage had reported +1,122.2 ps and
+93.3 ps. Sign-off's hold at FF moved from 8.671 to 8.632 ps (that path was not traced here), and the
flat hold from 8.5 to 8.4 ps at the same endpoint as in release 1.5 (``u_ahb_slave.request_wdata[24]`` on
``hclk``, 8.48 to 8.43 ps), in the slave beside the new wires. The
tile's figures are release 1.5's (release 1.5 notes, section Figures): its runs in this call gave the same.

Hand-off views
==============

``make views-metal`` gathers release 1.6's views in ``build/handoff_metal``: the fixed cluster's GDS, its
abstract, its Liberty views at SS, TT and FF, its routed netlist, the parasitics and IR map of its 833.3 ps
sign-off run, the constraints of both modes at both clocks written out on the netlist, the power-virus
activity of the patched copy's bench on the final netlists, both chain lists, both islands' lists (the top's
marking the five spares used), the change file and the list of changed layers. The tile's files are release
1.5's. It reads them back as for release 1.5's hand-off, compares the top's abstract with release 1.5's and
both abstracts' pins with 1.0's, and compares the GDS files, the tile's abstract and its slow and fast views
with the files that ``cluster_metal_1200``'s run judged, each check with its failing case. In the release
run's second call every check passed and the manifest lists 36 files with no problem: the top's abstract
equals release 1.5's, both abstracts' pins equal 1.0's (the top's 1,738 pins and 1,831 shapes, the tile's 463
and 551), and the chain lists match the hand-off's netlists (32,014 flops in 148 chains, 3,472 in 16).
``make views-spare``, ``views`` and ``views-1200`` still give the hand-offs of releases 1.5, 1.3 and 1.4.

Still open
==========

* ``rtl`` at the cluster of releases 1.0 to 1.2, and ``frozen`` with its ``cells_moved`` goal at release 1.2,
  stay under their ``tool:`` rows, tried again with sign-off 1.6d in the release run; releases 1.3 to 1.6 need
  none of them.
* DRC is checked on the windows that sign-off draws, not on the whole die.
* IR drop at 85 C is an estimate from the 25 C typical library, and the thermal sensor's current is a planning
  figure. The combined drop is the sum of the two levels' worst drops.
* The top's channels carry no islands, so a cell there may be up to 91 um from one. Island 2 now has five
  gates left (an inverter, a buffer, a NAND2, a NOR2 and the OAI22) and both flops.
* A mutant of the new logic made by hand, the read-only term dropped from the handshake's start alone, passes
  every bench run; we take it as equivalent at the pins (testbench notes, section Release 1.6).
* Release 1.3's bench runs at both periods with little room in its ``registers`` run, lane output registers
  stay SLVT, and the locked bench's mutants survive as before (testbench notes).
* CI runs release 1.6's bench with its mutants on RTL and the layer comparison's self-tests on small layouts;
  it lays out no top and routes no tile.
