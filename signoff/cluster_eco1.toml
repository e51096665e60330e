# Sign-off of release 1.1 of the cluster top: the marked-row counters, laid in by an ECO on the routed top of
# release 1.0, with the same limits, modes, corners, port budgets and supply sources as the cluster
include = ["signoff/cluster.limits.toml", "signoff/cluster_power_sources.toml"]
name = "cluster_eco1"
design = "designs/cluster_eco1.json"

[files]
synth = "build/eco1/synth/attn_cluster.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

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

# Release 1.0 as it was routed and signed off
# Added cells are not start cells, so only the added flops need an entry, as new sinks of the tree. Cells
# that the ECO removed need one each.
[frozen]
start = "build/cluster/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = """The flops that release 1.1 adds (the east edges' 75-flop histories and event flops, the control core's event flops and the two 32-bit counters) hang on existing leaves of the core clock. The netlist update removed the 94 gates of the control core's read multiplexer and the slave's address decode that the new logic replaces, and the 148 tie cells that scan stitching left without a load are removed with it."""
except = [
  # added flops
  "*m_history*", "*u_east_edge.row_marked*", "u_ctrl_core.marked_event*", "u_ctrl_core.rows_marked*",
  # gates that the netlist update replaced
  "u_ahb_slave._197_", "u_ahb_slave._249_", "u_ctrl_core._0625_", "u_ctrl_core._0626_",
  "u_ctrl_core._0628_", "u_ctrl_core._0629_", "u_ctrl_core._0632_", "u_ctrl_core._0633_",
  "u_ctrl_core._0634_", "u_ctrl_core._0635_", "u_ctrl_core._0636_", "u_ctrl_core._0637_",
  "u_ctrl_core._0638_", "u_ctrl_core._0639_", "u_ctrl_core._0640_", "u_ctrl_core._0641_",
  "u_ctrl_core._0642_", "u_ctrl_core._0643_", "u_ctrl_core._0644_", "u_ctrl_core._0645_",
  "u_ctrl_core._0646_", "u_ctrl_core._0647_", "u_ctrl_core._0648_", "u_ctrl_core._0649_",
  "u_ctrl_core._0650_", "u_ctrl_core._0651_", "u_ctrl_core._0652_", "u_ctrl_core._0653_",
  "u_ctrl_core._0654_", "u_ctrl_core._0655_", "u_ctrl_core._0656_", "u_ctrl_core._0657_",
  "u_ctrl_core._0659_", "u_ctrl_core._0660_", "u_ctrl_core._0662_", "u_ctrl_core._0663_",
  "u_ctrl_core._0665_", "u_ctrl_core._0666_", "u_ctrl_core._0667_", "u_ctrl_core._0668_",
  "u_ctrl_core._0669_", "u_ctrl_core._0670_", "u_ctrl_core._0671_", "u_ctrl_core._0672_",
  "u_ctrl_core._0673_", "u_ctrl_core._0674_", "u_ctrl_core._0675_", "u_ctrl_core._0676_",
  "u_ctrl_core._0677_", "u_ctrl_core._0678_", "u_ctrl_core._0679_", "u_ctrl_core._0680_",
  "u_ctrl_core._0681_", "u_ctrl_core._0683_", "u_ctrl_core._0684_", "u_ctrl_core._0685_",
  "u_ctrl_core._0686_", "u_ctrl_core._0687_", "u_ctrl_core._0688_", "u_ctrl_core._0689_",
  "u_ctrl_core._0690_", "u_ctrl_core._0691_", "u_ctrl_core._0692_", "u_ctrl_core._0693_",
  "u_ctrl_core._0694_", "u_ctrl_core._0695_", "u_ctrl_core._0696_", "u_ctrl_core._0697_",
  "u_ctrl_core._0698_", "u_ctrl_core._0699_", "u_ctrl_core._0700_", "u_ctrl_core._0701_",
  "u_ctrl_core._0702_", "u_ctrl_core._0703_", "u_ctrl_core._0704_", "u_ctrl_core._0705_",
  "u_ctrl_core._0706_", "u_ctrl_core._0707_", "u_ctrl_core._0708_", "u_ctrl_core._0709_",
  "u_ctrl_core._0710_", "u_ctrl_core._0711_", "u_ctrl_core._0712_", "u_ctrl_core._0713_",
  "u_ctrl_core._0714_", "u_ctrl_core._0715_", "u_ctrl_core._0716_", "u_ctrl_core._0717_",
  "u_ctrl_core._0718_", "u_ctrl_core._0719_", "u_ctrl_core._0720_", "u_ctrl_core._0721_",
  "u_ctrl_core._0722_", "u_ctrl_core._0723_",
  # tie cells without a load
  "_5454__1", "_5455__2", "_5456__3", "_5457__4", "_5458__5", "_5459__6", "_5460__7", "_5461__8",
  "_5462__9", "_5463__10", "_5464__11", "_5465__12", "_5466__13", "_5467__14", "_5468__15", "_5469__16",
  "_5470__17", "_5471__18", "_5472__19", "_5473__20", "_5474__21", "_5475__22", "_5476__23", "_5477__24",
  "_5478__25", "_5479__26", "_5480__27", "_5481__28", "_5482__29", "_5483__30", "_5484__31", "_5485__32",
  "_5486__33", "_5487__34", "_5488__35", "_5489__36", "_5490__37", "_5491__38", "_5492__39", "_5493__40",
  "_5494__41", "_5495__42", "_5496__43", "_5497__44", "_5498__45", "_5499__46", "_5500__47", "_5501__48",
  "_5502__49", "_5503__50", "_5504__51", "_5505__52", "_5506__53", "_5507__54", "_5508__55", "_5509__56",
  "_5510__57", "_5511__58", "_5512__59", "_5513__60", "_5514__61", "_5515__62", "_5516__63", "_5517__64",
  "_5518__65", "_5519__66", "_5520__67", "_5521__68", "_5522__69", "_5523__70", "_5524__71", "_5525__72",
  "_5526__73", "_5527__74", "_5528__75", "_5529__76", "_5530__77", "_5531__78", "_5532__79", "_5533__80",
  "_5534__81", "_5535__82", "_5536__83", "_5537__84", "_5538__85", "_5539__86", "_5540__87", "_5541__88",
  "_5542__89", "_5543__90", "_5544__91", "_5545__92", "_5546__93", "_5547__94", "_5548__95", "_5549__96",
  "_5550__97", "_5551__98", "_5552__99", "_5553__100", "_5554__101", "_5555__102", "_5556__103", "_5557__104",
  "_5558__105", "_5559__106", "_5560__107", "_5561__108", "_5562__109", "_5563__110", "_5564__111", "_5565__112",
  "_5566__113", "_5567__114", "_5568__115", "_5569__116", "_5570__117", "_5571__118", "_5572__119", "_5573__120",
  "_5574__121", "_5575__122", "_5576__123", "_5577__124", "_5578__125", "_5579__126", "_5580__127", "_5581__128",
  "_5582__129", "_5583__130", "_5584__131", "_5585__132", "_5586__133", "_5587__134", "_5588__135", "_5589__136",
  "_5590__137", "_5591__138", "_5592__139", "_5593__140", "_5594__141", "_5595__142", "_5596__143", "_5597__144",
  "_5598__145", "_5599__146", "_5600__147", "_5601__148",
]

# Goals of the ECO
# The netlist update takes 755 cells from the synthesized 1.1 netlist and removes 94 (run records: the
# ECO of release 1.1). Added cells, with the buffers of hold and slew repair, stay within 1.5 times that.
[[goal]]
figure = "cells_added"
max = 1132

[[goal]]
figure = "cells_moved"
max = 0

# the outline of release 1.0, 381.096 by 182.04 um
[[goal]]
figure = "die_area_um2"
min = 69374.7
max = 69374.8

# The bench of release 1.1 must fail on the RTL of release 1.0, which has neither the counters nor the new
# revision.
[[fault]]
patch = "tests/faults/eco1_bench_on_rtl_1_0.patch"
fails = "bench"
