# Sign-off of the cluster of the 1.2 GHz grade: release 1.3's recoded RTL synthesized and laid out anew for a core
# clock of 833.3 ps, with the grade's tile, release 1.0's outline, pins, channels and grid, and the supply sources
# of release 1.2
include = ["signoff/cluster_1200.limits.toml", "signoff/cluster_power_sources.toml"]
name = "cluster_1200"
design = "designs/cluster_1200.json"

[files]
synth = "build/cluster_1200/synth/attn_cluster.v"
def = "build/cluster_1200/final.def"
gds = "build/cluster_1200/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cluster_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_1200_shift.sdc"]

[[macro]]
name = "attn_tile"
lef = "build/tile_1200/attn_tile.lef"
gds = "build/tile_1200/final.gds"
lib = { slow = "build/tile_1200/attn_tile_slow.lib", typical = "build/tile_1200/attn_tile_typical.lib", fast = "build/tile_1200/attn_tile_fast.lib" }
report = "build/signoff/tile_1200/report.json"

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

# Goals of the grade
# Power at most release 1.2's goal of 117.7 mW times 1.2/1.125, the outline of release 1.0, and the slack that
# every release has kept in both modes. No [frozen] table, since the top is a new layout and not an ECO.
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
