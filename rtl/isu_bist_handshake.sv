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

  // a standing request was acknowledged in reset
  output logic dropped
);

  logic request_sync;
  logic out_of_reset_1;
  logic out_of_reset_2;
  logic reset_early;
  logic reset_request;

  // synchronize the request; this synchronizer is never reset
  isu_sync2 u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  // take a new request unless a register start goes first
  assign start = !rst && request_sync && !acknowledge && !hold;

  // Let the acknowledge follow the request during reset, so that a start
  // standing at a core reset completes its handshake without running.
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= request_sync;
    end else if (start) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // remember the last two cycles out of reset
  always_ff @(posedge clk) begin
    out_of_reset_1 <= !rst;
    out_of_reset_2 <= out_of_reset_1;
  end

  // Clear in the first two cycles of a reset and count a request from the
  // third. The synchronizer holds arbitrary values for two cycles after
  // power-up, and a real request stands for two tck periods at least.
  assign reset_early = rst && (out_of_reset_1 || out_of_reset_2);
  assign reset_request = rst && !out_of_reset_1 && !out_of_reset_2 && request_sync;

  always_ff @(posedge clk) begin
    if (reset_early || accepted) begin
      dropped <= 1'b0;
    end else if (reset_request) begin
      dropped <= 1'b1;
    end
  end

endmodule
