Release 1.7: NaN events by their own valid, in metal
=====================================================

The tiles of releases 1.0 to 1.6 raised ``status_nan`` for a NaN query or key word only when a word of the
other lane was at the tile in the same cycle, and not at all for a NaN value word that a fold counted as zero
for its wrong ``v_first``. Only STATUS was wrong. Release 1.7 mends both in metal on release 1.5's routed
tile, and moves the revision to 0x04 in metal on release 1.6's routed top. This record covers the development
runs at commits 0e5240c to fae11e0; the release run's figures are in the run record "Sign-off of release
1.7".

Cause
-----

In ``attn_score_array`` the event register took ``product_load & (query.nan | (|key_nan))``, and
``product_load`` is ``query_valid & key_valid``. In ``attn_tile`` the value array got ``value_valid =
v_valid[1] & ~value_drop`` and its event register took ``value_valid && (value_nan != '0)``, so a word dropped
for its framing was not seen. ``eco/nan.patch`` takes each lane's NaN with its own valid
(``(query_valid & query.nan) | (key_valid & (|key_nan))``), gives the value array the stage's valid as a new
input, ``value_present``, for its event, and sets revision 0x04.

The change in gates
-------------------

In release 1.5's tile netlist the score array's event register ``u_score_array.nan_seen`` takes the AND2
``_08479_`` of ``_04490_`` (the product load ANDed with the buffered reset ``net533``) and ``_04510_`` (the NaN
of any operand, an inverter after an AND5 tree). The tree mixes the query's NaN into the keys' terms, so the
keys' NaN alone is not on any net. Each key's inverted NaN is: the OR5 of its inverted code bits (``_03830_``,
``_03602_``, ``_04055_``, ``_04325_``, ``_03387_``, ``_03142_``, ``_02905_`` for keys 0 to 6), the query's is
the OR4 ``_02904_``, and the valid flops of stage 1 give the inverted valids ``_1307_`` (query) and ``_1311_``
(key). The value array's event register takes the AND2 ``_5882_`` of ``_1518_`` (``value_valid``) and the
NaN of any value; ``net558`` is ``v_valid[1]``.

.. list-table:: Cells and pins that the fix uses
   :header-rows: 1
   :widths: 30 70

   * - Cell
     - Use
   * - ``spare_14_inv_0``
     - key 6's NaN, from ``_02905_``
   * - ``spare_14_nand_0``, ``spare_14_nor_0``
     - NaN of key 4 or 5, then no NaN in keys 4 to 6
   * - ``spare_13_nand_0``
     - NaN of key 2 or 3
   * - ``spare_12_nand_0``, ``spare_12_nor_0``
     - NaN of key 0 or 1, then no NaN in keys 0 to 3
   * - ``spare_12_nand_1``, ``spare_12_inv_0``
     - NaN of any key, and its inverse
   * - ``spare_12_oai`` (OAI22)
     - ``nan_by_valid``: (query valid and query NaN) or (key valid and key NaN), from ``_1307_``, ``_02904_``,
       ``_1311_`` and the inverse above
   * - ``u_score_array._08479_`` A, B
     - ``_04490_`` to ``net533`` (reset alone), ``_04510_`` to ``nan_by_valid``
   * - ``u_value_array._5882_`` A
     - ``_1518_`` to ``net558``
   * - ``u_ahb_slave._192_`` B1, ``_197_`` B3, ``_198_`` B1 (top)
     - revision bits 0 and 1 to their tie-low cells, bit 2 to its tie-high cell

The change files are ``flow/metal/nan_tile_changes.txt`` (30 rows) and ``flow/metal/nan_cluster_changes.txt``
(3 rows). The inverter ``_08478_`` and the AND5 tree before it keep their places and lose their last load.
No flop is used.

Judged at global route
----------------------

``make tile-nan-global`` changed 29 nets, 9 of them new, and lifted dont_touch on the 9 spares. The new paths
with global-route parasitics, in the tile's flow at 833.3 ps:

============================================  ==================  ================
Endpoint                                      setup, slow corner  hold, fast corner
============================================  ==================  ================
``u_score_array.nan_seen`` D                  +183.3 ps           +45.2 ps
``u_value_array.nan_seen`` D                  +320.6 ps           +85.7 ps
============================================  ==================  ================

The longest new wire, ``nan_none_keys_4_to_6`` from island 14 to island 12, is 42.6 um after routing, and
``net558`` grew from 5.8 to 42.3 um to reach the value array's AND. ``make cluster-nan-global`` changed the 6
revision nets, none new; they carry constants and no timed path.

Routed
------

``make tile-nan-views`` and ``make cluster-nan-views`` routed the changed nets with 0 router violations. The
tile keeps its 53,181 instances; its wire went from 108,605 to 108,804 um. The top's wire stayed at 161,669 um.
The tile's abstract is byte for byte release 1.5's, so the top reads the same LEF. The flow's own final
report of the tile gave setup +26.2 ps at the slow corner against release 1.5's +26.3 ps, and the same hold.

Development sign-off
--------------------

``tile_nan_1200`` with ``--only rtl,equiv,frozen,goals`` proved the fixed netlist equal to the patched RTL
(``rtl`` 6 of 6, 206 of 10,564 compare points on random cycles as in every tile run) and to its own synthesis,
and ``frozen`` kept the base layers, pins and outline. The full runs of ``tile_nan_1200`` and
``tile_nan_1125`` then passed every check but ``record`` (no row yet in ``runs/signoff.csv``). At 888.8 ps:

=========================  ===================  ===================
Figure                     release 1.5's tile   release 1.7's tile
=========================  ===================  ===================
setup at SS                +41.4 ps             +41.7 ps
hold at FF                 +7.6 ps              +7.0 ps
power at the virus         12.30 mW             12.30 mW
IR drop, VDD               0.377%               0.378%
nets routed again          0                    29
=========================  ===================  ===================

Found on the way
----------------

* The first full tile run failed ``design`` on 13 bench runs, where sign-off allows twelve. The NaN cases
  now follow the special values in the ``special`` run.
* A value array that raised the event from its held data alone, without the valid, passed the first six
  cases, since none left a NaN as a lane's last word. The bench now clears STATUS again with the lanes idle
  and expects 0, and a seventh case leaves a lone NaN value word at the pins; that mutant then fails.
* A dry ``make -n`` of the release target ran the recursive steps and removed the tile's views and a
  running sign-off's folder; they were made again before the release run, which started from an empty
  build folder.
