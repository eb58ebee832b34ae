// TAP driver on its own 20 ns clock

`timescale 1ns/1ps

module isu_tap_driver (
  output logic tck,
  output logic tms,
  output logic tdi,
  input logic tdo,
  output logic trst_n
);

  // TAP position as the driver tracks it
  bit in_reset_state;

  // time of the last Update-DR and of the step into it
  realtime update_time;
  realtime coming_time;
  bit update_coming;

  // time of the last Capture-DR edge
  realtime capture_time;

  // tck holds low while set
  bit tck_halt;

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
    in_reset_state = 1;
    update_coming = 0;
    update_time = 0;
    capture_time = 0;
    tck_halt = 0;

    // start off the core clock's grid
    #3.3;
    forever begin
      #10;
      if (tck || !tck_halt) tck = ~tck;
    end
  end

  // one tck period with the given tms and tdi, returning tdo
  task automatic step(input logic mode, input logic data, output logic seen);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    seen = tdo;
  endtask

  task automatic step_tms(input logic mode);
    logic seen;
    step(mode, 1'b0, seen);
  endtask

  // leave Test-Logic-Reset for Run-Test/Idle
  task automatic to_idle();
    if (in_reset_state) begin
      step_tms(1'b0);
      in_reset_state = 0;
    end
  endtask

  task automatic reset_by_tms();
    repeat (5) step_tms(1'b1);
    in_reset_state = 1;
    to_idle();
  endtask

  // Release trst_n with tms high, as the interface asks
  task automatic hold_trst(input realtime length);
    tms = 1'b1;
    trst_n = 1'b0;
    #(length);
    trst_n = 1'b1;
    in_reset_state = 1;
  endtask

  // shift from Capture to Exit1, least significant bit first
  task automatic shift(input int length, input logic [255:0] data_in,
                       output logic [255:0] data_out);
    logic seen;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], seen);
      data_out[i] = seen;
    end
  endtask

  // shift as above, through Pause and Exit2 after the first split bits
  task automatic shift_paused(input int length, input int split, input logic [255:0] data_in,
                              output logic [255:0] data_out);
    logic seen;
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      step(i == split - 1 || i == length - 1, data_in[i], seen);
      data_out[i] = seen;
      if (i == split - 1) begin
        repeat (3) step_tms(1'b0);
        step_tms(1'b1);
        step_tms(1'b0);
      end
    end
  endtask

  // from Exit1 through Pause and Exit2 to Update, then Run-Test/Idle
  task automatic pause_then_update();
    step_tms(1'b0);
    step_tms(1'b1);
    step_tms(1'b1);
    step_tms(1'b0);
  endtask

  task automatic ir_scan_paused(input logic [3:0] code, output logic [3:0] captured);
    logic [255:0] out;
    to_idle();
    step_tms(1'b1);
    step_tms(1'b1);
    step_tms(1'b0);
    step_tms(1'b0);
    shift_paused(4, 2, {252'd0, code}, out);
    captured = out[3:0];
    pause_then_update();
  endtask

  task automatic dr_scan_paused(input int length, input int split, input logic [255:0] data_in,
                                output logic [255:0] data_out);
    to_idle();
    step_tms(1'b1);
    step_tms(1'b0);
    step_tms(1'b0);
    shift_paused(length, split, data_in, data_out);
    pause_then_update();
  endtask

  // Capture straight to Exit1 and Update, shifting nothing
  task automatic ir_capture_only();
    to_idle();
    step_tms(1'b1);
    step_tms(1'b1);
    step_tms(1'b0);
    step_tms(1'b1);
    step_tms(1'b1);
    step_tms(1'b0);
  endtask

  task automatic dr_capture_only();
    to_idle();
    step_tms(1'b1);
    step_tms(1'b0);
    step_tms(1'b1);
    step_tms(1'b1);
    step_tms(1'b0);
  endtask

  task automatic enter_shift_dr();
    to_idle();
    step_tms(1'b1);
    step_tms(1'b0);
    step_tms(1'b0);
  endtask

  task automatic ir_scan(input logic [3:0] code, output logic [3:0] captured);
    logic [255:0] out;
    to_idle();
    step_tms(1'b1);
    step_tms(1'b1);
    step_tms(1'b0);
    step_tms(1'b0);
    shift(4, {252'd0, code}, out);
    captured = out[3:0];
    step_tms(1'b1);
    step_tms(1'b0);
  endtask

  // the step into Update-DR is marked, so a bench can time a reset against it
  task automatic dr_scan(input int length, input logic [255:0] data_in,
                         output logic [255:0] data_out);
    to_idle();
    step_tms(1'b1);
    step_tms(1'b0);
    step_tms(1'b0);
    capture_time = $realtime;
    shift(length, data_in, data_out);
    update_coming = 1;
    coming_time = $realtime;
    step_tms(1'b1);
    @(negedge tck);
    update_time = $realtime;
    update_coming = 0;
    tms = 1'b0;
    @(posedge tck);
  endtask

  // Scan into Update-DR and stop tck low right after its falling edge there.
  task automatic dr_scan_halted(input int length, input logic [255:0] data_in,
                                output logic [255:0] data_out);
    to_idle();
    step_tms(1'b1);
    step_tms(1'b0);
    step_tms(1'b0);
    capture_time = $realtime;
    shift(length, data_in, data_out);
    update_coming = 1;
    coming_time = $realtime;
    step_tms(1'b1);
    @(negedge tck);
    tck_halt = 1;
    update_time = $realtime;
    update_coming = 0;
  endtask

  // run tck again and leave Update-DR for Run-Test/Idle
  task automatic resume_to_idle();
    tms = 1'b0;
    tck_halt = 0;
    @(posedge tck);
  endtask

endmodule
