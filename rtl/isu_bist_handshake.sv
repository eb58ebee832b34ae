// TAP start handshake, core side

module isu_bist_handshake (
  input logic clk,
  input logic rst,

  // the synchronized rst_n is low: rst follows three cycles later and ends with it
  input logic reset_pending,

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
  logic blocked;
  logic was_blocked;
  logic drop;

  // synchronize the request; this synchronizer is never reset
  isu_sync2 u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  // The handshake treats a reset as starting when the synchronized rst_n falls, three cycles
  // before rst. A request raised after rst_n falls passes a synchronizer as long as rst_n's, so it
  // is never taken in the cycles before rst and stands through the reset.
  assign blocked = rst || reset_pending;

  // remember a blocked cycle before
  always_ff @(posedge clk) begin
    was_blocked <= blocked;
  end

  // drop a request that stands when a reset ends
  assign drop = !blocked && was_blocked && request_sync && !acknowledge;

  // take a new request unless a register start goes first
  assign start = !blocked && !was_blocked && request_sync && !acknowledge && !hold;

  // Raise no acknowledge during a reset. The TAP then holds a standing request until the reset
  // ends, and that request, which trst_n clears after power-up, decides dropped. A record kept in
  // the core's unreset flops would not survive every power-up state.
  always_ff @(posedge clk) begin
    if (blocked) begin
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
