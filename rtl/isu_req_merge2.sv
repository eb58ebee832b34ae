// Memory-request merge of one row

module isu_req_merge2 #(
  parameter int unsigned LANES = 16,
  parameter int unsigned ROW = 0
) (
  input logic clk,
  input logic rst,
  input logic scan_en,

  // requests from the row's two partitions
  input logic [1:0] mreq_valid,
  output logic [1:0] mreq_ready,
  input logic [1:0] mreq_write,
  input logic [1:0][32*LANES-1:0] mreq_addr,
  input logic [1:0][32*LANES-1:0] mreq_data,
  input logic [1:0][LANES-1:0] mreq_mask,
  input logic [1:0][5:0] mreq_tag,

  // merged stream south
  output logic out_valid,
  input logic out_ready,
  output logic [64*LANES+LANES+9:0] out_payload
);

  localparam int unsigned HOLD_BITS = 1 + 64 * LANES + LANES + 6;

  // input registers
  logic [1:0][HOLD_BITS-1:0] hold;
  logic [1:0] hold_clock;
  logic [1:0] hold_load;
  logic [1:0] full;
  logic [1:0] full_next;
  logic [1:0] push;
  logic [1:0] pop;

  // round robin
  logic last;
  logic select;
  logic drain;
  logic select_write;
  logic [64*LANES-1:0] select_rows;
  logic [LANES-1:0] select_mask;
  logic [5:0] select_tag;

  // take a request while the ready register is high
  assign push = mreq_valid & mreq_ready;

  for (genvar i = 0; i < 2; i++) begin : g_input
    logic [HOLD_BITS-1:0] stored;

    assign hold_load[i] = push[i] || rst;

    isu_clock_gate u_hold_gate (
      .clk(clk),
      .enable(hold_load[i]),
      .test_enable(scan_en),
      .gated_clk(hold_clock[i])
    );

    always_ff @(posedge hold_clock[i]) begin
      stored <= {mreq_write[i], mreq_addr[i], mreq_data[i], mreq_mask[i], mreq_tag[i]};
    end

    assign hold[i] = stored;
  end

  // pick the other input when both hold a request
  assign select = (full == 2'b11) ? !last : full[1];
  assign out_valid = full != '0;
  assign drain = out_valid && out_ready;
  assign pop = drain ? (select ? 2'b10 : 2'b01) : 2'b00;

  // add the partition number to the tag
  assign {select_write, select_rows, select_mask, select_tag} = hold[select];
  assign out_payload = {select_write, select_rows, select_mask, 3'(2 * ROW) + {2'b00, select}, select_tag};

  // update the input state
  assign full_next = (full & ~pop) | push;

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= '0;
      mreq_ready <= '0;
      last <= 1'b1;
    end else begin
      full <= full_next;
      mreq_ready <= ~full_next;
      if (drain) begin
        last <= select;
      end
    end
  end

endmodule
