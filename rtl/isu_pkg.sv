// Angolar-ISU shared definitions

package isu_pkg;

  // cluster shape
  localparam int unsigned PARTITIONS = 6;
  localparam int unsigned WARPS = 8;
  localparam int unsigned QUEUES = 4;
  localparam int unsigned BANKS = 4;
  localparam int unsigned REGS = 32;
  localparam int unsigned TOKENS = 8;
  localparam int unsigned SCAN_CHAINS = 16;

  // decoded op fields
  localparam int unsigned OP_BITS = 64;
  localparam int unsigned OP_KIND_HI = 63;
  localparam int unsigned OP_KIND_LO = 62;
  localparam int unsigned OP_DST_EN = 61;
  localparam int unsigned OP_DST_HI = 60;
  localparam int unsigned OP_DST_LO = 56;
  localparam int unsigned OP_SRC0_EN = 55;
  localparam int unsigned OP_SRC0_HI = 54;
  localparam int unsigned OP_SRC0_LO = 50;
  localparam int unsigned OP_SRC1_EN = 49;
  localparam int unsigned OP_SRC1_HI = 48;
  localparam int unsigned OP_SRC1_LO = 44;
  localparam int unsigned OP_SRC2_SEL_HI = 43;
  localparam int unsigned OP_SRC2_SEL_LO = 42;
  localparam int unsigned OP_SRC2_HI = 41;
  localparam int unsigned OP_SRC2_LO = 37;
  localparam int unsigned OP_QUEUE_HI = 36;
  localparam int unsigned OP_QUEUE_LO = 35;

  // op kinds
  localparam logic [1:0] KIND_COMPUTE = 2'd0;
  localparam logic [1:0] KIND_LOAD = 2'd1;
  localparam logic [1:0] KIND_STORE = 2'd2;

  // third operand select
  localparam logic [1:0] SRC2_NONE = 2'd0;
  localparam logic [1:0] SRC2_REG = 2'd1;
  localparam logic [1:0] SRC2_POP = 2'd2;

  // memory tags: partition, queue, token slot, row
  localparam int unsigned LTAG_BITS = 6;
  localparam int unsigned MTAG_BITS = 9;

  // BIST command bus
  localparam logic [1:0] BIST_IDLE = 2'd0;
  localparam logic [1:0] BIST_WRITE = 2'd1;
  localparam logic [1:0] BIST_READ = 2'd2;
  localparam logic [1:0] BIST_CLEAR = 2'd3;
  localparam int unsigned PART_SRAMS = 25;

  // Bank row of a register row: bit 6 picks the macro pair, bits 5 to 0 the macro row.
  // The pair is the parity of the warp and the row bit. An op's two rows issue back to
  // back, so in any bank its row 0 and row 1 read different pairs, whichever registers
  // it names, and each pair is free at least once in every two read cycles.
  function automatic logic [6:0] bank_row(input logic [2:0] warp, input logic [4:0] register, input logic row);
    return {^warp ^ row, warp[1:0], register[4:2], row};
  endfunction

endpackage
