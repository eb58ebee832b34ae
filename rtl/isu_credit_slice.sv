// Token credit counters of one row

module isu_credit_slice (
  input logic clk,
  input logic rst,

  // pops and credits of the row's two partitions
  input logic [1:0][3:0] qpop,
  output logic [1:0][3:0] qcredit
);

  import isu_pkg::*;

  for (genvar i = 0; i < 2; i++) begin : g_partition
    for (genvar q = 0; q < QUEUES; q++) begin : g_queue
      logic [3:0] free;
      logic pulse;

      // hand out the reset credits one a cycle, then pass each pop on
      assign pulse = free != '0 || qpop[i][q];

      always_ff @(posedge clk) begin
        if (rst) begin
          free <= 4'(TOKENS);
          qcredit[i][q] <= 1'b0;
        end else begin
          qcredit[i][q] <= pulse;
          if (pulse && !qpop[i][q]) begin
            free <= free - 4'd1;
          end
        end
      end
    end
  end

endmodule
