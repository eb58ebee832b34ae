// Issued-row counters

module isu_issue_counters (
  input logic clk,
  input logic rst,
  input logic [5:0] stat_issue,
  output logic [5:0][31:0] issued
);

  // count the rows of each partition, wrapping
  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= '0;
    end else begin
      for (int p = 0; p < 6; p++) begin
        if (stat_issue[p]) begin
          issued[p] <= issued[p] + 32'd1;
        end
      end
    end
  end

endmodule
