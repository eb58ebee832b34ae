// Activity dump of the bench's design

`timescale 1ns/1ps

module power_dump;

  // Dump top and partition nets
  // Only the nets of the two netlist modules are dumped, since the cells' inner nets made the dump about eight times larger.
  initial begin
    string file;
    if (!$value$plusargs("dump_file=%s", file)) file = "activity.vcd";
    $dumpfile(file);
    $dumpvars(1, angolar_isu_tb.dut);
    $dumpvars(1, angolar_isu_tb.dut.u_partition0);
    $display("dump: into %s", file);
  end

endmodule
