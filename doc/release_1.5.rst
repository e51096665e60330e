==========================
Furlong-ATTN release 1.5
==========================

Release 1.5 is the spare-cell base: one set of base layers for both grades of the cluster. It is release 1.3's
function, ports and cycle behaviour, laid out once at both levels with the 1.2 GHz grade's flow and settings
for a core clock of 833.3 ps, in release 1.0's outline, notch, pins, channels and grid, and signed off at
833.3 ps and at 888.8 ps. Spare-cell islands stand at both levels, 15 in the tile and 25 at the top, and the
revision byte of ID comes from eight pairs of tie cells, so that a later fix of function changes only wires,
vias and the spare cells that it uses (specification, section Spare cells and revision). Releases 1.0 to 1.4
stay as they were and stay buildable, and ``make views`` and ``make views-1200`` still give their hand-offs.

Release 1.5 is commit 6dadfa4. Its figures, in the README and below, come from one ``make signoff
SIGNOFF_RECORD=--record`` from a clean checkout of that commit on a build folder that started empty
(171 minutes), with ``make views-spare``, ``views``, ``views-1200``, ``views-1.2``, ``views-1.1`` and
``views-1.0`` after it (run record "Whole sign-off of release 1.5"). That call laid out releases 1.0 to 1.5 from
RTL, signed off all twelve configurations and ran the project's own checks of each release. The commits after
6dadfa4 add the trial metal-only fix stage (``make tile-spare-trial``, ``cluster-spare-trial``), which is not
part of the release, and change documents, figures and run records.

Status
======

Release 1.5 is signed off at both clocks: ``tile_spare_1200``, ``tile_spare_1125``, ``cluster_spare_1200`` and
``cluster_spare_1125`` each say ``SIGNOFF PASS``, with every check passing or not applicable (``lock`` in the
clone, which lies outside the project's folder, ``frozen``, since the base is a new layout and not an ECO,
``antenna``, ``rebuilt``, ``faults``, and at the tile ``levels``). ``signoff lock`` in the project's folder says
``LOCK PASS``; no limit was locked for the base. Every goal is met at both clocks, and every own check passes.
The same call gave releases 1.3 and 1.4 ``SIGNOFF PASS`` again. Of the earlier configurations, ``cluster_eco1``
(release 1.1) said ``SIGNOFF FAIL`` because its ``mutants`` check could not start one bench run ("prlimit:
failed to execute ... test=special.sh: Text file busy", an error of the sign-off command's own runner), so
``make signoff`` exited with a failure after every step had run; the others kept their verdicts. That
configuration run again alone on the same build is in the run record "Whole sign-off of release 1.5".

What changed from 1.4
=====================

RTL
---

``eco/revision.patch``, applied after release 1.3's patches to a copy of its own (``make spare-sources``,
``build/spare/src``), adds the wrapper ``attn_revision`` inside the AHB-Lite slave: eight pairs of tie cells,
one tie-high and one tie-low cell for each bit, of which the parameter ``REVISION`` connects one to the
read-data logic. The cells and their nets carry ``dont_touch`` and synthesis keeps all 16, though the eight
connected nets lose their RTL names to generated ones. ID still reads 0x46410702. The patched RTL is proved
equal to release 1.3's (``make spare-equiv-rtl``) and not equal with bit 0's parameter changed, ID 0x46410703
(``spare-equiv-rtl-selftest``), and the locked bench passes unchanged at both periods (15 of 15 runs each).

Layout
------

The tile is the 1.2 GHz grade's tile with its settings and hooks, and the top the grade's top with release
1.0's strips, H-tree and grid, both synthesized and laid out anew. Two steps are new.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - What it does, and why
   * - Islands (``flow/spare/islands.tcl``)
     - After the first global placement, the one that scan stitching runs, each island is placed fixed on the
       free pair of rows nearest its point; the chains are stitched after it and take the islands' flops. In
       the tile the points are a 20 um grid over the L-shape, at the top evenly along the strips, with the
       west island nearest the AHB-Lite slave moved beside it on ``hclk``.
   * - Revision pairs (``flow/cluster_spare/``)
     - The top's floorplan hook sets the 16 cells and their nets dont_touch ahead of the flow's dead-logic
       removal and tie repair, and the island step places each pair fixed and abutting beside its bit's
       read-data register.
   * - Tile clock tree leaves at 50 ps
     - With the islands the tree builder aimed its leaves at the libraries' 37.5 ps slew, cut the registers
       into clusters of 20 to 30, and took the tile to 13.62 mW against its 13.38 mW goal. Release 1.4's
       leaves took 40 registers at up to 51 ps (run record "The spare-cell base: layouts").

Figures
=======

Slack is sign-off's at SS (setup) and FF (hold), in the functional mode unless the shift mode is named. The
release 1.3 and 1.4 columns come from the same release run.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1.3, 888.8 ps
     - 1.4, 833.3 ps
     - 1.5 at 833.3 ps
     - 1.5 at 888.8 ps
   * - Tile setup, func / shift
     - +27.5 / +27.5 ps
     - +26.6 / +33.2 ps
     - +34.1 / +41.4 ps
     - +41.4 / +41.4 ps
   * - Tile hold, both modes
     - +9.6 ps
     - +7.5 ps
     - +7.6 ps
     - +7.6 ps
   * - Tile power at the virus, TT
     - 12.13 mW
     - 13.01 mW
     - 13.08 mW (goal 13.38)
     - 12.30 mW (goal 12.54)
   * - Tile IR drop, VDD / VSS
     - 0.306% / 0.292%
     - 0.336% / 0.333%
     - 0.402% / 0.354%
     - 0.377% / 0.332%
   * - Tile cells placed, cell area
     - 27,050, 3,669.9 um2
     - 27,528, 3,713.4 um2
     - 27,622, 3,737.8 um2
     - the same
   * - Tile SLVT share
     - 15.1%
     - 17.9%
     - 16.2%
     - the same
   * - Tile utilization, placed
     - 58.8%
     - 59.1%
     - 59.5%, islands counted
     - the same
   * - Tile islands, area, reach
     - --
     - --
     - 15, 26.9 um2, 14.6 um
     - the same
   * - Tile port registers from their mean, SS
     - 8.6 ps
     - 10.0 ps
     - 9.3 ps
     - the same
   * - Top setup / hold with the tile's views
     - +33.7 / +7.3 ps
     - +36.4 / +7.4 ps
     - +25.1 / +8.7 ps
     - +80.6 / +8.7 ps
   * - Cluster power at the virus, TT
     - 114.43 mW
     - 122.93 mW
     - 123.88 mW (goal 125.6)
     - 116.44 mW (goal 117.7)
   * - Top IR drop, VDD / VSS
     - 0.972% / 0.890%
     - 0.934% / 0.965%
     - 1.061% / 0.932%
     - 0.998% / 0.874%
   * - Both levels at 1.25 times the virus power, VDD / VSS
     - 1.60% / 1.48%
     - 1.59% / 1.62%
     - 1.83% / 1.61%
     - 1.72% / 1.51%
   * - Top cells placed, cell area
     - 20,058, 2,928.3 um2
     - 20,645, 2,964.2 um2
     - 21,213, 3,056.2 um2
     - the same
   * - Top SLVT share
     - 5.4%
     - 7.6%
     - 7.8%
     - the same
   * - Top islands and revision pairs
     - --
     - --
     - 25, 44.8 um2; 8 pairs abutting
     - the same
   * - Flat setup / hold, both modes
     - +32.3 / +5.1 ps
     - +26.4 / +7.4 ps
     - +33.2 / +8.5 ps
     - +88.7 / +8.5 ps
   * - Flat across the tile pins
     - +52.5 / +18.4 ps
     - +76.9 / +23.2 ps
     - +75.2 / +25.2 ps
     - +130.7 / +25.2 ps
   * - Flat clock skew, SS / FF
     - 48.2 / 32.6 ps
     - 31.7 / 29.1 ps
     - 37.2 / 27.6 ps
     - the same
   * - Earliest lane input at FF (budget 12 ps after the mean)
     - 22.5 ps after
     - 22.7 ps after
     - 23.8 ps after
     - the same
   * - Scan chains
     - 148, longest 250
     - 148, longest 216
     - 148, longest 219, 290 spare flops
     - the same
   * - Outline and abstract pins
     - 1.0's
     - 1.0's, equal
     - 1.0's, equal at both levels
     - the same

The islands cost the tile 26.9 um2 and 30 flops, 0.4 points of utilization, and the top 44.8 um2, 16 tie cells
and 50 flops. At 833.3 ps the base's tile draws 0.6% more than release 1.4's and its top has 11 ps less setup
slack (+25.1 ps against +36.4 ps), both within the goals. The tile's drop rose from 0.336% to 0.402% under its
0.5% share, its worst VDD spot now at the root buffer of a clock gate's tree in the score array; the top's
rose from 0.934% to 1.061% under 1.9%, at a clock tap buffer in the east strip. At 888.8 ps the same layout
has 41 to 81 ps of setup and the power of release 1.3's goals. Hold is the same at both clocks, as the plan
expected. Flat hold is +8.5 ps, against +5.1 ps in release 1.3 and +7.4 ps in release 1.4.

Hand-off views
==============

``make views-spare`` gathers the base's views in ``build/handoff_spare``: the GDS of both levels, both
abstracts, Liberty views of the tile and the top at SS, TT and FF (the tile's typical view with its power at
833.3 ps), the routed netlists, the parasitics and IR maps of the 833.3 ps sign-off runs, the constraints of
both modes at both clocks written out on the netlist, the power-virus activity of the patched copy's bench on
the final netlists, each level's chain list and each level's islands' list. It reads them back in fresh
sessions, traces the chains again from the hand-off's netlists and compares them with the chain lists flop
by flop, compares both abstracts with those of 1.0, checks the timing views' corner order and compares the GDS
files, the tile's abstract and its slow and fast views with the hashes that ``cluster_spare_1200``'s run
recorded, each check with its failing case. In the release run every check passed and the manifest lists 34
files with no problem: both abstracts equal those of 1.0 (the top's 1,738 pins and 1,831 shapes, the tile's
463 and 551), the chain lists match the hand-off's netlists (32,014 flops in 148 chains at the top, 3,472 in
16 in the tile), and the constraints of both clocks read back. ``make views`` and ``make views-1200`` still
give the hand-offs of releases 1.3 and 1.4.

Trial metal-only fix
====================

The fix stage was tried on scratch copies of the development build's routed base before the release (run
record "Metal-only fix trial on the spare cells of release 1.5"). In the tile it wired a spare NAND between
two registers' outputs into a spare flop; at the top it wired the ``hclk`` island's NAND and inverter into
its flop and moved revision bit 0 to its tie-high cell. Sign-off's frozen check kept the base layers, pins and
outline at both levels with no cell added, removed, moved or resized and exactly the changed nets rerouted (5
and 8), and routing, DRC, LVS and slack at 888.8 ps passed. The trial is not released.

Still open
==========

* ``rtl`` at the cluster of releases 1.0 to 1.2, and ``frozen`` with its ``cells_moved`` goal at release 1.2,
  stay under their ``tool:`` rows, tried again with sign-off 1.6d; releases 1.3 to 1.5 need none of them.
* DRC is checked on the windows that sign-off draws, not on the whole die.
* IR drop at 85 C is an estimate from the 25 C typical library, and the thermal sensor's current is a planning
  figure. The combined drop is the sum of the two levels' worst drops.
* The top's channels carry no islands, so a cell there may be up to 91 um from one.
* The trial fix checked no function: its netlists differ from the base's synthesis on purpose, and its top's
  goals check lacks the bench's figures, since the bench was left out.
* Release 1.3's bench runs at both periods with little room in its ``registers`` run (``tb/README.rst``).
  The bench is locked and unchanged.
* Lane output registers stay SLVT.
* The surviving mutants of the locked bench (``tb/README.rst``).
* CI runs the base's tile through the island step and placement only; the tops and routing run in
  ``make signoff``.
* The sign-off command's mutant runner failed to start a bench run twice ("Text file busy"): in
  ``cluster_eco1`` in the release run and in ``function-cluster`` of a CI dry run at 9836183, beside all six CI
  groups. CI now runs the benches ahead of the layouts.
