// Op intake and warp op buffers

module isu_intake (
  input logic clk,
  input logic rst,
  input logic test_enable,

  // ops from the spine, straight from the partition's pins
  input logic op_valid,
  input logic [63:0] op_data,
  input logic [7:0] op_warp_mask,
  output logic op_credit,
  output logic [7:0] op_free,

  // head op of each warp, to the issue select
  output logic [7:0] head_valid,
  output logic [7:0][63:0] head_op,
  input logic [7:0] consume,
  output logic [7:0] warp_buffered,

  // memory BIST
  input logic bist_active,
  input logic [1:0] bist_cmd,
  input logic [5:0] bist_addr,
  input logic bist_data,
  output logic bist_fail
);

  import isu_pkg::*;

  localparam int unsigned ENTRIES = 4;

  // find the lowest set bit
  function automatic logic [2:0] lowest_warp(input logic [WARPS-1:0] bits);
    lowest_warp = '0;
    for (int w = WARPS - 1; w >= 0; w--) begin
      if (bits[w]) begin
        lowest_warp = 3'(w);
      end
    end
  endfunction

  // arrival register
  logic arrival_valid;
  logic arrival_clock;
  logic [63:0] arrival_data;
  logic [7:0] arrival_mask;

  // intake entries
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0][63:0] entry_data;
  logic [ENTRIES-1:0][7:0] entry_mask;
  logic [1:0] intake_tail;
  logic [1:0] intake_head;
  logic [7:0] entry_copied;

  // buffer writes
  logic [7:0] remaining;
  logic [7:0] copy_mask;
  logic write_busy;
  logic write_enable;
  logic [2:0] write_warp;
  logic entry_done;

  // warp buffer pointers with wrap bit
  logic [WARPS-1:0][3:0] write_pointer;
  logic [WARPS-1:0][3:0] read_pointer;

  // buffer reads
  logic [2:0] read_last;
  logic [7:0] read_eligible;
  logic [7:0] read_after_last;
  logic read_enable;
  logic [2:0] read_warp;
  logic [63:0] fill_data;

  // warp registers
  logic [7:0] next_valid;
  logic [7:0] fill;
  logic [7:0] take;
  logic [7:0] head_load;
  logic [7:0] next_load;

  // ops still in the intake
  logic [7:0] intake_pending;

  // capture the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= op_valid;
    end
  end

  isu_clock_gate u_arrival_gate (
    .clk(clk),
    .enable(op_valid || rst),
    .test_enable(test_enable),
    .gated_clk(arrival_clock)
  );

  always_ff @(posedge arrival_clock) begin
    arrival_data <= op_data;
    arrival_mask <= op_warp_mask;
  end

  // store arrivals
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clock;
    logic [63:0] data;
    logic [7:0] mask;

    isu_clock_gate u_entry_gate (
      .clk(clk),
      .enable((arrival_valid && intake_tail == 2'(i)) || rst),
      .test_enable(test_enable),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= arrival_data;
      mask <= arrival_mask;
    end

    assign entry_data[i] = data;
    assign entry_mask[i] = mask;
  end

  // Hold the intake queue while BIST owns the op buffer. Reads stop with it,
  // because BIST starts only when every warp buffer is empty.
  assign write_busy = entry_valid[intake_head] && !bist_active;

  // pick the warp to write
  assign remaining = entry_mask[intake_head] & ~entry_copied;
  assign write_warp = lowest_warp(remaining);
  assign write_enable = write_busy && remaining != '0;
  assign copy_mask = write_enable ? 8'(1) << write_warp : '0;
  assign entry_done = write_busy && (remaining & ~copy_mask) == '0;

  // advance the intake entries
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      intake_tail <= '0;
      intake_head <= '0;
      entry_copied <= '0;
      op_credit <= 1'b0;
    end else begin
      if (arrival_valid) begin
        entry_valid[intake_tail] <= 1'b1;
        intake_tail <= intake_tail + 2'd1;
      end

      if (entry_done) begin
        entry_valid[intake_head] <= 1'b0;
        intake_head <= intake_head + 2'd1;
        entry_copied <= '0;
      end else begin
        entry_copied <= entry_copied | copy_mask;
      end

      op_credit <= entry_done;
    end
  end

  // take read data with the credit pulse
  assign fill = op_free;

  // find warps to refill
  // Count a written word only from the next cycle, because the register file
  // returns the old word when one address is written and read on one edge.
  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      read_eligible[w] = write_pointer[w] != read_pointer[w]
        && !next_valid[w]
        && !(head_valid[w] && fill[w]);
      read_after_last[w] = 3'(w) > read_last;
    end
  end

  // choose the next warp round robin
  always_comb begin
    if ((read_eligible & read_after_last) != '0) begin
      read_warp = lowest_warp(read_eligible & read_after_last);
    end else begin
      read_warp = lowest_warp(read_eligible);
    end
  end

  assign read_enable = read_eligible != '0;

  // advance the warp pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_last <= '0;
      op_free <= '0;
    end else begin
      if (write_enable) begin
        write_pointer[write_warp] <= write_pointer[write_warp] + 4'd1;
      end

      if (read_enable) begin
        read_pointer[read_warp] <= read_pointer[read_warp] + 4'd1;
        read_last <= read_warp;
      end

      op_free <= read_enable ? 8'(1) << read_warp : '0;
    end
  end

  // keep warp w at words 8w to 8w+7
  isu_regfile_64x64 u_op_buffer (
    .clk(clk),
    .rst(rst),
    .wen(write_enable),
    .waddr({write_warp, write_pointer[write_warp][2:0]}),
    .wdata(entry_data[intake_head]),
    .wmask({64{1'b1}}),
    .ren(read_enable),
    .raddr({read_warp, read_pointer[read_warp][2:0]}),
    .rdata(fill_data),
    .bist_active(bist_active),
    .bist_cmd(bist_cmd),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail)
  );

  // decide which warp registers load
  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      take[w] = consume[w];
      head_load[w] = take[w] ? next_valid[w] || fill[w] : fill[w] && !head_valid[w];
      next_load[w] = fill[w] && head_valid[w] && (next_valid[w] || !take[w]);
    end
  end

  // update the warp register flags
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= '0;
      next_valid <= '0;
    end else begin
      for (int w = 0; w < WARPS; w++) begin
        if (take[w]) begin
          head_valid[w] <= next_valid[w] || fill[w];
          next_valid[w] <= next_valid[w] && fill[w];
        end else begin
          head_valid[w] <= head_valid[w] || fill[w];
          next_valid[w] <= next_valid[w] || (head_valid[w] && fill[w]);
        end
      end
    end
  end

  // load the warp registers
  for (genvar w = 0; w < WARPS; w++) begin : g_warp
    logic head_clock;
    logic next_clock;
    logic [63:0] head_word;
    logic [63:0] next_word;

    isu_clock_gate u_head_gate (
      .clk(clk),
      .enable(head_load[w] || rst),
      .test_enable(test_enable),
      .gated_clk(head_clock)
    );

    isu_clock_gate u_next_gate (
      .clk(clk),
      .enable(next_load[w] || rst),
      .test_enable(test_enable),
      .gated_clk(next_clock)
    );

    // Clear head_op in reset because it is an output. Leave next_word
    // without one, since it is read only while next_valid is high.
    always_ff @(posedge head_clock) begin
      if (rst) begin
        head_word <= '0;
      end else if (next_valid[w]) begin
        head_word <= next_word;
      end else begin
        head_word <= fill_data;
      end
    end

    always_ff @(posedge next_clock) begin
      next_word <= fill_data;
    end

    assign head_op[w] = head_word;
  end

  // collect ops still in the intake
  always_comb begin
    intake_pending = arrival_valid ? arrival_mask : '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_valid[i]) begin
        if (intake_head == 2'(i)) begin
          intake_pending = intake_pending | remaining;
        end else begin
          intake_pending = intake_pending | entry_mask[i];
        end
      end
    end
  end

  // report buffered warps
  always_comb begin
    for (int w = 0; w < WARPS; w++) begin
      warp_buffered[w] = intake_pending[w]
        || write_pointer[w] != read_pointer[w]
        || fill[w]
        || head_valid[w];
    end
  end

endmodule
