// Scoreboard, token queues and issue select

module isu_select #(
  parameter int unsigned OPND_SLOTS = 6,
  parameter int unsigned MREQ_SLOTS = 2
) (
  input logic clk,
  input logic free_clk,
  input logic rst,
  input logic test_enable,

  // configuration and test
  input logic [7:0] park,
  input logic [7:0] kind,
  input logic bist_active,

  // head op of each warp
  input logic [7:0] head_valid,
  input logic [7:0][63:0] head_op,
  output logic [7:0] consume,

  // grants to the read pipeline
  input logic accept,
  output logic grant,
  output logic grant_first,
  output logic [2:0] grant_warp,
  output logic [63:0] grant_op,
  output logic [2:0] grant_slot,

  // rows leaving the output queues
  input logic opnd_taken,
  input logic mreq_taken,

  // token credits and load returns
  input logic [3:0] credit,
  output logic [3:0] qpop,
  input logic fill,
  input logic [5:0] fill_tag,

  // rows written into the banks
  input logic [3:0] drain,
  input logic [3:0][2:0] drain_warp,
  input logic [3:0][4:0] drain_reg,
  input logic [3:0] drain_row,

  // status
  input logic [7:0] flight,
  input logic [7:0] busy_q,
  output logic [7:0] busy,
  output logic queued,
  output logic issue
);

  import isu_pkg::*;

  // size a counter that holds 0 to limit
  function automatic int unsigned counter_bits(int unsigned limit);
    counter_bits = 1;
    while ((1 << counter_bits) <= limit) begin
      counter_bits = counter_bits + 1;
    end
  endfunction

  localparam int unsigned OPND_BITS = counter_bits(OPND_SLOTS);
  localparam int unsigned MREQ_BITS = counter_bits(MREQ_SLOTS);

  // per warp decode of the head op
  logic [7:0] is_load;
  logic [7:0] is_store;
  logic [7:0] is_compute;
  logic [7:0] is_pop;
  logic [7:0][1:0] queue;
  logic [7:0] writes_dst;

  // scoreboard and eligibility
  logic [7:0][63:0] pending;
  logic [7:0][63:0] pending_set;
  logic [7:0][63:0] pending_clear;
  logic [7:0] hazard;
  logic [7:0] eligible_q;
  logic [7:0] ready;

  // Age matrix. The bit of each pair i < j is set while warp i was granted
  // less recently than warp j.
  logic [27:0] older;
  logic [7:0] beaten;
  logic [7:0] access;
  logic [7:0] candidate;
  logic [7:0] first;

  // instruction between its rows
  logic second_pending;
  logic [2:0] second_warp;
  logic [63:0] second_op;
  logic [2:0] second_slot;
  logic second_clk;
  logic [63:0] first_op;
  logic [2:0] first_slot;
  logic second_pop;
  logic [1:0] second_queue;
  logic grant_second;

  // token queues
  logic [3:0][2:0] queue_head;
  logic [3:0][2:0] queue_tail;
  logic [3:0][7:0] reserved;
  logic [3:0][7:0][1:0] filled;
  logic [3:0][2:0] head_next;
  logic [3:0][7:0][1:0] filled_next;
  logic [3:0][7:0][2:0] owner;
  logic [3:0] token_ready;
  logic [7:0] load_wait;

  // credits and room
  logic [3:0][3:0] credits;
  logic [3:0] credit_ok;
  logic [3:0] take;
  logic [OPND_BITS-1:0] opnd_free;
  logic [MREQ_BITS-1:0] mreq_free;
  logic [OPND_BITS-1:0] opnd_free_next;
  logic [MREQ_BITS-1:0] mreq_free_next;
  logic opnd_room;
  logic mreq_room;
  logic take_opnd;
  logic take_mreq;

  logic granted_load;
  logic granted_pop;
  logic [1:0] granted_queue;

  // decode the head ops
  for (genvar w = 0; w < 8; w++) begin : g_decode
    logic [1:0] op_kind;

    assign op_kind = head_op[w][OP_KIND_HI:OP_KIND_LO];
    assign is_load[w] = op_kind == KIND_LOAD;
    assign is_store[w] = op_kind == KIND_STORE;
    assign is_compute[w] = op_kind == KIND_COMPUTE || op_kind == 2'd3;
    assign is_pop[w] = is_compute[w] && head_op[w][OP_SRC2_SEL_HI:OP_SRC2_SEL_LO] == SRC2_POP;
    assign queue[w] = head_op[w][OP_QUEUE_HI:OP_QUEUE_LO];
    assign writes_dst[w] = is_compute[w] && head_op[w][OP_DST_EN];
  end

  // look up the pending bits of every register that the head op touches
  for (genvar w = 0; w < 8; w++) begin : g_hazard
    logic [31:0] busy_reg;
    logic [63:0] op;

    assign op = head_op[w];

    for (genvar r = 0; r < 32; r++) begin : g_reg
      assign busy_reg[r] = pending[w][2*r] | pending[w][2*r+1];
    end

    assign hazard[w] = (op[OP_SRC0_EN] && busy_reg[op[OP_SRC0_HI:OP_SRC0_LO]])
      || (op[OP_SRC1_EN] && !is_load[w] && busy_reg[op[OP_SRC1_HI:OP_SRC1_LO]])
      || (is_compute[w] && op[OP_SRC2_SEL_HI:OP_SRC2_SEL_LO] == SRC2_REG && busy_reg[op[OP_SRC2_HI:OP_SRC2_LO]])
      || (writes_dst[w] && busy_reg[op[OP_DST_HI:OP_DST_LO]]);
  end

  // check the shared resources that grants of other warps change
  for (genvar q = 0; q < 4; q++) begin : g_queue_ready
    assign credit_ok[q] = credits[q] != 4'd0 || credit[q];
  end

  // combine them with the registered eligibility
  for (genvar w = 0; w < 8; w++) begin : g_ready
    assign ready[w] = eligible_q[w] && !park[w] && !bist_active
      && ((is_load[w] && credit_ok[queue[w]] && mreq_room)
        || (is_store[w] && mreq_room)
        || (is_compute[w] && opnd_room && (!is_pop[w] || token_ready[queue[w]])));
  end

  // pick access warps first, then the least recently granted
  assign access = ready & kind;
  assign candidate = (access != 8'h00) ? access : ready;

  // number the pairs of warps
  function automatic int unsigned pair(int unsigned i, int unsigned j);
    return 7 * i - (i * (i - 1)) / 2 + j - i - 1;
  endfunction

  // find the warps that an older candidate beats
  always_comb begin
    for (int unsigned w = 0; w < 8; w++) begin
      beaten[w] = 1'b0;
      for (int unsigned j = 0; j < 8; j++) begin
        if (j < w) begin
          beaten[w] = beaten[w] | (candidate[j] & older[pair(j, w)]);
        end else if (j > w) begin
          beaten[w] = beaten[w] | (candidate[j] & !older[pair(w, j)]);
        end
      end
    end
  end

  // Row 1 owns the slot after its row 0, so no row 0 is granted meanwhile.
  assign first = (second_pending || !accept) ? 8'h00 : (candidate & ~beaten);
  assign grant_second = second_pending && accept;
  assign consume = first;
  assign grant_first = first != 8'h00;
  assign grant = grant_first || grant_second;

  // mux the granted op
  always_comb begin
    first_op = '0;
    grant_warp = second_warp;
    for (int w = 0; w < 8; w++) begin
      first_op = first_op | ({64{first[w]}} & head_op[w]);
      if (first[w]) begin
        grant_warp = 3'(w);
      end
    end
  end

  assign granted_load = |(first & is_load);
  assign granted_pop = |(first & is_pop);
  assign granted_queue = first_op[OP_QUEUE_HI:OP_QUEUE_LO];
  assign first_slot = granted_load ? queue_tail[granted_queue] : queue_head[granted_queue];
  assign grant_op = grant_first ? first_op : second_op;
  assign grant_slot = grant_first ? first_slot : second_slot;
  assign take_opnd = |(first & is_compute);
  assign take_mreq = |(first & (is_load | is_store));

  // take a credit for a load
  for (genvar q = 0; q < 4; q++) begin : g_take
    assign take[q] = granted_load && granted_queue == q[1:0];
  end

  // keep the op for its row 1
  isu_clock_gate u_second_gate (
    .clk(clk),
    .enable(rst | grant_first),
    .test_enable(test_enable),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_op <= first_op;
    second_slot <= first_slot;
  end

  // age the warps on row 0 grants
  always_ff @(posedge clk) begin
    if (rst) begin
      older <= '1;
    end else if (grant_first) begin
      for (int unsigned i = 0; i < 8; i++) begin
        for (int unsigned j = i + 1; j < 8; j++) begin
          if (first[i]) begin
            older[pair(i, j)] <= 1'b0;
          end else if (first[j]) begin
            older[pair(i, j)] <= 1'b1;
          end
        end
      end
    end
  end

  // hold the instruction until its row 1
  always_ff @(posedge clk) begin
    if (rst) begin
      second_pending <= 1'b0;
      second_warp <= 3'd0;
      second_pop <= 1'b0;
      second_queue <= 2'd0;
    end else if (grant_first) begin
      second_pending <= 1'b1;
      second_warp <= grant_warp;
      second_pop <= granted_pop;
      second_queue <= granted_queue;
    end else if (grant_second) begin
      second_pending <= 1'b0;
    end
  end

  // fill rows and free popped tokens
  always_comb begin
    filled_next = filled;
    head_next = queue_head;
    if (fill) begin
      filled_next[fill_tag[5:4]][fill_tag[3:1]][fill_tag[0]] = 1'b1;
    end
    if (grant_second && second_pop) begin
      filled_next[second_queue][queue_head[second_queue]] = 2'b00;
      head_next[second_queue] = queue_head[second_queue] + 3'd1;
    end
  end

  // reserve tokens and register the head readiness for the next select
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      reserved <= '0;
      filled <= '0;
      owner <= '0;
      token_ready <= 4'b0000;
      qpop <= 4'b0000;
    end else begin
      queue_head <= head_next;
      filled <= filled_next;
      for (int q = 0; q < 4; q++) begin
        token_ready[q] <= filled_next[q][head_next[q]] == 2'b11;
      end
      qpop <= 4'b0000;
      if (granted_load) begin
        reserved[granted_queue][queue_tail[granted_queue]] <= 1'b1;
        owner[granted_queue][queue_tail[granted_queue]] <= grant_warp;
        queue_tail[granted_queue] <= queue_tail[granted_queue] + 3'd1;
      end
      if (grant_second && second_pop) begin
        reserved[second_queue][queue_head[second_queue]] <= 1'b0;
        qpop[second_queue] <= 1'b1;
      end
    end
  end

  // Credits arrive while the partition sleeps, so the counters run on the
  // ungated clock.
  always_ff @(posedge free_clk) begin
    for (int q = 0; q < 4; q++) begin
      if (rst) begin
        credits[q] <= 4'd0;
      end else begin
        credits[q] <= credits[q] + {3'd0, credit[q]} - {3'd0, take[q]};
      end
    end
  end

  // Count free rows of the output queues. The room for both rows of the next
  // op is registered, so the transfers at the pins reach no grant logic.
  assign opnd_free_next = opnd_free + OPND_BITS'(opnd_taken) - (take_opnd ? OPND_BITS'(2) : '0);
  assign mreq_free_next = mreq_free + MREQ_BITS'(mreq_taken) - (take_mreq ? MREQ_BITS'(2) : '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      opnd_free <= OPND_BITS'(OPND_SLOTS);
      mreq_free <= MREQ_BITS'(MREQ_SLOTS);
      opnd_room <= 1'b0;
      mreq_room <= 1'b0;
    end else begin
      opnd_free <= opnd_free_next;
      mreq_free <= mreq_free_next;
      opnd_room <= opnd_free_next >= OPND_BITS'(2);
      mreq_room <= mreq_free_next >= MREQ_BITS'(2);
    end
  end

  // set pending bits at row 0 and clear them as rows reach their banks
  always_comb begin
    pending_set = '0;
    pending_clear = '0;
    for (int w = 0; w < 8; w++) begin
      if (first[w] && writes_dst[w]) begin
        pending_set[w][2*head_op[w][OP_DST_HI:OP_DST_LO]] = 1'b1;
        pending_set[w][2*head_op[w][OP_DST_HI:OP_DST_LO]+1] = 1'b1;
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (drain[b]) begin
        pending_clear[drain_warp[b]][{drain_reg[b], drain_row[b]}] = 1'b1;
      end
    end
  end

  // report outstanding work
  always_comb begin
    load_wait = 8'h00;
    for (int q = 0; q < 4; q++) begin
      for (int s = 0; s < 8; s++) begin
        if (reserved[q][s] && filled[q][s] != 2'b11) begin
          load_wait[owner[q][s]] = 1'b1;
        end
      end
    end
  end

  for (genvar w = 0; w < 8; w++) begin : g_busy
    assign busy[w] = (pending[w] != 64'd0) || load_wait[w] || flight[w]
      || (second_pending && second_warp == 3'(w));
  end

  assign queued = reserved != '0;

  // count every granted row
  always_ff @(posedge clk) begin
    if (rst) begin
      issue <= 1'b0;
    end else begin
      issue <= grant;
    end
  end

  // Each warp's scoreboard and eligibility sit behind its own gate, open while
  // the warp is unparked or still has work in flight. The registered busy lags
  // by a cycle, which is safe because work only starts with a grant to an
  // unparked warp.
  for (genvar w = 0; w < 8; w++) begin : g_warp
    logic warp_clk;

    isu_clock_gate u_warp_gate (
      .clk(clk),
      .enable(rst | !park[w] | busy_q[w]),
      .test_enable(test_enable),
      .gated_clk(warp_clk)
    );

    // Eligibility is computed a cycle ahead. A warp granted row 0 now spends
    // the next slot on its row 1, so it is simply not eligible then.
    logic [63:0] pending_bits;
    logic eligible;

    always_ff @(posedge warp_clk) begin
      if (rst) begin
        pending_bits <= 64'd0;
        eligible <= 1'b0;
      end else begin
        pending_bits <= (pending_bits & ~pending_clear[w]) | pending_set[w];
        eligible <= head_valid[w] && !hazard[w] && !first[w];
      end
    end

    assign pending[w] = pending_bits;
    assign eligible_q[w] = eligible;
  end

endmodule
