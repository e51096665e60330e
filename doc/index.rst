============
Furlong-ATTN
============

Furlong-ATTN is an eight-tile online-softmax attention cluster in ASAP7 at
1.125 GHz, with seven keys per block, a 1.2 GHz grade of the same cluster, and
one base layout for both grades with spare cells for metal-only fixes.

* `Specification <specification.rst>`_ covers the arithmetic, the tile and
  top pipelines, the floorplan, the clocks and the budgets.
* `Interface <interface.rst>`_ covers the ports, the stream phases and
  framing, the registers and the resets, as seen at the pins.
* `Integration <integration.rst>`_ covers what the chip needs to place the
  cluster: pins, stream skew and latency, clocks, power, sensors, scan and the
  hand-off views.
* `Design review <design_review.rst>`_ lists the cases that failed against
  the plan, what was changed, and the run that covers each.
* `Release 1.0 <release_1.0.rst>`_ names the commit of the release run, its
  status and the hand-off views.
* `Release 1.1 <release_1.1.rst>`_ names the commit of the release run, what
  changed from 1.0 as an ECO, its status and the hand-off views.
* `Release 1.2 <release_1.2.rst>`_ names the commit of the release run, the
  tile laid out again for power under the top of 1.1, its status and the
  hand-off views.
* `Release 1.3 <release_1.3.rst>`_ names the commit of the release run, the
  east edge's stage arrays recoded with falling ranges on the layout of 1.2,
  the flat hold path of 1.2 traced, its status and the hand-off views.
* `Release 1.4 <release_1.4.rst>`_ names the commit of the release run and
  gives the 1.2 GHz grade, laid out again at both levels for 833.3 ps, beside
  release 1.3 at 1.125 GHz, with its status and hand-off views.
* `Release 1.5 <release_1.5.rst>`_ names the commit of the release run and
  gives the spare-cell base, one layout for both grades with spare-cell
  islands and a revision byte that metal can change, signed off at 833.3 ps
  and 888.8 ps beside releases 1.3 and 1.4.
* `Release 1.6 <release_1.6.rst>`_ names the commit of the release run and
  gives the first metal-only fix of that base, writes to read-only registers
  answered with ERROR, signed off at 833.3 ps and 888.8 ps beside release
  1.5.
* `Release 1.7 <release_1.7.rst>`_ names the commit of the release run and
  gives the metal-only fix of the tile, every NaN event raised by its own
  word's valid, with revision 0x04 at the top, signed off at 833.3 ps and
  888.8 ps.
