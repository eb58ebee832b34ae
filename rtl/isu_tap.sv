// Test access port

module isu_tap (
  input logic tck,
  input logic trst_n,
  input logic tms,
  input logic tdi,
  output logic tdo,

  // four-phase handshake with the core
  output logic request,
  input logic acknowledge,

  // BIST status from the clk domain
  input logic [5:0] bist_status,
  input logic [149:0] fail_result
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IDCODE = 4'b0010;
  localparam logic [3:0] BIST_START = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A15_0001;
  localparam int unsigned STATUS_BITS = 156;
  localparam int unsigned DONE_BIT = 1;
  localparam int unsigned FAIL_BIT = 2;

  tap_state_t state;
  tap_state_t state_next;
  logic [3:0] instruction;
  logic [3:0] instruction_shift;
  logic [STATUS_BITS-1:0] data_shift;
  logic acknowledge_sync;
  logic [5:0] status_sync;
  logic done_settled;
  logic select_idcode;
  logic select_status;
  logic select_start;

  // follow the TAP state diagram
  always_comb begin
    state_next = TEST_LOGIC_RESET;
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // shift and load the instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // Update the instruction on the falling edge, as IEEE 1149.1 does in Update-IR and
  // Test-Logic-Reset.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // decode the instruction; every other code is BYPASS
  assign select_idcode = instruction == IDCODE;
  assign select_status = instruction == BIST_STATUS;
  assign select_start = instruction == BIST_START;

  // synchronize the status bits and the acknowledge
  for (genvar i = 0; i < 6; i++) begin : g_status_sync
    isu_sync2 u_sync (
      .clk(tck),
      .d(bist_status[i]),
      .q(status_sync[i])
    );
  end

  isu_sync2 u_acknowledge_sync (
    .clk(tck),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // Report done only while the synchronized fail bit equals the OR of the held fail bits. The
  // two synchronizers can resolve one change a tck edge apart, and a capture must never show the
  // new done with the old fail.
  assign done_settled = status_sync[DONE_BIT] && status_sync[FAIL_BIT] == |fail_result;

  // Capture the fail bits without synchronizers, masked by the settled done bit. They change
  // only when done rises, two tck edges before the synchronized copy can show it.
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      data_shift <= '0;
      if (select_idcode) begin
        data_shift[31:0] <= IDCODE_VALUE;
      end
      if (select_status) begin
        data_shift <= {fail_result & {150{done_settled}}, status_sync[5:2], done_settled,
                       status_sync[0]};
      end
    end else if (state == SHIFT_DR) begin
      data_shift <= {tdi, data_shift[STATUS_BITS-1:1]};
      if (select_idcode) begin
        data_shift[31] <= tdi;
      end
      if (!select_idcode && !select_status) begin
        data_shift[0] <= tdi;
      end
    end
  end

  // Raise the request on the falling edge in Update-DR, so that it reaches the core with tck
  // stopped low after that edge. Drop it once acknowledged.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      request <= 1'b0;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end else if (state == UPDATE_DR && select_start && data_shift[0]) begin
      request <= 1'b1;
    end
  end

  // drive tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
