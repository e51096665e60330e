==========================
Furlong-ATTN release 1.3
==========================

Release 1.3 is release 1.2 with the east edge's stage arrays written with falling ranges in the RTL. Its
silicon is release 1.2's: the tile of 1.2 and the routed top of 1.1, unchanged, since synthesis of the recoded
RTL gives release 1.1's netlist byte for byte. With the arrays recoded, sign-off's ``rtl`` check reads the east
edge as synthesis does, and the cluster says ``SIGNOFF PASS``.

Release 1.3 is commit d10cb05. Its figures, in the README and below, come from one ``make signoff
SIGNOFF_RECORD=--record`` from a clean checkout of that commit on a build folder that started empty
(88 minutes), with ``make views``, ``make views-1.2``, ``make views-1.1`` and ``make views-1.0`` after it
(run record "Whole sign-off of release 1.3"). That call laid out releases 1.0, 1.1 and 1.2 from RTL as before,
synthesized the recoded copy, signed off all six configurations (``tile``, ``cluster``, ``cluster_eco1``,
``tile_power``, ``cluster_power`` and ``cluster_recode``) and ran the project's own checks of each release.
The commits after d10cb05 change only documents and run records.

Status
======

Release 1.3 is signed off at both levels: the tile (``tile_power``, release 1.2's tile) and the cluster
(``cluster_recode``) each say ``SIGNOFF PASS``: every check passes or does not apply (``lock`` in the
clone, which lies outside the project's folder, ``frozen``, ``antenna``, ``rebuilt``, ``faults``, and
``record``, which the run wrote); ``signoff lock`` in the project's folder says ``LOCK PASS``. The
configurations of the earlier releases run in the same call and keep their verdicts: ``tile`` passes, ``cluster``, ``cluster_eco1`` and
``cluster_power`` stay ``SIGNOFF OPEN`` under their ``tool:`` rows, since their RTL keeps the rising ranges.

``cluster_recode`` has no ``[frozen]`` table: the top's layout is release 1.2's, equal to its start, and the
check stops on such a layout (seen at ``cluster_power``). The byte comparison of the top's final DEF and netlist
with release 1.1's (``make power-frozen-check``, seen to fail on a moved cell) stands in for it.

What changed from 1.2
=====================

The RTL
-------

``attn_east_edge`` was the one module with rising ranges: ``q_valid`` to ``o_data`` on ``[0:LAST]`` and the
three feeds on ``[1:LAST]``. Sign-off's ``rtl`` check packs such an array with element e on bit LAST-e and then
pairs bit b with the netlist register of element b, so it compared 1,094 next states of releases 1.1 and 1.2
with the wrong registers (run record "Sign-off's rtl check at the cluster top"). ``eco/recode.patch``, applied
after release 1.1's patches to a copy in ``build/recode/src``, declares them ``[LAST:0]`` and ``[LAST:1]``, one
declaration a line. Every element keeps its index, its function and its latency; nothing else changes.
``designs/cluster_recode.json`` names the copy, with release 1.1's bench. The revision in the ID register stays
0x02, since the netlist, and so the silicon, is release 1.2's.

* Equivalence: the recoded RTL is proved equal to release 1.1's RTL (``make recode-equiv``: EQUIVALENT, mode
  replace with registers free, both clocks), and the same proof fails on a copy whose stages LAST-1 and LAST
  are swapped between the s lane's pins and the row-leaving flag (``make recode-equiv-selftest``:
  NOT-EQUIVALENT, first difference at ``east_s_first[1]``).
* Bench: the locked bench, unchanged and with all its runs, passes on the recoded copy (``bench`` of
  ``cluster_recode``: 15 of 15 items, every run of release 1.1's bench), and its mutants and coverage pass with
  release 1.1's figures: 100% of the mutants caught, 95% in control logic, 99.2% of lines and 99.1% of
  branches.
* Synthesis: the recoded copy, synthesized with release 1.1's script, settings and tile views, gives release
  1.1's netlist byte for byte; ``scripts/compare_netlists.py`` finds cells, connections and register names
  equal (13,403 instances, 4,218 registers and clock gates, 16,499 nets) and fails on a copy with two
  registers' data swapped. The top's routed database is therefore kept as it is, and no ECO was needed.
* Sign-off: ``rtl`` of ``cluster_recode`` passes, 7 of 7 items, where the same check on the same netlist gave
  1,094 mis-paired registers against the rising-range RTL. As in every cluster run, 106 of its 15,140 compare
  points (the normalizer's divider and multiplier registers) rest on 20,000 random cycles.

Flat hold and the tile's sign-off context
-----------------------------------------

Release 1.2's notes gave flat hold of +5.1 ps at FF on a path inside a tile, against the tile's own +9.6 ps.
That was wrong. The path is at the top: from the port ``west_s_data[41]`` into the west edge register
``gen_west[1].u_west_edge.tile_s_data[9]`` (run record "Flat hold of release 1.2 at FF, and the tile's sign-off
context", ``make hold-path-report``). Its capture clock path, data path and hold time are the same in flat
timing and in the top's timing with the tile's views. Its launch is the port budget's reference register, which
the constraints' helper picks nearest the mean clock arrival of the registers that the analysis sees: flat, all
31,633 on ``clk`` with the tiles' 27,536, and it picks ``u_tile_0_1/u_score_array.accumulator[4][36]`` (219.19
ps at FF); with the tile's views, the top's own, and it picks a stage-2 register of ``gen_east[1]`` (226.15 ps).
The 6.97 ps between them is the whole difference: +5.14 ps flat, +12.11 ps with the views (+12.34 ps in the
sign-off report, which reads the routed database). So the flat script is the more pessimistic of the two, by its
own choice of registers for the mean, and both meet +5 ps.

Inside the tiles, the worst flat hold path is ``u_rescale_output.z[18]`` to ``z[19]`` at +9.60 ps, the tile's
own sign-off gives the same path at +9.6 ps, and the tile's sign-off gives its clock pin a slower transition
(22.5 ps) than the top does (16 to 19 ps at FF). The tile's constraints are not kinder than its context, so no
``tile_context`` configuration was made, and release 1.2's tile and ``tile_power`` stay as release 1.3's.

Own checks
----------

The lane hold budget check now words its figures as before or after the mean, without a double sign: release
1.2's "-22.5 ps before the mean (budget -12 ps)" reads "earliest lane input 22.5 ps after the mean (budget: no
earlier than 12.0 ps after the mean)".

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Cluster verdict
     - ``SIGNOFF OPEN`` (``rtl``, ``frozen``, ``goals:cells_moved`` under ``tool:`` rows)
     - ``SIGNOFF PASS``
   * - Tile verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS`` (the same tile)
   * - Sign-off ``rtl`` at the cluster
     - 1,094 of 4,192 next states compared with the wrong registers
     - pass, 7 of 7 items; 106 of 15,140 compare points (the normalizer's divider and multiplier
       registers) rest on 20,000 random cycles, as in every cluster run
   * - Pending rows under which a check of this release fails
     - 3 (``cluster_power:rtl``, ``:frozen``, ``:goals:cells_moved``)
     - none; the rows of releases 1.0 to 1.2 stay, since their checks still fail
   * - Flat hold at FF, both modes, and its path
     - +5.1 ps, said to be inside a tile
     - +5.1 ps, from ``west_s_data[41]`` to ``gen_west[1].u_west_edge.tile_s_data[9]`` at the top
   * - Worst hold inside a tile: flat, and the tile's sign-off
     - not reported
     - +9.60 ps and +9.6 ps, the same path
   * - Lane hold budget at FF
     - "-22.5 ps before the mean (budget -12 ps)"
     - "earliest lane input 22.5 ps after the mean (budget: no earlier than 12.0 ps after the mean)"
   * - Cluster power at the virus, TT
     - 114.43 mW
     - 114.43 mW, each tile counted at the 12.13 mW of its own run
   * - Top with the tile's views: setup at SS, hold at FF
     - +33.7, +7.3 ps
     - +33.7 ps / +7.3 ps (shift mode +8.60 ns / +7.3 ps)
   * - Flat setup at SS
     - +32.3 ps
     - +32.3 ps

Every other figure of release 1.2 stands for release 1.3, which is the same layout: the tile's power, timing,
IR drop and cells, and the cluster's IR drop, skew, scan chains and SLVT share (README, release 1.2 notes). The
release run measured them again, and each equals release 1.2's (run record "Whole sign-off of release 1.3").

Hand-off views
==============

``make views`` gathers release 1.3's views in ``build/handoff``: the GDS, abstract, routed netlist and timing
views of release 1.2's top and tile, the constraints written out on that netlist, the top's parasitics from the
``cluster_recode`` run, and the power-virus activity from the recoded copy's bench. The routed netlist and the
constraints are the same as release 1.2's, since the recoded RTL synthesizes to the same netlist; compared file
by file, the two hand-off folders of the release run differ only in the date line of the top's SPEF files and
in the manifest's run times. The read-back, the abstracts' pins against 1.0's, the timing views' corner order
and the comparison with the judged files pass: ``make views``, ``views-1.2``, ``views-1.1`` and ``views-1.0``
each exit 0, and the hand-off's GDS files, tile abstract and slow and fast tile views equal, byte for byte, the
files that ``cluster_recode`` judged. ``make views-1.2``, ``views-1.1`` and ``views-1.0`` keep the earlier
releases' views in their own folders.

The flow merges a level's GDS again on every call of its final step, and the new file differs from the judged
one in the date in its header. Release 1.2's hand-off from its release run carried such re-merged GDS files.
Since release 1.3, ``make signoff`` builds each level with its views before its sign-off run, ``make views``
builds a level only where one of its files is missing, and ``views-signed`` compares the hand-off's GDS files,
the tile's abstract and its slow and fast views with the hashes that the cluster's sign-off run recorded; it is
seen to fail on a changed GDS, and it failed the first release run at 9ec010b, whose ``make views`` had merged
the top's GDS again (run record "Whole sign-off of release 1.3").

Still open
==========

* ``rtl`` at the cluster of releases 1.0 to 1.2, and ``frozen`` with its ``cells_moved`` goal at release 1.2,
  stay under their ``tool:`` rows; release 1.3 does not need them.
* ``frozen`` is not judged at ``cluster_recode``, whose layout equals its start; the byte comparison stands in.
* DRC is checked on the windows that sign-off draws, not on the whole die.
* IR drop at 85 C is an estimate from the 25 C typical library, and the thermal sensor's current is a planning
  figure.
* Flat hold at FF is +5.1 ps at the west ports, 0.1 ps over the target, where flat timing takes the port
  budgets' reference from every register of the cluster.
* Lane output registers stay SLVT.
* The surviving mutants of the locked bench (``tb/README.rst``).
* CI runs release 1.2's tile through placement only.
