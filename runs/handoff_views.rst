Hand-off views of release 1.0
=============================

``make views`` gathers the hand-off folder from the build of a ``make signoff`` run and reads every view back
in fresh sessions of the layout tool (doc/integration.rst, sections Hand-off views and Read-back). It ran
first in the working checkout on the build of the release run of commit 3b364e5.

First run: the cluster's parasitics
-----------------------------------

::

    CHECK readback_spef_cluster FAIL 3 faults, such as attn_cluster_SS.spef leaves 174 drivers without
    parasitics and 0 in part (at most 29 and 0)

The read-back allowed 10 drivers without parasitics plus one for each thousand cells, on the view that only
tie cells and unread outputs have none. The 174 drivers were listed with ``report_parasitic_annotation
-report_unannotated`` and are all of that kind: 148 tie cells that the flow's tie repair made, one for each
scan-out buffer of the synthesized netlist (their names follow those buffers), which drive nothing in the
final netlist, where the chains' ends drive the scan-out pins; 25 carry outputs of
the normalizers' full adders that nothing reads; and the input ``ahb_htrans[0]``, which nothing reads. The count
was the wrong test, so the read-back now takes each listed driver and accepts it only if it is a tie cell or
if nothing reads its net (commit 5a3692a). On a copy of the cluster's SPEF with ten nets cut out, it fails::

    READBACK parasitics bad_SS.spef: 184 drivers without, 0 in part, 10 of them neither constant nor unread
    CHECK readback_spef_cluster FAIL 1 faults, such as bad_SS.spef leaves 10 read drivers without
    parasitics, such as gen_east\[1\].u_east_edge.gen_stage\[11\].s_count_stage\[0\]$_DFFE_PP_/QN, ...

The 148 unconnected tie cells stay in the cluster's layout. They drive nothing and change no function, but
they cost a little area and leakage, and they are listed here as a weakness of the scan insertion.

Release run
-----------

``make signoff SIGNOFF_RECORD=--record`` and then ``make views``, from a clean clone of commit 4cf51e6 (release
1.0) on a build folder that started empty. Both exited with 0, and the manifest names that commit and no
problem::

    CHECK write_sdc_func PASS attn_cluster_func.sdc written from cluster_func.sdc; 3 allowed warnings
    CHECK write_sdc_shift PASS attn_cluster_shift.sdc written from cluster_shift.sdc; 3 allowed warnings
    CHECK handoff_sdc PASS 2 files name no path
    CHECK handoff_activity PASS bench passed on the gates, 4025 ns from 95 ns
    CHECK readback_attn_cluster PASS 1736 signal pins on M6, M4, M5, obstructions on 15 layers, 3 Liberty views
    CHECK readback_attn_tile PASS 461 signal pins on M4, M5, obstructions on 12 layers, 3 Liberty views
    CHECK readback_thermal_sensor PASS 2 signal pins on M4, obstructions on 5 layers, 3 Liberty views
    CHECK readback_sdc_func PASS attn_cluster_func.sdc applied to attn_cluster, report_checks ran
    CHECK readback_sdc_shift PASS attn_cluster_shift.sdc applied to attn_cluster, report_checks ran
    CHECK readback_spef_cluster PASS 3 SPEF files annotate attn_cluster
    CHECK readback_spef_tile PASS 3 SPEF files annotate attn_tile
    CHECK handoff_gds PASS 8 attn_tile instances, each the layout of attn_tile.gds
    CHECK handoff_saif PASS every net of the top and of 8 tiles recorded, and none else
    MANIFEST 30 files listed, 0 problems

The read-back of the cluster's constraints without parasitics reports a hold slack of -68.1 ps at SS; with the
SPEF the same session gives +25.1 ps, and sign-off's hold at SS is +25.1 ps as well. Not checked by the
read-back: the IR maps, which are copied as they are, DRC and LVS of the GDS files, and the Liberty views'
timing against a timing run of the netlists; sign-off covers the last two.
