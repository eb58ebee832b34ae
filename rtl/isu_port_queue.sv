// Output row queue

module isu_port_queue #(
  parameter int unsigned DEPTH = 2,
  parameter int unsigned SLOTS = 2,
  parameter int unsigned SLOT_BITS = 512,
  parameter int unsigned META_BITS = 8
) (
  input logic clk,
  input logic rst,
  input logic test_enable,

  // row writes from the read pipeline
  input logic [SLOTS-1:0] write_slot,
  input logic [SLOTS-1:0][SLOT_BITS-1:0] write_data,
  input logic write_last,
  input logic [META_BITS-1:0] write_meta,

  // port side, driven from the output register
  output logic out_valid,
  input logic out_ready,
  output logic [SLOTS-1:0][SLOT_BITS-1:0] out_data,
  output logic [META_BITS-1:0] out_meta,

  // occupancy
  output logic taken,
  output logic pending,
  output logic [DEPTH-1:0] held,
  output logic [DEPTH-1:0][META_BITS-1:0] held_meta
);

  logic valid_q;
  logic load;
  logic out_clk;
  logic [DEPTH-1:0] read_ptr;
  logic [DEPTH-1:0] write_ptr;
  logic [DEPTH-1:0][SLOTS-1:0][SLOT_BITS-1:0] entry_data;
  logic [DEPTH-1:0][META_BITS-1:0] entry_meta;
  logic [SLOTS-1:0][SLOT_BITS-1:0] head_data;
  logic [META_BITS-1:0] head_meta;

  function automatic logic [DEPTH-1:0] advance(logic [DEPTH-1:0] pointer);
    for (int i = 0; i < DEPTH; i++) begin
      advance[(i + 1) % DEPTH] = pointer[i];
    end
  endfunction

  // Ready reaches the output register's hold path and a few pointer flops,
  // so the pins are driven straight from flops.
  assign taken = valid_q & out_ready;
  assign load = (held != '0) && (!valid_q || out_ready);
  assign out_valid = valid_q;

  // select the oldest complete row
  always_comb begin
    head_data = '0;
    head_meta = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | ({(SLOTS * SLOT_BITS){read_ptr[i]}} & entry_data[i]);
      head_meta = head_meta | ({META_BITS{read_ptr[i]}} & entry_meta[i]);
    end
  end

  // track pointers and occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      read_ptr <= DEPTH'(1);
      write_ptr <= DEPTH'(1);
      held <= '0;
    end else begin
      valid_q <= load || (valid_q && !out_ready);
      if (load) begin
        read_ptr <= advance(read_ptr);
      end
      if (write_last) begin
        write_ptr <= advance(write_ptr);
      end
      held <= (held & ~(load ? read_ptr : '0)) | (write_last ? write_ptr : '0);
    end
  end

  assign pending = valid_q | (held != '0);
  assign held_meta = entry_meta;

  // load the output register
  // The gate opens on queue state alone and out_ready selects the hold path,
  // because a gate enable from the pin was clocked far ahead of the mean
  // register arrival that the pin's budget counts from.
  isu_clock_gate u_out_gate (
    .clk(clk),
    .enable(rst | (held != '0)),
    .test_enable(test_enable),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (load) begin
      out_data <= head_data;
      out_meta <= head_meta;
    end
  end

  // store entries on their own gated clocks
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic meta_clk;
    logic [META_BITS-1:0] meta;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic slot_clk;
      logic [SLOT_BITS-1:0] value;

      isu_clock_gate u_slot_gate (
        .clk(clk),
        .enable(rst | (write_slot[s] & write_ptr[i])),
        .test_enable(test_enable),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        value <= write_data[s];
      end

      assign entry_data[i][s] = value;
    end

    isu_clock_gate u_meta_gate (
      .clk(clk),
      .enable(rst | (write_last & write_ptr[i])),
      .test_enable(test_enable),
      .gated_clk(meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      meta <= write_meta;
    end

    assign entry_meta[i] = meta;
  end

endmodule
