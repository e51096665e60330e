# Sign-off of the tile, hardened once and placed eight times
include = ["signoff/tile.limits.toml", "signoff/tile_power_sources.toml"]
design = "designs/tile.json"

[files]
synth = "build/tile/synth/attn_tile.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"

# The bench with one more run, written by make ties-bench
[[extra_bench]]
top = "attn_cluster_ties_tb"
files = [
  "rtl/attn_sync.sv", "rtl/attn_reset_sync.sv", "rtl/attn_normalizer.sv", "rtl/attn_west_edge.sv",
  "rtl/attn_north_edge.sv", "rtl/attn_south_edge.sv", "rtl/attn_east_edge.sv", "rtl/attn_ahb_slave.sv",
  "rtl/attn_ctrl_core.sv", "rtl/attn_cluster.sv", "tb/attn_ref_pkg.sv",
  "build/bench/attn_cluster_ties_tb.sv"
]
plusargs = ["+test=max_ties"]

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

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

# Port budgets, as constraints/tile.sdc derives them from the cluster floorplan
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "west_*"
input_ns = [-0.04, 0.19]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "north_*"
input_ns = [-0.04, 0.19]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "east_*"
modes = ["func"]
output_ns = [0.0, 0.7288]
load_ff = 3

[[timing.port]]
name = "south_*"
modes = ["func"]
output_ns = [0.0, 0.7288]
load_ff = 3

[[timing.port]]
name = "east_*"
modes = ["shift"]
output_ns = [0.0, 9.84]
load_ff = 3

[[timing.port]]
name = "south_*"
modes = ["shift"]
output_ns = [0.0, 9.84]
load_ff = 3

[[timing.port]]
name = "status_*"
output_ns = [0.0, 0.5]
load_ff = 3

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.5]
load_ff = 3

[[timing.port]]
name = "*"
input_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
