{
 "top": "angolar_isu",
 "files": [
  "rtl/isu_pkg.sv",
  "rtl/isu_clock_gate.sv",
  "rtl/isu_sram_64x256.sv",
  "rtl/isu_regfile_64x64.sv",
  "rtl/isu_intake.sv",
  "rtl/isu_select.sv",
  "rtl/isu_bank.sv",
  "rtl/isu_regfile.sv",
  "rtl/isu_operand.sv",
  "rtl/isu_port_queue.sv",
  "rtl/isu_tokens.sv",
  "rtl/isu_wb_port.sv",
  "rtl/issue_partition.sv",
  "rtl/isu_sync2.sv",
  "rtl/isu_reset.sv",
  "rtl/isu_op_slice.sv",
  "rtl/isu_op_distributor.sv",
  "rtl/isu_req_merge2.sv",
  "rtl/isu_req_relay.sv",
  "rtl/isu_req_merge3.sv",
  "rtl/isu_return_stage.sv",
  "rtl/isu_return_router.sv",
  "rtl/isu_credit_slice.sv",
  "rtl/isu_row_slice.sv",
  "rtl/isu_axi_regs.sv",
  "rtl/isu_issue_counters.sv",
  "rtl/isu_bist_sequencer.sv",
  "rtl/isu_bist_handshake.sv",
  "rtl/isu_tap.sv",
  "rtl/isu_control.sv",
  "rtl/angolar_isu.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "tck",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "angolar_isu_tb",
  "files": [
   "tb/isu_model.sv",
   "tb/isu_axi_master.sv",
   "tb/isu_l1_model.sv",
   "tb/isu_lanes_model.sv",
   "tb/isu_tap_driver.sv",
   "tb/angolar_isu_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=pop_every",
   "+test=idle",
   "+test=reset",
   "+test=tap_reset",
   "+test=axi",
   "+test=bist",
   "+test=park",
   "+test=backpressure",
   "+test=hazards",
   "+test=credits",
   "+test=tap"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/isu_model.sv",
 "macros": [
  "issue_partition",
  "fakeram7_64x256",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/angolar_isu.sdc"
  ]
 },
 "goal": {
  "figure": "bench_issue_rows_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
