{
 "top": "ecr_router",
 "files": [
  "rtl/ecr_router.sv",
  "rtl/ecr_ingress.sv",
  "rtl/ecr_top_ctrl.sv",
  "rtl/ecr_merge.sv",
  "rtl/ecr_renorm.sv",
  "rtl/ecr_combine_store.sv",
  "rtl/ecr_gather_store.sv",
  "rtl/ecr_stream_master.sv",
  "rtl/ecr_control_ring.sv",
  "rtl/ecr_config_crossing.sv",
  "rtl/ecr_shift_divider.sv",
  "rtl/ecr_top_bist.sv",
  "rtl/ecr_sync.sv",
  "rtl/ecr_reset_sync.sv",
  "rtl/ecr_sram_256x64.sv",
  "rtl/ecr_sram_256x32.sv",
  "rtl/ecr_sram_64x256.sv",
  "rtl/ecr_partition.sv",
  "rtl/ecr_partition_ctrl.sv",
  "rtl/ecr_score_bank.sv",
  "rtl/ecr_bank_bist.sv",
  "rtl/ecr_topk_unit.sv",
  "rtl/ecr_threshold_mark.sv",
  "rtl/ecr_best_four.sv",
  "rtl/ecr_gather_staging.sv",
  "rtl/ecr_bus_stage.sv",
  "rtl/ecr_clock_gate.sv",
  "rtl/ecr_clock_mux.sv",
  "rtl/ecr_sram_256x128.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.7407,
   "target_ns": 0.7407
  },
  {
   "port": "ring_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  },
  {
   "port": "test_clk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "test_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ecr_router_tb",
  "files": [
   "model/ecr_model_pkg.sv",
   "tb/ecr_router_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=special",
   "+test=stall",
   "+test=backpressure",
   "+test=reset_core",
   "+test=reset_ring",
   "+test=reset_all",
   "+test=ring_bist",
   "+test=bist_fail +sram_fault=u_part2",
   "+test=shift"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/ecr_model_pkg.sv",
 "macros": [
  "ecr_partition",
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_256x32",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/ecr_router/config.mk",
  "sdc": [
   "constraints/ecr_router/func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
