# Sign-off of release 1.7's top at 833.3 ps: release 1.6's routed top with release 1.7's tile and ID 0x46410704,
# the revision moved in metal. cluster_nan_1125 judges the same layout at 888.8 ps.
include = ["signoff/cluster_1200.limits.toml", "signoff/cluster_power_sources.toml"]
name = "cluster_nan_1200"
design = "designs/cluster_nan_1200.json"

# The patched copy's synthesis with release 1.5's settings stands as the synthesized file, since after a change
# of function the fixed netlist is compared with a fresh synthesis of the RTL.
[files]
synth = "build/cluster_nan/synth/attn_cluster.v"
def = "build/cluster_nan/final.def"
gds = "build/cluster_nan/final.gds"

# The bench with one more run, written by make ties-bench-nan
[[extra_bench]]
top = "attn_cluster_ties_tb"
files = ["build/nan/src/tb/attn_ref_pkg.sv", "build/bench/nan/attn_cluster_ties_tb.sv"]
plusargs = ["+test=max_ties"]

[[mode]]
name = "func"
sdc = ["constraints/cluster_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_1200_shift.sdc"]

[[macro]]
name = "attn_tile"
lef = "build/tile_nan/attn_tile.lef"
gds = "build/tile_nan/final.gds"
lib = { slow = "build/tile_nan/attn_tile_slow.lib", typical = "build/tile_nan/attn_tile_typical.lib", fast = "build/tile_nan/attn_tile_fast.lib" }
report = "build/signoff/tile_nan_1200/report.json"

[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["tb/thermal_sensor_model.sv"]

[[timing.analog_port]]
name = ["sensor_p", "sensor_n"]
reason = "the tiles' thermal sensor outputs are analog and run straight to the ports"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and released through two-flop synchronizers"

# Test and control pins, which the locked limits leave to the implementation
[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.3]
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
output_ns = [0.0, 0.3]
load_ff = 10

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "u_ahb_slave.request", "u_ctrl_core.acknowledge"]
reason = "the four-phase handshake: request, acknowledge and each side's reset are each taken through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_fabric_reset_sync.stage_last"]
reason = "the fabric's synchronized reset, which the core side uses to drop its acknowledge and to hold back its accept of a request, through the same two-flop synchronizer as the request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_wdata", "u_ahb_slave.request_write", "u_ahb_slave.request_index"]
reason = "holding registers that stay still while the request is high; the core reads them only after its synchronizer has seen the request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_core.acknowledge_rdata"]
reason = "read data held while the acknowledge is high; the fabric reads it only after its synchronizer has seen the acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile_*_*.scan_in"]
modes = ["func"]
reason = "scan inputs only feed the scan flops' test inputs, which scan_en = 0 leaves unselected in functional mode"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer needs a response exactly when htrans[1] is set (NONSEQ or SEQ); IDLE and BUSY need none"

# A metal-only fix of release 1.6's top
[frozen]
start = "build/cluster_metal/final.def"
keep = ["base_layers", "pins", "outline"]
reason = """The fix moves the loads of revision bits 0 and 1 (u_ahb_slave._192_ B1, u_ahb_slave._197_ B3) to their tie-low cells and that of bit 2 (u_ahb_slave._198_ B1) to its tie-high cell, so that ID reads 0x46410704, and the tiles are release 1.7's tile. Only the wires of the changed nets are routed again, so the cells, their places and the fill of release 1.6 must stay."""

# Goals at 833.3 ps
# Release 1.5's goals at this clock: the 1.2 GHz grade's power goal, the outline of release 1.0, and the slack
# that every release has kept in both modes
[[goal]]
figure = "power_mw"
max = 125.6

# the outline of release 1.0, 381.096 by 182.04 um
[[goal]]
figure = "die_area_um2"
min = 69374.7
max = 69374.8

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.020

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The fix with revision bit 2 left on its tie-low cell, which gives revision 0x00, must fail the comparison of the
# patched RTL with the fixed netlist.
[[fault]]
patch = "tests/faults/nan_revision_bit_2_kept.patch"
build = "make cluster-nan-fault-def"
fails = "rtl"
needs = ["build/cluster_metal/results/asap7/cluster/base/6_1_fill.odb", "build/cluster_metal/results/asap7/cluster/base/6_1_fill.sdc", "build/tile_nan/attn_tile.lef", "build/tile_nan/attn_tile_slow.lib", "build/tile_nan/attn_tile_fast.lib"]
