// Memory-request relay station

module isu_req_relay #(
  parameter int unsigned WIDTH = 1050
) (
  input logic clk,
  input logic rst,
  input logic scan_en,

  // from the row merge
  input logic in_valid,
  output logic in_ready,
  input logic [WIDTH-1:0] in_payload,

  // to the south arbiter
  output logic out_valid,
  input logic out_ready,
  output logic [WIDTH-1:0] out_payload
);

  // entries
  logic [1:0][WIDTH-1:0] entry;
  logic [1:0] entry_clock;
  logic [1:0] entry_load;
  logic write_pointer;
  logic read_pointer;
  logic [1:0] count;
  logic [1:0] count_next;
  logic push;
  logic pop;

  // accept while the full register is clear
  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [WIDTH-1:0] stored;

    assign entry_load[e] = (push && write_pointer == 1'(e)) || rst;

    isu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clock[e])
    );

    always_ff @(posedge entry_clock[e]) begin
      stored <= in_payload;
    end

    assign entry[e] = stored;
  end

  // present the oldest entry
  assign out_valid = count != '0;
  assign out_payload = entry[read_pointer];

  // count the entries
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end
    if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  // update pointers and the ready register
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count_next;
      in_ready <= count_next != 2'd2;
    end
  end

endmodule
