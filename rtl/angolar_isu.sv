// Angolar-ISU thread-issue cluster

module angolar_isu #(
  parameter int unsigned LANES = 16
) (
  // clock, reset and scan
  input logic clk,
  input logic rst_n,
  input logic axi_phase,
  input logic scan_en,
  input logic test_mode,
  input logic [16:0] scan_in,
  output logic [16:0] scan_out,

  // test access port
  input logic tck,
  input logic tms,
  input logic tdi,
  output logic tdo,
  input logic trst_n,

  // decoded ops
  input logic op_valid,
  output logic op_ready,
  input logic [63:0] op_data,
  input logic [5:0] op_partition_mask,
  input logic [7:0] op_warp_mask,
  output logic [47:0] op_space,

  // operands and writeback, partition 0
  output logic opnd0_valid,
  input logic opnd0_ready,
  output logic [3*32*LANES-1:0] opnd0_data,
  output logic [63:0] opnd0_op,
  output logic [2:0] opnd0_warp,
  output logic opnd0_row,
  input logic wb0_valid,
  output logic wb0_ready,
  input logic [32*LANES-1:0] wb0_data,
  input logic [2:0] wb0_warp,
  input logic [4:0] wb0_reg,
  input logic wb0_row,

  // operands and writeback, partition 1
  output logic opnd1_valid,
  input logic opnd1_ready,
  output logic [3*32*LANES-1:0] opnd1_data,
  output logic [63:0] opnd1_op,
  output logic [2:0] opnd1_warp,
  output logic opnd1_row,
  input logic wb1_valid,
  output logic wb1_ready,
  input logic [32*LANES-1:0] wb1_data,
  input logic [2:0] wb1_warp,
  input logic [4:0] wb1_reg,
  input logic wb1_row,

  // operands and writeback, partition 2
  output logic opnd2_valid,
  input logic opnd2_ready,
  output logic [3*32*LANES-1:0] opnd2_data,
  output logic [63:0] opnd2_op,
  output logic [2:0] opnd2_warp,
  output logic opnd2_row,
  input logic wb2_valid,
  output logic wb2_ready,
  input logic [32*LANES-1:0] wb2_data,
  input logic [2:0] wb2_warp,
  input logic [4:0] wb2_reg,
  input logic wb2_row,

  // operands and writeback, partition 3
  output logic opnd3_valid,
  input logic opnd3_ready,
  output logic [3*32*LANES-1:0] opnd3_data,
  output logic [63:0] opnd3_op,
  output logic [2:0] opnd3_warp,
  output logic opnd3_row,
  input logic wb3_valid,
  output logic wb3_ready,
  input logic [32*LANES-1:0] wb3_data,
  input logic [2:0] wb3_warp,
  input logic [4:0] wb3_reg,
  input logic wb3_row,

  // operands and writeback, partition 4
  output logic opnd4_valid,
  input logic opnd4_ready,
  output logic [3*32*LANES-1:0] opnd4_data,
  output logic [63:0] opnd4_op,
  output logic [2:0] opnd4_warp,
  output logic opnd4_row,
  input logic wb4_valid,
  output logic wb4_ready,
  input logic [32*LANES-1:0] wb4_data,
  input logic [2:0] wb4_warp,
  input logic [4:0] wb4_reg,
  input logic wb4_row,

  // operands and writeback, partition 5
  output logic opnd5_valid,
  input logic opnd5_ready,
  output logic [3*32*LANES-1:0] opnd5_data,
  output logic [63:0] opnd5_op,
  output logic [2:0] opnd5_warp,
  output logic opnd5_row,
  input logic wb5_valid,
  output logic wb5_ready,
  input logic [32*LANES-1:0] wb5_data,
  input logic [2:0] wb5_warp,
  input logic [4:0] wb5_reg,
  input logic wb5_row,

  // memory requests
  output logic mem_req_valid,
  input logic mem_req_ready,
  output logic mem_req_write,
  output logic [32*LANES-1:0] mem_req_addr,
  output logic [32*LANES-1:0] mem_req_data,
  output logic [LANES-1:0] mem_req_mask,
  output logic [8:0] mem_req_tag,

  // load returns
  input logic mem_ret_valid,
  input logic [32*LANES-1:0] mem_ret_data,
  input logic [8:0] mem_ret_tag,
  output logic mem_ret_credit,

  // AXI4-Lite slave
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
  output logic [1:0] s_axi_rresp
);

endmodule
