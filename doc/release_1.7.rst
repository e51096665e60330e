==========================
Furlong-ATTN release 1.7
==========================

Release 1.7 raises every NaN event as the specification states it (section Operands): a NaN code in any
valid q, k or v word sets its tiles' bits of STATUS, whatever else happens to the word. Releases 1.0 to 1.6
raised the event for a query or key word only when a word of the other lane was at the tile in the same cycle,
and not for a value word that a fold counted as zero for its wrong ``v_first``. No data word changes. ID reads
0x46410704. The fix is made in metal alone at both levels: nine spare gates of the tile's islands 12 to 14 and
three pins of its score and value arrays on release 1.5's routed tile, and three revision pins on release
1.6's routed top. It keeps both clocks' bars and is signed off at 833.3 ps and at 888.8 ps. Releases 1.0 to
1.6 stay as they were and stay buildable.

Release 1.7 is commit ebb4307. Its figures, in the README and below, come from one release run on a clean
clone of commit fae11e0 with a build folder that started empty (run record "Sign-off of release 1.7"): ``make
signoff-nan SIGNOFF_RECORD=--record``, which lays out release 1.5's tile and top and release 1.6's fix again
from the committed files, makes both of release 1.7's fixes and signs off its four configurations, then
``make views-nan``. The call stopped after the tile's two sign-off runs, when a command meant for a
development run ended its shell; its remaining steps, the top's fix and views, the top's two sign-off runs
with ``--record`` and ``make checks-nan``, were run in the same clone and build in the target's order. Of
those checks only the island check failed, on its list of the tile's spares, which a line break had split;
ebb4307 joins the list, and differs from fae11e0 otherwise only in documents and run records; ``make islands-nan`` and ``make views-nan`` then ran at
ebb4307 in the same clone. The commits after ebb4307 change documents, figures and run records. The earlier releases' configurations were
not signed off again at this commit: their files changed only in the words of one crossing's reason.

Status
======

Release 1.7 is signed off at both clocks: ``tile_nan_1200``, ``tile_nan_1125``, ``cluster_nan_1200`` and
``cluster_nan_1125`` each say ``SIGNOFF PASS``, with ``lock`` (in the clone, outside the project's folder),
``antenna``, ``rebuilt`` and ``record`` not applicable, and ``levels`` not applicable at the tile. Each tile run
kept release 1.5's base layers, pins and outline, with 0 cells added, removed, moved or resized and 29 nets
routed again; each top run kept release 1.6's, with 0 cells and 6 nets. ``rtl`` proved each fixed
netlist against the patched RTL and ``equiv`` against the patched copy's own synthesis, and ``faults`` saw
``rtl`` fail on the tile's fix without its score-array gates and on the top's fix with revision bit 2 left on
its tie-low cell. Every goal is met at both clocks, and every own check passes. ``signoff lock`` in the
project's folder says ``LOCK PASS``; no limit was added or changed.

What changed from 1.6
=====================

RTL and bench
-------------

``eco/nan.patch``, applied after release 1.6's patches to a copy of its own (``make nan-sources``,
``build/nan/src``), takes the score array's NaN event as ``(query_valid & query.nan) | (key_valid &
(|key_nan))`` in place of the product load, gives the value array the stage's valid as a new input
(``value_present``) for its event, and sets ``REVISION`` to 0x04. ``eco/nan_bench.patch`` patches release
1.6's copy of the locked bench, which itself is unchanged (``signoff lock``: LOCK PASS). Its ``special`` run
goes on with seven NaN cases, each alone, with STATUS read exactly after each and read as 0 once the lanes are
idle; on release 1.6's RTL it fails five of them (testbench notes, section Release 1.7).

Layout
------

No stage of release 1.5 or 1.6 runs again. Release 1.5's fix stage (``flow/spare_fix``) reads
``flow/metal/nan_tile_changes.txt`` on a copy of release 1.5's filled tile and
``flow/metal/nan_cluster_changes.txt`` on a copy of release 1.6's filled top, lifts dont_touch only on the
cells that it connects, routes only the changed nets again, with no repair and no antenna diode, and places
nothing (run record "Release 1.7: NaN events by their own valid, in metal").

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - What it does
   * - ``make tile-nan-synth``, ``cluster-nan-synth``
     - Synthesize the patched copy with release 1.5's scripts and settings, without layout. Sign-off compares
       each fixed netlist with these (``equiv``) and counts their cells.
   * - ``make tile-nan-global``, ``cluster-nan-global``
     - Run each fix to incremental global routing, report the new paths' slack at both corners and stop.
   * - ``make tile-nan-views``, ``cluster-nan-views``
     - Run each fix to the end, the final report and the GDS merge, then the abstract and the Liberty views.
       The top reads the fixed tile's views and GDS.

.. image:: figures/tile_nan_fix.png
   :width: 360
   :alt: The tile's islands 12 to 14 and the score and value arrays' gates with the fix's new wires and release 1.5's wires dashed

Figures
=======

Slack is sign-off's at SS (setup) and FF (hold). One layout of each level serves both clocks. The release 1.6
columns come from release 1.6's release run, whose tile is release 1.5's.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1.6 at 833.3 ps
     - 1.6 at 888.8 ps
     - 1.7 at 833.3 ps
     - 1.7 at 888.8 ps
   * - Sign-off verdict, tile / top
     - PASS / PASS
     - PASS / PASS
     - PASS / PASS
     - PASS / PASS
   * - Tile setup at SS / hold at FF
     - +34.1 / +7.6 ps
     - +41.4 / +7.6 ps
     - +34.1 / +7.0 ps
     - +41.7 / +7.0 ps
   * - Top setup at SS, func / shift
     - +25.1 / +8,660.0 ps
     - +80.6 / +8,660.0 ps
     - +25.1 / +8,660.0 ps
     - +80.6 / +8,660.0 ps
   * - Top hold at FF, both modes
     - +8.6 ps
     - +8.6 ps
     - +8.6 ps
     - +8.6 ps
   * - Flat setup at SS / hold at FF, both modes
     - +33.2 / +8.4 ps
     - +88.7 / +8.4 ps
     - +33.8 / +8.4 ps
     - +89.3 / +8.4 ps
   * - Flat across the tile pins, setup / hold
     - +75.2 / +25.2 ps
     - +130.7 / +25.2 ps
     - +75.3 / +25.2 ps
     - +130.8 / +25.2 ps
   * - Clock skew, flat, SS / FF
     - 37.2 / 27.6 ps
     - the same
     - 37.2 / 27.6 ps
     - the same
   * - Lane input hold budget at FF
     - 23.8 ps after the mean
     - the same
     - 24.4 ps after the mean
     - the same
   * - Tile power at the virus, TT
     - 13.08 mW
     - 12.30 mW
     - 13.08 mW
     - 12.30 mW
   * - Cluster power at the virus, TT
     - 123.88 mW
     - 116.44 mW
     - 123.89 mW
     - 116.44 mW
   * - Tile IR drop, VDD / VSS
     - 0.402% / 0.354%
     - 0.377% / 0.332%
     - 0.403% / 0.354%
     - 0.378% / 0.332%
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
   * - Wire length, tile / top
     - 108,610 / 161,670.0 um
     - the same
     - 108,804.2 / 161,669.9 um
     - the same
   * - Nets routed again, tile / top
     - 0 / 16
     - the same
     - 29 / 6
     - the same
   * - Frozen: cells added, removed, moved, resized
     - 0, 0, 0, 0 (top)
     - the same
     - 0, 0, 0, 0 at both levels
     - the same
   * - Cells of the synthesized files, tile / top
     - 25,547 / 13,555
     - the same
     - 25,716 / 13,420
     - the same
   * - Scan chains
     - 148, longest 219
     - the same
     - 148, longest 219, both levels equal to 1.5's lists
     - the same
   * - Spares used, revision
     - 5 in the top's island 2, 0x03
     - the same
     - also 9 in the tile's islands 12 to 14, 0x04
     - the same
   * - Four-state after reset
     - 0 of 607
     - the same
     - 0 of 607, RTL and gates
     - the same
   * - Mutants, control, lines, branches, top
     - 100%, 95%, 99.2%, 99.1%
     - the same
     - 100%, 95%, 99.2%, 99.1%
     - the same
   * - Mutants, control, lines, branches, tile
     - release 1.5's runs
     - the same
     - 96.7%, 95%, 99.1%, 99.1%
     - the same

The tile fix's new paths, flat with both levels' sign-off parasitics (``make nan-new-paths``), are far from
both bars: setup +221.2 ps at SS and +498.2 ps at FF at 833.3 ps (+276.7 and +553.7 ps at 888.8 ps), hold
+103.2 ps at SS and +44.3 ps at FF at both clocks. The worst setup among them is the reset's path into the
event register's AND, which the fix reaches from the buffered reset, and the worst hold the query's valid
into the OAI22. At global route the fix stage had reported +183.3 and +45.2 ps. The tile's hold at FF moved
from 7.6 to 7.0 ps; its path was not traced here. Release 1.6's tile figures are release 1.5's tile runs in
release 1.6's release run (``runs/signoff.csv``); the tile's synthesized cells were counted by those runs.


Hand-off views
==============

``make views-nan`` gathers release 1.7's views in ``build/handoff_nan``: both fixed levels' GDS, abstracts,
Liberty views at SS, TT and FF and routed netlists, the parasitics and IR maps of their 833.3 ps sign-off runs,
the constraints of both modes at both clocks written out on the netlist, the power-virus activity of the
patched copy's bench on the final netlists, both chain lists, both islands' lists (the tile's marking its nine
spares used and the top's its five), both change files and both lists of changed layers. It reads them back as
for release 1.6's hand-off, compares both abstracts with release 1.5's and their pins with 1.0's, compares both
levels' chains with release 1.5's, and compares the GDS files, the tile's abstract and its slow and fast views
with the files that ``cluster_nan_1200``'s run judged, each check with its failing case. In the release run
(at ebb4307, 511 s) every check passed and the manifest lists 38 files with no problem: both abstracts equal
release 1.5's, their pins equal 1.0's (the top's 1,738 pins and 1,831 shapes, the tile's 463 and 551), and the
chain lists match the hand-off's netlists (32,014 flops in 148 chains, 3,472 in 16). ``make views-metal``,
``views-spare``, ``views`` and ``views-1200`` still give the hand-offs of releases 1.6, 1.5, 1.3 and 1.4.

Still open
==========

* ``rtl`` at the cluster of releases 1.0 to 1.2, and ``frozen`` with its ``cells_moved`` goal at release 1.2,
  stay under their ``tool:`` rows. Sign-off is still 1.6d, with which release 1.6's run tried them again, and
  they were not run again here; releases 1.3 to 1.7 need none of them.
* DRC is checked on the windows that sign-off draws, not on the whole die.
* IR drop at 85 C is an estimate from the 25 C typical library, and the thermal sensor's current is a planning
  figure. The combined drop is the sum of the two levels' worst drops.
* The top's channels carry no islands. Island 2 of the top has five gates and both flops left. Islands 12 and
  14 of the tile have five and seven gates left and island 13 nine, with both flops in each.
* What a value word outside every row does to the framing check is not documented; the bench's seventh NaN
  case compares only the nan bits (testbench notes, section Release 1.7).
* Release 1.3's bench runs at both periods with little room in its ``registers`` run, lane output registers
  stay SLVT, and mutants survive as before (tile 12 and 97, cluster 105; testbench notes).
* CI runs the benches of releases 1.6 and 1.7 with their mutants on RTL and the layer comparison's self-tests on
  small layouts; it lays out no top and routes no tile, and ``make signoff`` was not run whole at this commit.
