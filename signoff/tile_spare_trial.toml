# Sign-off of a metal-only fix trial on release 1.5's routed tile at 888.8 ps: a spare NAND of island 10
# rewired into the island's first flop, judged against the base's layout with the settings of tile_spare_1125
include = ["signoff/tile.limits.toml", "signoff/tile_power_sources.toml"]
name = "tile_spare_trial"
design = "designs/tile_spare_1125.json"

[files]
synth = "build/tile_spare/synth/attn_tile.v"
def = "build/spare_trial/tile/final.def"
gds = "build/spare_trial/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile_power_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_power_shift.sdc"]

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
output_ns = [-0.019, 0.7288]
load_ff = 3

[[timing.port]]
name = "south_*"
modes = ["func"]
output_ns = [-0.019, 0.7288]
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

# Goals at 888.8 ps
# Release 1.2's power goal, release 1.0's outline, and the slack that every release has kept in both modes
[[goal]]
figure = "power_mw"
max = 12.54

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

# The base as it was routed
# A metal-only fix keeps every cell, fill included, in its place, so nothing is excepted.
[frozen]
start = "build/tile_spare/final.def"
keep = ["base_layers", "pins", "outline"]
reason = """The trial rewires spare_10_nand_0 between the inverted outputs of u_softmax.block_fixed[24] and [25] and moves the D pin of spare_10_flop_0 from the tie net spare_10_low to the gate's output. Only the wires of the changed nets are routed again, so the cells, their places and the fill of the base must stay."""

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
