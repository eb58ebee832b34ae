// Memory-request arbiter, south end

module isu_req_merge3 #(
  parameter int unsigned WIDTH = 1050
) (
  input logic clk,
  input logic rst,
  input logic scan_en,

  // streams of the three rows
  input logic [2:0] in_valid,
  output logic [2:0] in_ready,
  input logic [2:0][WIDTH-1:0] in_payload,

  // memory request port
  output logic out_valid,
  input logic out_ready,
  output logic [WIDTH-1:0] out_payload
);

  // round robin
  logic [1:0] last;
  logic [2:0] order;
  logic [2:0] first;
  logic [2:0] grant;
  logic [WIDTH-1:0] granted;
  logic push;

  // output register and skid entry
  logic transfer;
  logic skid_valid;
  logic [WIDTH-1:0] skid_payload;
  logic out_load;
  logic out_clock;
  logic skid_load;
  logic skid_clock;

  // rotate the priority after the last row served
  always_comb begin
    case (last)
      2'd0: order = {in_valid[0], in_valid[2], in_valid[1]};
      2'd1: order = {in_valid[1], in_valid[0], in_valid[2]};
      default: order = {in_valid[2], in_valid[1], in_valid[0]};
    endcase
  end

  // grant the first row in that order
  always_comb begin
    first = '0;
    if (order[0]) begin
      first = 3'b001;
    end else if (order[1]) begin
      first = 3'b010;
    end else if (order[2]) begin
      first = 3'b100;
    end
  end

  // map the grant back to the rows
  always_comb begin
    case (last)
      2'd0: grant = {first[1], first[0], first[2]};
      2'd1: grant = {first[0], first[2], first[1]};
      default: grant = first;
    endcase
  end

  // take a request only while the skid entry is free
  assign in_ready = skid_valid ? '0 : grant;
  assign push = !skid_valid && in_valid != '0;

  // select the granted payload
  always_comb begin
    granted = '0;
    for (int i = 0; i < 3; i++) begin
      if (grant[i]) begin
        granted = granted | in_payload[i];
      end
    end
  end

  // refill the output register after a transfer
  // mem_req_ready reaches only the valid flops and the two gate enables, never
  // the payload, because it arrives late in the cycle.
  assign transfer = out_valid && out_ready;
  assign out_load = ((transfer || !out_valid) && (skid_valid || push)) || rst;
  assign skid_load = (push && out_valid && !transfer) || rst;

  isu_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clock)
  );

  isu_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge out_clock) begin
    if (skid_valid) begin
      out_payload <= skid_payload;
    end else begin
      out_payload <= granted;
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_payload <= granted;
  end

  // update the valid bits and the arbiter
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      last <= 2'd2;
    end else begin
      if (transfer || !out_valid) begin
        out_valid <= skid_valid || push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
      if (push) begin
        last <= grant[2] ? 2'd2 : {1'b0, grant[1]};
      end
    end
  end

endmodule
