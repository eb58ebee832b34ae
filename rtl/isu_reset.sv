// Cluster reset pipeline

module isu_reset #(
  parameter int unsigned ROWS = 3
) (
  input logic clk,
  input logic rst_n,
  output logic ports_enable,
  output logic north_rst,
  output logic south_rst,
  output logic [ROWS-1:0] row_rst_n
);

  logic synced_n;
  logic stage1_n;
  logic stage2_n;

  // synchronize the release
  isu_sync2 u_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(synced_n)
  );

  // enable the port handshakes ahead of the logic's reset
  assign ports_enable = synced_n;

  // pipeline the reset down the spine
  // The third stage has one flop for each region, so every row slice, every
  // partition pin and both ends see the reset in the same cycle.
  always_ff @(posedge clk) begin
    stage1_n <= synced_n;
    stage2_n <= stage1_n;
    north_rst <= !stage2_n;
    south_rst <= !stage2_n;
    row_rst_n <= {ROWS{stage2_n}};
  end

endmodule
