==========================
Furlong-ATTN release 1.4
==========================

Release 1.4 is the 1.2 GHz grade of the cluster. It is release 1.3's RTL, ports and cycle behaviour, laid out
again at both levels for a core clock of 833.3 ps at SS, 0.63 V and 100 C, with the same uncertainties, and in
the same outline, notch, pins, channels and grid as the 1.125 GHz grade, so that the chip can put either grade
into the same slot. Nothing in the RTL or the bench changed. The tile (``tile_1200``) is release 1.2's tile
with its settings and hooks, synthesized and laid out at the grade's period; the top (``cluster_1200``) is the
recoded RTL of release 1.3 synthesized against the grade's tile views and laid out anew with release 1.0's
floorplan, strips, H-tree and grid. Releases 1.0 to 1.3 stay as they were, and ``make views`` still gives
release 1.3's hand-off.

Release 1.4 is commit 8de2501. Its figures, in the README and below, come from one ``make signoff
SIGNOFF_RECORD=--record`` from a clean checkout of that commit on a build folder that started empty
(115 minutes), with ``make views``, ``views-1200``, ``views-1.2``, ``views-1.1`` and ``views-1.0`` after it (run
record "Whole sign-off of release 1.4"). That call laid out releases 1.0 to 1.4 from RTL, signed off all eight
configurations and ran the project's own checks of each release. The commits after 8de2501 change only
documents, figures and run records.

Status
======

Release 1.4 is signed off at both levels: the tile (``tile_1200``) and the cluster (``cluster_1200``) each
say ``SIGNOFF PASS``: every check passes or does not apply (``lock`` in the clone, which lies outside the
project's folder, ``frozen``, since the grade is a new layout and not an ECO, ``antenna``, ``rebuilt``,
``faults``, and at the tile ``levels``); ``signoff lock`` in the project's folder says ``LOCK PASS`` with the
grade's locked limits. Every goal of the grade is met, and every own check of the grade passes. The same call
gave release 1.3 ``SIGNOFF PASS`` at both levels again, and the earlier configurations kept their verdicts.

833.3 ps was met on the first layout of the tile and on the third of the top, with no change to the RTL. The
softmax's spare cycles were not needed.

What changed from 1.3
=====================

Constraints
-----------

The tile's constraints of the grade (``constraints/tile_1200*.sdc``) set the period ahead of release 1.2's
shared ones, so that the lane outputs keep their 160 ps launch budget (the output delay is the period less
that budget, 673.3 ps) and the lane inputs their 190 ps; the 55.5 ps is lost once on each tile-to-tile link, at
the receiving tile's first stage (design review, row 34). The lanes' hold budgets stay those of release 1.2:
inputs no earlier than 12 ps after the reference register's early arrival, outputs 19 ps past it, scan inputs
25 ps before it. The top's constraints (``constraints/cluster_1200*.sdc``) set ``clk`` to 833.3 ps ahead of
release 1.0's; the port budgets are absolute and unchanged. The shift mode is release 1.0's at both levels.

Settings
--------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Setting
     - 1.125 GHz
     - 1.2 GHz, and why
   * - Synthesis period, tile and top
     - 888.8 ps
     - 833.3 ps
   * - Tile layout settings and hooks
     - release 1.2's
     - the same, with the grade's constraints
   * - Top's repair aim at SS (``SETUP_SLACK_MARGIN``)
     - 0, release 1.0's
     - 20 ps, as in the tile; the first top stopped at +17.7 ps
   * - Top's strips
     - sized from the top's own cells
     - release 1.0's, given outright (``CLUSTER_STRIPS``); sized from the grade's cells the east strip came
       out 0.672 um wider

Everything else is as in the earlier releases: the tile's grid, Vt choices (all three flavours, SLVT lane output
registers, SLVT clock buffers), scan, clock tree and hold repair, and the top's H-tree, tap delays, grid and
bump sources. The run record "The 1.2 GHz grade: budget and layouts" gives each layout, the failed ones too.

Budget
------

Release 1.3 timed at 833.3 ps with the grade's constraints (``make budget-1200``) put the tile's
register-to-register paths from -23.2 to -2.9 ps in the families that the plan named: the rescale's alignment
and its final add, the exponent's ``coarse`` to ``exponent_fixed``, the row sum's ``pair_sum`` to ``total`` and
the score accumulator. Flat, the top added the normalizer (-22.6 ps) and the control core's counters
(-7.4 ps). The lane outputs kept +2.8 to +19.3 ps, and no port path fell under +20 ps (design review, row 34).
Synthesis at 833.3 ps gave the tile 0.2% more cells and 0.37% more area (58.8% of the L-shape), and 24 ps on
its worst path at equal period. Repair at the grade's period, which aims at 20 ps at SS in both levels, did the
rest: the tile's SLVT share rose from 15.1% to 17.9% and its cell area by 1.2%, and no family of the tile is left
under +26 ps. The run record "The 1.2 GHz grade: budget and layouts" has the tables.

Figures
=======

Both grades' figures come from the same release run. Slack is sign-off's at SS (setup) and FF (hold), in the
functional mode unless the shift mode is named.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.125 GHz, release 1.3
     - 1.2 GHz, release 1.4
   * - Tile setup, func / shift
     - +27.5 / +27.5 ps
     - +26.6 / +33.2 ps
   * - Tile hold, both modes
     - +9.6 ps
     - +7.5 ps
   * - Tile power at the virus, TT
     - 12.13 mW
     - 13.01 mW (goal 13.38)
   * - Tile IR drop, VDD / VSS
     - 0.306% / 0.292%
     - 0.336% / 0.333%
   * - Tile SLVT share
     - 15.1% of 27,050 cells
     - 17.9% of 27,528 cells
   * - Tile cells placed, cell area
     - 27,050, 3,669.9 um2
     - 27,528, 3,713.4 um2
   * - Tile utilization, placed (final)
     - 58.8% (59.6%) of the L-shape
     - 59.1% (60.4%) of the L-shape
   * - Tile clock skew, port registers from their mean
     - 18.4 ps, 8.6 ps
     - 19.7 ps, 10.0 ps
   * - Top setup / hold with the tile's views
     - +33.7 / +7.3 ps
     - +36.4 / +7.4 ps
   * - Cluster power at the virus, TT
     - 114.43 mW
     - 122.93 mW (goal 125.6)
   * - Top IR drop, VDD / VSS
     - 0.972% / 0.890%
     - 0.934% / 0.965%
   * - Both levels at 1.25 times the virus power, VDD / VSS
     - 1.60% / 1.48%
     - 1.59% / 1.62%
   * - Top SLVT share
     - 5.4% of 20,058 cells
     - 7.6% of 20,645 cells
   * - Top cells placed, cell area
     - 20,058, 2,928.3 um2
     - 20,645, 2,964.2 um2
   * - Flat setup / hold, both modes
     - +32.3 / +5.1 ps
     - +26.4 / +7.4 ps
   * - Flat across the tile pins
     - +52.5 / +18.4 ps
     - +76.9 / +23.2 ps
   * - Flat clock skew, SS / FF
     - 48.2 / 32.6 ps
     - 31.7 / 29.1 ps
   * - Earliest lane input at FF (budget 12 ps after the mean)
     - 22.5 ps after the mean
     - 22.7 ps after the mean
   * - Scan chains
     - 148, longest 250 flops
     - 148, longest 216 flops
   * - Outline and abstract pins
     - 1.0's
     - 1.0's, equal at both levels

The grade's tile draws 7.3% more than release 1.3's at 6.7% more clock, so its energy per cycle is 0.6% higher,
with 1.2% more cell area and 2.8 points more SLVT. Its drop rose from 0.306% to 0.336% and stays under the
0.469% that the design review's row 36 allows. The top's worst drops lie elsewhere than in release 1.3 (the VDD
spot at a leaf buffer of tap 0,1), since its own cells were placed anew. Flat hold is +7.4 ps in the grade
against +5.1 ps in release 1.3, on the grade's own top; its path was not traced again.

Hand-off views
==============

``make views-1200`` gathers the grade's views in ``build/handoff_1200``: the GDS of both levels, both abstracts,
Liberty views of the tile and the top at SS, TT and FF (the tile's typical view carrying the grade's tile power),
the routed netlists, the parasitics of the grade's sign-off runs, the constraints of both modes written out on
the netlist, the power-virus activity of the recoded copy's bench on the final netlists, and the IR maps of
both levels from the grade's sign-off runs. It reads them back in fresh sessions, compares both abstracts with
those of 1.0 (equal: the top's 1,738 pins and 1,831 shapes, the tile's 463 and 551), checks the timing views'
corner order and compares the GDS files, the tile's abstract and its slow and fast views with the hashes that
``cluster_1200``'s run recorded, each check with its failing case. The manifest lists 28 files with no
problem. ``make views`` still gives release 1.3's hand-off in ``build/handoff``.

To the chip the grades differ only in the core clock and the timing views that go with it; the grade's GDS and
netlists are its own layout and go in together with its views (integration notes).

Still open
==========

* ``rtl`` at the cluster of releases 1.0 to 1.2, and ``frozen`` with its ``cells_moved`` goal at release 1.2,
  stay under their ``tool:`` rows, tried again with sign-off 1.6d; releases 1.3 and 1.4 need none of them.
* DRC is checked on the windows that sign-off draws, not on the whole die.
* IR drop at 85 C is an estimate from the 25 C typical library, and the thermal sensor's current is a planning
  figure. The combined drop is the sum of the two levels' worst drops.
* Release 1.3's bench runs the grade's period with little room in its ``registers`` run, whose schedule depends
  on the clock ratio (1 to 9 core cycles before its own guard at 0.8888 and 0.8333 ns), and its half period is
  rounded to 0.834 ns; release 1.0's bench fails that guard at 0.8333 ns and is not used by the grade
  (``tb/README.rst``). The bench is locked and unchanged.
* Lane output registers stay SLVT, in both grades.
* The surviving mutants of the locked bench (``tb/README.rst``).
* CI runs the grade's tile and release 1.2's tile through placement only; the grade's top runs in
  ``make signoff``.
