// TAP start handshake, core side

module isu_bist_handshake (
  input logic clk,
  input logic rst,

  // four-phase handshake with the TAP
  input logic request,
  output logic acknowledge,

  // start to the sequencer
  input logic hold,
  output logic start,
  input logic accepted,

  // a request standing at the end of a reset was acknowledged without a start
  output logic dropped
);

  logic request_sync;
  logic was_reset;
  logic drop;

  // synchronize the request; this synchronizer is never reset
  isu_sync2 u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  // remember a reset in the cycle before
  always_ff @(posedge clk) begin
    was_reset <= rst;
  end

  // drop a request that stands when a reset ends
  assign drop = !rst && was_reset && request_sync && !acknowledge;

  // take a new request unless a register start goes first
  assign start = !rst && !was_reset && request_sync && !acknowledge && !hold;

  // Raise no acknowledge during a reset. The TAP then holds a standing request until the reset
  // ends, and that request, which trst_n clears after power-up, decides dropped. A record kept in
  // the core's unreset flops would not survive every power-up state.
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= acknowledge && request_sync;
    end else if (start || drop) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // record the dropped start until the next accepted one
  always_ff @(posedge clk) begin
    if (rst || accepted) begin
      dropped <= 1'b0;
    end else if (drop) begin
      dropped <= 1'b1;
    end
  end

endmodule
