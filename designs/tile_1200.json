{
 "top": "attn_tile",
 "files": [
  "rtl/attn_pkg.sv",
  "rtl/attn_clock_gate.sv",
  "rtl/attn_leading_zeros.sv",
  "rtl/attn_exp2_table.sv",
  "rtl/attn_exp2.sv",
  "rtl/attn_score_array.sv",
  "rtl/attn_softmax.sv",
  "rtl/attn_value_array.sv",
  "rtl/attn_rescale.sv",
  "rtl/thermal_sensor.sv",
  "rtl/attn_tile.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.8333,
   "target_ns": 0.8333
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "attn_cluster_tb",
  "files": [
   "rtl/attn_sync.sv",
   "rtl/attn_reset_sync.sv",
   "rtl/attn_normalizer.sv",
   "rtl/attn_west_edge.sv",
   "rtl/attn_north_edge.sv",
   "rtl/attn_south_edge.sv",
   "rtl/attn_east_edge.sv",
   "rtl/attn_ahb_slave.sv",
   "rtl/attn_ctrl_core.sv",
   "rtl/attn_cluster.sv",
   "tb/attn_ref_pkg.sv",
   "tb/attn_cluster_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_tile_0_0",
  "plusargs": [
   "+test=virus",
   "+test=vectors",
   "+test=folds",
   "+test=latency",
   "+test=framing",
   "+test=special",
   "+test=registers",
   "+test=core_reset",
   "+test=fabric_reset",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/attn_model.py",
 "macros": [
  "thermal_sensor"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/tile/config.mk",
  "sdc": [
   "constraints/tile.sdc"
  ]
 },
 "goal": {
  "figure": "bench_fold_cycles",
  "claimed": 64
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
