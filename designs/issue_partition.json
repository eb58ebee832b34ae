{
 "top": "issue_partition",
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
  "rtl/issue_partition.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "angolar_isu_tb",
  "files": [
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
   "rtl/angolar_isu.sv",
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
  "instance": "dut.u_partition0",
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
  "fakeram7_64x256",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/issue_partition.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
