// L1 side of the memory port

module isu_l1_model (
  input logic clk,
  input logic rst_n,

  // requests in
  input logic mem_req_valid,
  output logic mem_req_ready,
  input logic mem_req_write,
  input logic [8:0] mem_req_tag,

  // returns out
  output logic mem_ret_valid,
  output logic [511:0] mem_ret_data,
  output logic [8:0] mem_ret_tag,
  input logic mem_ret_credit,

  // behaviour
  input int ready_percent,
  input int latency_min,
  input int latency_max,
  input bit reorder,
  output int pending,
  output int credits
);

  // outstanding loads, in a fixed pool
  localparam int SLOTS = 256;
  bit used [SLOTS];
  longint due [SLOTS];
  logic [8:0] tag [SLOTS];
  longint cycle;

  logic ready_next;
  logic valid_next;
  logic [8:0] tag_next;
  logic [511:0] data_next;

  initial begin
    mem_req_ready = 1'b0;
    mem_ret_valid = 1'b0;
    mem_ret_data = '0;
    mem_ret_tag = '0;
    ready_next = 1'b0;
    valid_next = 1'b0;
    tag_next = '0;
    data_next = '0;
    credits = 8;
    cycle = 0;
    pending = 0;
    for (int i = 0; i < SLOTS; i++) used[i] = 0;
  end

  always @(posedge clk) begin
    cycle++;
    valid_next = 1'b0;

    // drop outstanding loads and reload the credits in reset
    if (!rst_n) begin
      for (int i = 0; i < SLOTS; i++) used[i] = 0;
      credits = 8;
    end else begin

      // count returned credits
      if (mem_ret_credit) begin
        credits++;
        if (credits > 8) begin
          $display("BENCH FAIL mem_ret_credit pulsed at cycle %0d while the L1 already held all 8 credits",
                   cycle);
          $finish;
        end
      end

      // take a load
      if (mem_req_valid && mem_req_ready && !mem_req_write) begin
        automatic int free = -1;
        automatic int latency = latency_min == latency_max ? latency_min
                      : int'($urandom_range(latency_max, latency_min));
        for (int i = SLOTS - 1; i >= 0; i--) if (!used[i]) free = i;
        if (free < 0) begin
          $display("BENCH FAIL bench error: more than %0d loads outstanding at the L1", SLOTS);
          $finish;
        end
        used[free] = 1;
        due[free] = cycle + latency;
        tag[free] = mem_req_tag;
      end

      // answer one due load while a credit is held
      if (credits > 0) begin
        automatic int chosen = -1;
        automatic int due_count = 0;
        automatic longint oldest = 0;

        // oldest due load, or a random due one when reordering
        for (int i = 0; i < SLOTS; i++) begin
          if (used[i] && due[i] <= cycle + 1) begin
            due_count++;
            if (chosen < 0 || due[i] < oldest) begin
              chosen = i;
              oldest = due[i];
            end
          end
        end
        if (due_count != 0 && reorder) begin
          automatic int pick = int'($urandom_range(due_count - 1, 0));
          for (int i = 0; i < SLOTS; i++) begin
            if (used[i] && due[i] <= cycle + 1) begin
              if (pick == 0) chosen = i;
              pick--;
            end
          end
        end
        if (chosen >= 0) begin
          valid_next = 1'b1;
          tag_next = tag[chosen];
          for (int word = 0; word < 16; word++) data_next[32*word +: 32] = $urandom;
          used[chosen] = 0;
          credits--;
        end
      end
    end

    ready_next = ready_percent >= 100 || int'($urandom_range(99, 0)) < ready_percent;
    pending = valid_next ? 1 : 0;
    for (int i = 0; i < SLOTS; i++) pending += int'(used[i]);
  end

  // drive away from the active edge
  always @(negedge clk) begin
    mem_req_ready <= ready_next;
    mem_ret_valid <= valid_next;
    if (valid_next) begin
      mem_ret_tag <= tag_next;
      mem_ret_data <= data_next;
    end
  end

endmodule
