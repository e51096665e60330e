# Sign-off of the cluster top, with the eight tiles as hardened blocks
include = ["signoff/cluster.limits.toml", "signoff/cluster_power_sources.toml"]
design = "designs/cluster.json"

[files]
synth = "build/cluster/synth/attn_cluster.v"
def = "build/cluster/final.def"
gds = "build/cluster/final.gds"

# The bench with one more run, written by make ties-bench
[[extra_bench]]
top = "attn_cluster_ties_tb"
files = ["tb/attn_ref_pkg.sv", "build/bench/attn_cluster_ties_tb.sv"]
plusargs = ["+test=max_ties"]

[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

[[macro]]
name = "attn_tile"
lef = "build/tile/attn_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/attn_tile_slow.lib", typical = "build/tile/attn_tile_typical.lib", fast = "build/tile/attn_tile_fast.lib" }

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

# The second bench's run, in the simulator on the RTL, must catch a zero test of the m word's order key that
# reads a fraction bit
[[fault]]
patch = "tests/faults/order_key_fraction_bit.patch"
command = "make ties-run"
says = "CHECK bench_max_ties FAIL"
