==========================
Furlong-ATTN release 1.1
==========================

Release 1.1 is release 1.0 with two registers more, MARKED0 and MARKED1, which
count the rows that leave each east row marked, and revision 0x02 in ID. It is
an ECO on the routed cluster of release 1.0. The tile, the ports and pins, the
outline, the latencies, the budgets, the clocks, the modes and every other
register are those of 1.0.

Release 1.1 is commit 0c3278e. Its figures, in the
README, come from one ``make signoff SIGNOFF_RECORD=--record`` from a clean
checkout of commit 4259601, on a build folder that started empty, with ``make
views`` after it (run record "Whole sign-off of release 1.1"). That call laid
out the tile and the cluster of 1.0 from RTL, signed both off, applied the
ECO, signed off its result as ``cluster_eco1`` and ran the project's own
checks on both releases. The commits after 4259601 up to 0c3278e change no input of the layouts or
of sign-off: they add documents, run records, figures and the recorded
figures, the printed lines of the ECO stage, and the grouping of CI's steps.
``make signoff`` and ``make views`` were run again from a clean checkout of
commit 0c3278e and gave the same figures (run record "Whole sign-off of
release 1.1", section Again from the release commit).

Status
======

The design is not signed off. The tile's sign-off says ``SIGNOFF PASS``. The
cluster of 1.0 and that of 1.1 each say ``SIGNOFF OPEN``, every check passed
but ``rtl``, which stays open under a row that names a fault of the check
itself: it pairs the east edges' ascending stage arrays with the wrong netlist
registers. The project's own proof that each final netlist equals its RTL
passes in its place, and fails on a wrong netlist. Every own check passes.

What changed from 1.0
=====================

The registers and the event are specified in "Furlong-ATTN interface",
section Marked-row counters, and where the logic sits in "Furlong-ATTN
specification", section Release 1.1 ECO. The RTL and bench of 1.0 are
unchanged in ``rtl/`` and ``tb/``. Release 1.1 is the patches ``eco/rtl.patch``
and ``eco/tb.patch``, which ``make eco-sources`` applies to a copy.

The ECO (``flow/cluster_eco/eco.tcl``) starts from the routed database of 1.0
and changes only what the RTL change needs (run record "ECO of release 1.1").

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup at SS / hold at FF, top with the tile's views
     - +36.4 / +7.2 ps
     - +23.1 / +7.3 ps
   * - Flat setup at SS / hold at FF across the hierarchy
     - +28.0 / +6.5 ps
     - +24.9 / +6.1 ps
   * - Clock skew, flat, at SS / FF
     - 30.4 / 28.5 ps
     - 43.9 / 31.0 ps
   * - Port registers from their mean clock arrival at SS
     - 21.3 ps
     - 23.6 ps
   * - Placed cells at the top / cell area
     - 19,513 / 2,812.2 um2
     - 20,058 / 2,928.3 um2
   * - SLVT share at the top
     - 5.1%
     - 5.4%
   * - Registers at the top / longest scan chain
     - 3,974 / 216
     - 4,192 / 250
   * - Power of the cluster / top's IR drop, VDD and VSS
     - 122.57 mW / 1.001% and 0.893%
     - 122.96 mW / 1.010% and 0.914%
   * - Tie cells at the top that drive nothing
     - 148
     - 0

The ECO added 787 cells and removed 242 (sign-off's ``frozen`` check): the
755 cells that synthesis of the patched RTL brings, 218 of them scan flops
spliced into the core clock's chains, and 32 buffers of slew, setup and hold
repair; and the 94 gates that the new read multiplexer and address decode
replace, with the 148 tie cells that scan stitching had left without a load.
No cell of 1.0 moved or changed its cell. The goal on added cells is 1.5 times
the synthesized difference of 755, 1,132.

The tile is frozen in this release. Each tile still holds 16 tie cells that
drive nothing, those of its own scan outputs, so the eight tiles hold 128
(``make tie-cells``).

Hand-off views
==============

``make views`` gathers the views of release 1.1 in ``build/handoff`` with a
``MANIFEST.rst``, in the same files as for 1.0, from the ECO's database and
its sign-off run, and reads them back. The abstract of 1.1 has the same size,
1,738 pins and 1,831 pin shapes as that of 1.0, compared file against file, so
the chip swaps the views without moving anything. The netlist, Liberty views,
parasitics, constraints and activity of 1.1 replace those of 1.0 together.

Release 1.0 stays buildable: its RTL, bench and layout scripts are unchanged,
``make -f tools/flow.mk tile-views`` and ``make -f tools/cluster.mk
cluster-final`` rebuild its databases, ``signoff run signoff/cluster.toml``
signs it off, and ``make views-1.0`` gathers its views in
``build/handoff_1.0``. Commit 4cf51e6 and "Furlong-ATTN release 1.0" name
its commit.

Still open
==========

* ``rtl`` at the cluster of both releases, a fault of the check. At 1.1 it
  compares 1,094 next states with the wrong registers, the 1,090 of 1.0 and,
  in each east edge, the history's first flop and the event flop, which read
  the same arrays.
* DRC is checked on the windows that sign-off draws, not on the whole die.
* IR drop at 85 C is an estimate from the 25 C typical library, and the
  thermal sensor's current is a planning figure.
* One tile IR spot at a leaf clock buffer, within its share, was not treated.
* The 128 idle tie cells in the tiles stay until the tile is laid out again.
* The tile's worst setup path at SS (a west lane's data into the rescale
  adder, +31.0 ps) carries three hold buffers of about 124 ps, likely because
  of the lanes' input hold budget of -40 ps. No run has shown the cause, and
  the tile is frozen here. It is the first thing to revisit when the tile is
  next laid out.
* Three mutants survive the bench of 1.0, each explained in the testbench
  notes; on the patched copy the draw leaves one, cluster 105.
* CI lays out neither release's top to routing, so it runs the bench,
  mutants and coverage of 1.1, not the ECO. The fault run of 1.1's bench on
  the RTL of 1.0 is part of the whole sign-off in ``make signoff``. CI passed
  in 11 min 42 s on a clean clone (run record "Whole sign-off of release
  1.1").
