// Registers, memory BIST and test access port

module isu_control (
  input logic clk,
  input logic clk_axi,
  input logic rst,

  // AXI4-Lite slave on clk_axi
  input logic s_axi_awvalid,
  output logic s_axi_awready,
  input logic [11:0] s_axi_awaddr,
  input logic s_axi_wvalid,
  output logic s_axi_wready,
  input logic [31:0] s_axi_wdata,
  input logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input logic s_axi_arvalid,
  output logic s_axi_arready,
  input logic [11:0] s_axi_araddr,
  output logic s_axi_rvalid,
  input logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  // test access port
  input logic tck,
  input logic trst_n,
  input logic tms,
  input logic tdi,
  output logic tdo,

  // partition configuration and status, eight bits a partition
  output logic [47:0] cfg_kind,
  output logic [47:0] cfg_park,
  input logic [5:0] stat_issue,
  input logic [47:0] stat_busy,
  input logic [5:0] stat_queued,

  // BIST command bus and results
  output logic bist_running,
  output logic bist_active,
  output logic [1:0] bist_cmd,
  output logic [5:0] bist_addr,
  output logic bist_data,
  input logic [149:0] bist_fail
);

endmodule
