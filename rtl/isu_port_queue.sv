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

  // port side
  output logic out_valid,
  input logic out_ready,
  output logic [SLOTS-1:0][SLOT_BITS-1:0] out_data,
  output logic [META_BITS-1:0] out_meta,

  // occupancy
  output logic taken,
  output logic pending,
  output logic [DEPTH:0] held,
  output logic [DEPTH:0][META_BITS-1:0] held_meta
);

  localparam int unsigned ENTRIES = DEPTH + 1;

  logic valid_q;
  logic load;
  logic [ENTRIES-1:0] read_ptr;
  logic [ENTRIES-1:0] write_ptr;
  logic [ENTRIES-1:0] shown_ptr;
  logic [ENTRIES-1:0][SLOTS-1:0][SLOT_BITS-1:0] entry_data;
  logic [ENTRIES-1:0][META_BITS-1:0] entry_meta;

  function automatic logic [ENTRIES-1:0] advance(logic [ENTRIES-1:0] pointer);
    for (int i = 0; i < ENTRIES; i++) begin
      advance[(i + 1) % ENTRIES] = pointer[i];
    end
  endfunction

  // The row on the port stays in its entry, and the port selects it by a
  // pointer, so ready reaches the pointers and never the wide row. The extra
  // entry stands in for an output register and keeps the port's timing of
  // valid exactly that of one.
  assign taken = valid_q & out_ready;
  assign load = (held != '0) && (!valid_q || out_ready);
  assign out_valid = valid_q;

  always_comb begin
    out_data = '0;
    out_meta = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      out_data = out_data | ({(SLOTS * SLOT_BITS){shown_ptr[i]}} & entry_data[i]);
      out_meta = out_meta | ({META_BITS{shown_ptr[i]}} & entry_meta[i]);
    end
  end

  // track pointers and occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      read_ptr <= ENTRIES'(1);
      write_ptr <= ENTRIES'(1);
      shown_ptr <= ENTRIES'(1);
      held <= '0;
    end else begin
      valid_q <= load || (valid_q && !out_ready);
      if (load) begin
        read_ptr <= advance(read_ptr);
        shown_ptr <= read_ptr;
      end
      if (write_last) begin
        write_ptr <= advance(write_ptr);
      end
      held <= (held & ~(load ? read_ptr : '0)) | (write_last ? write_ptr : '0);
    end
  end

  assign pending = valid_q | (held != '0);
  assign held_meta = entry_meta;

  // store entries on their own gated clocks
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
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
