# Sign-off of release 1.5's tile at 888.8 ps: the layout that tile_spare_1200 judges at 833.3 ps, with the
# limits, modes, port budgets and supply sources of release 1.2
include = ["signoff/tile.limits.toml", "signoff/tile_power_sources.toml"]
name = "tile_spare_1125"
design = "designs/tile_spare_1125.json"

[files]
synth = "build/tile_spare/synth/attn_tile.v"
def = "build/tile_spare/final.def"
gds = "build/tile_spare/final.gds"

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
