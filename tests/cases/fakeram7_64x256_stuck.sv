// 64x256 SRAM with a stuck read bit

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input logic [5:0] addr_in,
  input logic we_in,
  input logic [255:0] wd_in,
  input logic clk,
  input logic ce_in
);

  logic [255:0] mem [64];
  logic stuck;

  // Pick the stuck instances
  // Read bit 0 sticks at 1 in every instance inside the partition that +stuck_partition names.
  initial begin
    int partition;
    string path;
    string wanted;
    stuck = 1'b0;
    if ($value$plusargs("stuck_partition=%d", partition)) begin
      path = $sformatf("%m");
      wanted = $sformatf("u_partition%0d", partition);
      for (int i = 0; i + wanted.len() <= path.len(); i++) begin
        if (path.substr(i, i + wanted.len() - 1) == wanted) stuck = 1'b1;
      end
    end
  end

  // Write or read
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in] | {255'b0, stuck};
    end
  end

endmodule
