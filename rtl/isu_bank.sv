// Register bank with write queue

module isu_bank #(
  parameter int unsigned ROW_BITS = 512
) (
  input logic clk,
  input logic rst,
  input logic test_enable,

  // read port, bank row as isu_pkg::bank_row gives it
  input logic read_en,
  input logic [6:0] read_addr,
  output logic [ROW_BITS-1:0] read_data,

  // write queue
  input logic writeback_waits,
  input logic enqueue,
  input logic [ROW_BITS-1:0] enqueue_data,
  input logic [2:0] enqueue_warp,
  input logic [4:0] enqueue_reg,
  input logic enqueue_row,
  input logic enqueue_pair,
  output logic write_urgent,
  output logic write_pair,
  output logic drain,
  output logic [2:0] drain_warp,
  output logic [4:0] drain_reg,
  output logic drain_row,
  output logic pending,

  // memory BIST, macro index 2 * pair + half
  input logic bist_active,
  input logic [1:0] bist_cmd,
  input logic [5:0] bist_addr,
  input logic bist_data,
  output logic [3:0] bist_fail
);

  localparam int unsigned HALVES = ROW_BITS / 256;
  localparam logic [2:0] AGE_LIMIT = 3'd7;

  logic [1:0] held;
  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic [1:0][2:0] age;
  logic [1:0][ROW_BITS-1:0] entry_data;
  logic [1:0][8:0] entry_tag;
  logic [1:0] entry_pair;
  logic [1:0] free_pair;
  logic [1:0] take;
  logic [1:0] remain;
  logic [1:0] next_held;
  logic [1:0][ROW_BITS-1:0] pair_data;
  logic [2:0] head_age;
  logic pair_q;
  logic [1:0][5:0] pair_row;
  logic [1:0] pair_held;
  logic [1:0] pair_read;
  logic [1:0] pair_write;
  logic oldest_pair;
  logic [1:0][HALVES-1:0][255:0] macro_data;

  // The oldest queued write drains when its macro pair is free. When the bank
  // reads that pair, the younger write drains instead if its pair is free.
  // The scoreboard holds a register until its rows are written, so the two
  // entries never hold the same bank row and may drain in either order.
  for (genvar i = 0; i < 2; i++) begin : g_pair_of
    assign free_pair[i] = held[i] && !(read_en && read_addr[6] == entry_pair[i]);
  end
  assign take = (free_pair & read_ptr) != 2'b00 ? read_ptr : (free_pair & ~read_ptr);

  // Each pair gets the data and row of the entry that can drain into it,
  // chosen from registers alone: the oldest entry if it is in that pair, else
  // the other. The bank read only gates the enables, so the schedule reaches
  // the macros through no choice of entry.
  for (genvar p = 0; p < 2; p++) begin : g_pair_data
    logic from_first;
    assign from_first = read_ptr[0] ? entry_pair[0] == p[0] : entry_pair[1] != p[0];
    assign pair_data[p] = from_first ? entry_data[0] : entry_data[1];
    assign pair_row[p] = from_first ? isu_pkg::bank_row(entry_tag[0][8:6], entry_tag[0][5:1], entry_tag[0][0])[5:0]
                                    : isu_pkg::bank_row(entry_tag[1][8:6], entry_tag[1][5:1], entry_tag[1][0])[5:0];
    assign pair_held[p] = (held[0] && entry_pair[0] == p[0]) || (held[1] && entry_pair[1] == p[0]);
    assign pair_read[p] = read_en && read_addr[6] == p[0];
  end
  assign oldest_pair = read_ptr[0] ? entry_pair[0] : entry_pair[1];

  // A pair takes a write when it holds one and is not read: the oldest write,
  // or the other pair's when the oldest one's pair is read. This is the entry
  // that take names.
  for (genvar p = 0; p < 2; p++) begin : g_pair_write
    assign pair_write[p] = pair_held[p] && !pair_read[p]
                        && (oldest_pair == p[0] || !pair_held[1 - p] || pair_read[1 - p]);
  end
  assign {drain_warp, drain_reg, drain_row} = take[0] ? entry_tag[0] : entry_tag[1];
  assign head_age = read_ptr[0] ? age[0] : age[1];

  // The oldest entry in its eighth cycle takes its macro pair from reads, and
  // so does a full queue whose writes share one pair while the writeback skid
  // wants this bank. The scheduler sees write_urgent and holds back a read of
  // that pair.
  assign write_urgent = (held != 2'b00 && head_age == AGE_LIMIT)
                     || (held == 2'b11 && entry_pair[0] == entry_pair[1] && writeback_waits);
  assign write_pair = oldest_pair;
  assign drain = take != 2'b00;
  assign remain = held & ~take;
  assign next_held = remain | (enqueue ? write_ptr : 2'b00);
  assign pending = held != 2'b00;

  // Advance the queue. read_ptr marks the oldest entry and write_ptr the entry
  // that the next write takes.
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 2'b00;
      write_ptr <= 2'b01;
      read_ptr <= 2'b01;
    end else begin
      held <= remain | (enqueue ? write_ptr : 2'b00);
      if (next_held == 2'b01 || next_held == 2'b10) begin
        write_ptr <= ~next_held;
      end
      if (remain == 2'b01 || remain == 2'b10) begin
        read_ptr <= remain;
      end else if (remain == 2'b00 && enqueue) begin
        read_ptr <= write_ptr;
      end
    end
  end

  // age the queued writes
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic entry_clk;

    logic [2:0] waited;

    always_ff @(posedge clk) begin
      if (rst || (enqueue && write_ptr[i])) begin
        waited <= 3'd0;
      end else if (held[i] && waited != AGE_LIMIT) begin
        waited <= waited + 3'd1;
      end
    end

    assign age[i] = waited;

    isu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(rst | (enqueue & write_ptr[i])),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    logic [ROW_BITS-1:0] data;
    logic [8:0] tag;
    logic pair;

    always_ff @(posedge entry_clk) begin
      data <= enqueue_data;
      tag <= {enqueue_warp, enqueue_reg, enqueue_row};
      pair <= enqueue_pair;
    end

    assign entry_data[i] = data;
    assign entry_tag[i] = tag;
    assign entry_pair[i] = pair;
  end

  // remember which pair the last read used
  always_ff @(posedge clk) begin
    if (read_en) begin
      pair_q <= read_addr[6];
    end
  end

  // place the macros, two deep and HALVES wide
  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic [5:0] pair_addr;

    assign pair_addr = pair_read[p] ? read_addr[5:0] : pair_row[p];

    for (genvar h = 0; h < HALVES; h++) begin : g_half
      isu_sram_64x256 u_sram (
        .clk(clk),
        .rst(rst),
        .ce(pair_read[p] | pair_write[p]),
        .we(pair_write[p]),
        .addr(pair_addr),
        .wdata(pair_data[p][256*h +: 256]),
        .rdata(macro_data[p][h]),
        .bist_active(bist_active),
        .bist_cmd(bist_cmd),
        .bist_addr(bist_addr),
        .bist_data(bist_data),
        .bist_fail(bist_fail[2*p+h])
      );
    end

    if (HALVES == 1) begin : g_narrow
      assign bist_fail[2*p+1] = 1'b0;
    end
  end

  // select the pair that was read
  assign read_data = pair_q ? macro_data[1] : macro_data[0];

endmodule
