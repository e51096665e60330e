{
 "top": "attn_cluster",
 "files": [
  "build/nan/src/rtl/attn_pkg.sv",
  "build/nan/src/rtl/attn_clock_gate.sv",
  "build/nan/src/rtl/attn_leading_zeros.sv",
  "build/nan/src/rtl/attn_exp2_table.sv",
  "build/nan/src/rtl/attn_exp2.sv",
  "build/nan/src/rtl/attn_score_array.sv",
  "build/nan/src/rtl/attn_softmax.sv",
  "build/nan/src/rtl/attn_value_array.sv",
  "build/nan/src/rtl/attn_rescale.sv",
  "build/nan/src/rtl/thermal_sensor.sv",
  "build/nan/src/rtl/attn_tile.sv",
  "build/nan/src/rtl/attn_sync.sv",
  "build/nan/src/rtl/attn_reset_sync.sv",
  "build/nan/src/rtl/attn_normalizer.sv",
  "build/nan/src/rtl/attn_west_edge.sv",
  "build/nan/src/rtl/attn_north_edge.sv",
  "build/nan/src/rtl/attn_south_edge.sv",
  "build/nan/src/rtl/attn_east_edge.sv",
  "build/nan/src/rtl/attn_revision.sv",
  "build/nan/src/rtl/attn_ahb_slave.sv",
  "build/nan/src/rtl/attn_ctrl_core.sv",
  "build/nan/src/rtl/attn_cluster.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.8888,
   "target_ns": 0.8888
  },
  {
   "port": "hclk",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "attn_cluster_tb",
  "files": [
   "build/nan/src/tb/attn_ref_pkg.sv",
   "build/nan/src/tb/attn_cluster_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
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
   "+test=readonly",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/attn_model.py",
 "macros": [
  "attn_tile",
  "thermal_sensor"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/cluster/config.mk",
  "sdc": [
   "constraints/cluster.sdc"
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
