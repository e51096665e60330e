==========================
Furlong-ATTN release 1.0
==========================

Release 1.0 is the cluster at commit 4cf51e6. Its figures,
in the README at that commit and in ``runs/signoff.csv`` under ``tile`` and
``cluster``, come from one ``make signoff`` from a clean checkout of commit
3b364e5, on a build folder that started empty: both levels laid out from RTL,
the whole sign-off of each and the project's own checks (run record "Whole
sign-off from a clean checkout"). The commits after 3b364e5 up to 4cf51e6
change no input of the layouts or of sign-off. They add documents, run
records, figures and the recorded figures, a width setting for the cluster
picture, and the hand-off's read-back of parasitics, which now judges each
driver left without them. ``make signoff`` and ``make views`` were run again
from a clean checkout of 4cf51e6, and the run record gives their
result.

Status
======

The design is not signed off. The tile's sign-off says ``SIGNOFF PASS``. The
cluster's says ``SIGNOFF OPEN``, with 27 checks passed and ``rtl`` open under
a row that names a fault of the check itself: it pairs the east edges'
ascending stage arrays with the wrong netlist registers. The project's own
proof that the cluster's final netlist equals its RTL passes in its place, and
every own check passes.

Also open, and written down in the README:

* DRC is checked on the windows that sign-off draws, not on the whole die.
* IR drop at 85 C is an estimate from the 25 C typical library.
* The thermal sensor's current is a planning figure.
* One tile IR spot at a leaf clock buffer, within its share, was not treated.
* Three mutants survive the bench, each explained in the testbench notes.
  Two are equivalent: tile 12 everywhere, and tile 97 within the cluster,
  which never gives a tile a reset of one cycle. The third, cluster 105,
  changes only the data of a write's response, which has no defined value.

Hand-off views
==============

``make views`` at commit 4cf51e6 gathers these in ``build/handoff`` with a
``MANIFEST.rst`` that lists each file, what made it and what read it back.
From release 1.1 on, ``make views-1.0`` gathers them in
``build/handoff_1.0``:

* ``attn_cluster.gds``, the cluster with the tiles' layout merged in
* ``attn_cluster.lef`` (signal pins, M9 supply pins, obstructions) and
  ``attn_cluster.v``
* ``attn_cluster_slow.lib``, ``_typical.lib`` and ``_fast.lib``
* ``attn_cluster_SS.spef``, ``_TT.spef`` and ``_FF.spef``
* ``attn_cluster_func.sdc`` and ``attn_cluster_shift.sdc``, plain
  constraints with numbers
* ``attn_tile.lef``, ``attn_tile.gds``, ``attn_tile.v``, the tile's Liberty
  and SPEF at each corner
* ``thermal_sensor.lef``, its Liberty at each corner and its behavioural model
* ``attn_cluster_virus.saif``, the power-virus activity of the final netlists
* the IR maps of both levels before and after the hot-spot fixes

How the chip places, clocks, powers and tests the cluster is in "Furlong-ATTN
integration".
