// March C- sequencer

module isu_bist_sequencer (
  input logic clk,
  input logic rst,

  // starts from the register file and the TAP handshake
  input logic start_toggle,
  output logic register_start,
  input logic tap_start,
  output logic accepted,

  // partition state
  input logic partitions_idle,

  // BIST command bus and results
  output logic bist_running,
  output logic bist_active,
  output logic [1:0] bist_cmd,
  output logic [5:0] bist_addr,
  output logic bist_data,
  input logic [149:0] bist_fail,

  // status
  output logic running,
  output logic done,
  output logic fail,
  output logic refused,
  output logic source,
  output logic [149:0] fail_result
);

  import isu_pkg::*;

  // Require 16 idle cycles in a row. The busy bits arrive two register
  // stages late and a park takes a few cycles to reach its partition,
  // so one idle sample does not prove that no op is in flight.
  localparam int unsigned IDLE_CYCLES = 16;

  // Wait 24 cycles after the last command, whose result needs 8 to come
  // back. The rest covers added register stages on the bus or the fail
  // bits.
  localparam int unsigned DRAIN_CYCLES = 24;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] DRAIN_ELEMENT = 3'd6;

  logic start_seen;
  logic refuse;
  logic finish;
  logic [4:0] idle_count;
  logic partitions_ready;
  logic [2:0] element;
  logic [5:0] count;
  logic writing;
  logic marching;
  logic element_reads;
  logic element_writes;
  logic element_down;

  // take the register start
  assign register_start = start_toggle != start_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= start_toggle;
    end
  end

  // count idle cycles
  // A reset leaves every partition idle, so the count starts full and a
  // start right after the release is not refused.
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_count <= 5'(IDLE_CYCLES);
    end else if (!partitions_idle) begin
      idle_count <= '0;
    end else if (!partitions_ready) begin
      idle_count <= idle_count + 5'd1;
    end
  end

  assign partitions_ready = idle_count == 5'(IDLE_CYCLES);

  // accept or refuse
  assign accepted = !rst && (register_start || tap_start) && !running && partitions_ready;
  assign refuse = !rst && (register_start || tap_start) && !accepted;
  assign finish = running && element == DRAIN_ELEMENT && count == 6'(DRAIN_CYCLES - 1);

  // update the status
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      refused <= 1'b0;
      source <= 1'b0;
    end else begin
      if (accepted) begin
        running <= 1'b1;
        done <= 1'b0;
        fail <= 1'b0;
        refused <= 1'b0;
        source <= !register_start;
      end

      if (refuse) begin
        refused <= 1'b1;
      end

      if (finish) begin
        running <= 1'b0;
        done <= 1'b1;
        fail <= |bist_fail;
      end
    end
  end

  // hold the fail bits of the last run
  always_ff @(posedge clk) begin
    if (finish) begin
      fail_result <= bist_fail;
    end
  end

  // decode the element
  assign marching = running && element <= LAST_ELEMENT;
  assign element_reads = element != 3'd0;
  assign element_writes = element != LAST_ELEMENT;
  assign element_down = element == 3'd3 || element == 3'd4;

  // step through the elements
  always_ff @(posedge clk) begin
    if (accepted) begin
      element <= '0;
      count <= '0;
      writing <= 1'b1;
    end else if (marching && element_reads && element_writes && !writing) begin
      writing <= 1'b1;
    end else if (running) begin
      count <= count + 6'd1;
      writing <= element == 3'd0 && count != 6'd63;
      if (marching && count == 6'd63) begin
        element <= element + 3'd1;
      end
    end
  end

  // Drive the command bus. The data bit is the background that a write
  // stores or a read expects, so it flips between the read and the
  // write of one word.
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_cmd <= BIST_IDLE;
    end else if (accepted) begin
      bist_cmd <= BIST_CLEAR;
    end else if (marching) begin
      bist_cmd <= writing ? BIST_WRITE : BIST_READ;
    end else begin
      bist_cmd <= BIST_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (marching) begin
      bist_addr <= count ^ {6{element_down}};
      bist_data <= element[0] ^ !writing;
    end
  end

  assign bist_running = running;
  assign bist_active = running;

endmodule
