# Sign-off of release 1.7's tile at 833.3 ps: release 1.5's routed tile with each NaN event raised by its own
# word's valid, made in metal on spare gates of islands 12 to 14. tile_nan_1125 judges the same layout at
# 888.8 ps.
include = ["signoff/tile_1200.limits.toml", "signoff/tile_power_sources.toml"]
name = "tile_nan_1200"
design = "designs/tile_nan_1200.json"

# The patched copy's synthesis with release 1.5's settings stands as the synthesized file, since after a change
# of function the fixed netlist is compared with a fresh synthesis of the RTL.
[files]
synth = "build/tile_nan/synth/attn_tile.v"
def = "build/tile_nan/final.def"
gds = "build/tile_nan/final.gds"

# The bench with one more run, written by make ties-bench-nan
[[extra_bench]]
top = "attn_cluster_ties_tb"
files = [
  "build/nan/src/rtl/attn_sync.sv", "build/nan/src/rtl/attn_reset_sync.sv",
  "build/nan/src/rtl/attn_normalizer.sv", "build/nan/src/rtl/attn_west_edge.sv",
  "build/nan/src/rtl/attn_north_edge.sv", "build/nan/src/rtl/attn_south_edge.sv",
  "build/nan/src/rtl/attn_east_edge.sv", "build/nan/src/rtl/attn_revision.sv",
  "build/nan/src/rtl/attn_ahb_slave.sv", "build/nan/src/rtl/attn_ctrl_core.sv",
  "build/nan/src/rtl/attn_cluster.sv", "build/nan/src/tb/attn_ref_pkg.sv",
  "build/bench/nan/attn_cluster_ties_tb.sv"
]
plusargs = ["+test=max_ties"]

[[mode]]
name = "func"
sdc = ["constraints/tile_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_1200_shift.sdc"]

[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["tb/thermal_sensor_model.sv"]

# The sensor's views carry no power, so its planned supply current is given here.
[power]
macro_mw.thermal_sensor = 0.07

[[timing.analog_port]]
name = ["sensor_p", "sensor_n"]
reason = "the thermal sensor's analog outputs run straight to the ports and carry no timing"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# Port budgets, as constraints/tile.sdc derives them from the cluster floorplan, with the lanes' hold budget
# of constraints/tile_power.sdc
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "west_*"
input_ns = [0.012, 0.19]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "north_*"
input_ns = [0.012, 0.19]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "east_*"
modes = ["func"]
output_ns = [-0.019, 0.6733]
load_ff = 3

[[timing.port]]
name = "south_*"
modes = ["func"]
output_ns = [-0.019, 0.6733]
load_ff = 3

[[timing.port]]
name = "east_*"
modes = ["shift"]
output_ns = [-0.019, 9.84]
load_ff = 3

[[timing.port]]
name = "south_*"
modes = ["shift"]
output_ns = [-0.019, 9.84]
load_ff = 3

[[timing.port]]
name = "status_*"
output_ns = [0.0, 0.5]
load_ff = 3

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.5]
load_ff = 3

# The scan inputs' hold budget of constraints/tile_power.sdc, which flat timing of the cluster sets
[[timing.port]]
name = "scan_in*"
input_ns = [-0.025, 0.35]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"

# A metal-only fix of release 1.5's tile
[frozen]
start = "build/tile_spare/final.def"
keep = ["base_layers", "pins", "outline"]
reason = """The fix rewires nine spare gates of islands 12, 13 and 14 into the score array, so that a NaN query or key raises nan_seen by its own lane's valid (u_score_array._08479_ A and B move to the buffered reset and the new term), and moves the valid input of the value array's NaN term (u_value_array._5882_ A) to the stage's valid, so that a value word dropped for its framing still raises the event. Only the wires of the changed nets are routed again, so the cells, their places and the fill of release 1.5 must stay."""

# Goals at 833.3 ps
# The 1.2 GHz grade's power goal, release 1.0's outline, and the slack that every release has kept in both modes
[[goal]]
figure = "power_mw"
max = 13.38

[[goal]]
figure = "die_area_um2"
min = 6561.0
max = 6561.0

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

# The fix without its score-array gates, which leaves only the value array's pin moved, must fail the comparison
# of the patched RTL with the fixed netlist.
[[fault]]
patch = "tests/faults/nan_score_gates_dropped.patch"
build = "make tile-nan-fault-def"
fails = "rtl"
needs = ["build/tile_spare/results/asap7/tile/base/6_1_fill.odb", "build/tile_spare/results/asap7/tile/base/6_1_fill.sdc"]
