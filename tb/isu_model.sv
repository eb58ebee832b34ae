// Angolar-ISU reference model

package isu_model;

  localparam int PARTITIONS = 6;
  localparam int WARPS = 8;
  localparam int QUEUES = 4;
  localparam int TOKENS = 8;
  localparam int REGS = 32;
  localparam int LANES = 16;

  typedef logic [511:0] row_t;
  typedef logic [1535:0] operands_t;
  typedef logic [63:0] op_t;

  // register map
  localparam logic [11:0] ADDR_IDENT = 12'h000;
  localparam logic [11:0] ADDR_SHAPE = 12'h004;
  localparam logic [11:0] ADDR_KIND = 12'h010;
  localparam logic [11:0] ADDR_PARK = 12'h030;
  localparam logic [11:0] ADDR_BUSY = 12'h050;
  localparam logic [11:0] ADDR_ISSUED = 12'h070;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h100;
  localparam logic [11:0] ADDR_BIST_STAT = 12'h104;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h110;

  localparam logic [31:0] IDENT_VALUE = 32'h4953_5501;
  localparam logic [31:0] SHAPE_VALUE = 32'h0008_0610;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A15_0001;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // the bench's own mark for a transfer that a reset cut off
  localparam logic [1:0] RESP_ABORTED = 2'b11;

  // BIST_STAT bits
  localparam int STAT_RUNNING = 0;
  localparam int STAT_DONE = 1;
  localparam int STAT_REFUSED = 3;
  localparam int STAT_DROPPED = 4;
  localparam int STAT_SOURCE = 5;

  // TAP instructions
  localparam logic [3:0] IR_EXTEST = 4'b0000;
  localparam logic [3:0] IR_SAMPLE = 4'b0001;
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_BIST_START = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // op kinds and third operand
  localparam logic [1:0] KIND_COMPUTE = 2'd0;
  localparam logic [1:0] KIND_LOAD = 2'd1;
  localparam logic [1:0] KIND_STORE = 2'd2;
  localparam logic [1:0] KIND_OTHER = 2'd3;
  localparam logic [1:0] SRC2_NONE = 2'd0;
  localparam logic [1:0] SRC2_REG = 2'd1;
  localparam logic [1:0] SRC2_POP = 2'd2;

  // op field access
  function automatic bit op_is_memory(op_t op);
    return op[63:62] == KIND_LOAD || op[63:62] == KIND_STORE;
  endfunction

  function automatic bit op_writes(op_t op);
    return !op_is_memory(op) && op[61];
  endfunction

  function automatic int op_dst(op_t op);
    return int'(op[60:56]);
  endfunction

  function automatic int op_queue(op_t op);
    return int'(op[36:35]);
  endfunction

  function automatic op_t make_op(logic [1:0] kind, bit dst_en, int dst,
                                  bit src0_en, int src0, bit src1_en, int src1,
                                  logic [1:0] src2_sel, int src2, int queue,
                                  logic [34:0] func);
    op_t op;
    op[63:62] = kind;
    op[61] = dst_en;
    op[60:56] = 5'(dst);
    op[55] = src0_en;
    op[54:50] = 5'(src0);
    op[49] = src1_en;
    op[48:44] = 5'(src1);
    op[43:42] = src2_sel;
    op[41:37] = 5'(src2);
    op[36:35] = 2'(queue);
    op[34:0] = func;
    return op;
  endfunction

  // compute op that writes dst from up to three sources
  function automatic op_t compute_op(int dst, int src0, int src1, logic [1:0] src2_sel,
                                     int src2, int queue, logic [34:0] func);
    return make_op(KIND_COMPUTE, 1'b1, dst, src0 >= 0, src0 < 0 ? 0 : src0,
                   src1 >= 0, src1 < 0 ? 0 : src1, src2_sel, src2, queue, func);
  endfunction

  function automatic op_t load_op(int address_reg, int queue, logic [15:0] mask,
                                  logic [18:0] func);
    return make_op(KIND_LOAD, 1'b0, 0, 1'b1, address_reg, 1'b0, 0, SRC2_NONE, 0, queue,
                   {func, mask});
  endfunction

  function automatic op_t store_op(int address_reg, int data_reg, logic [15:0] mask,
                                   logic [18:0] func);
    return make_op(KIND_STORE, 1'b0, 0, 1'b1, address_reg, 1'b1, data_reg, SRC2_NONE, 0, 0,
                   {func, mask});
  endfunction

  // mix one word for the lanes' result
  function automatic logic [31:0] mix_word(logic [31:0] seed);
    logic [31:0] x;
    x = seed ^ 32'h9E37_79B9;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    x = x * 32'h85EB_CA6B;
    return x ^ (x >> 16);
  endfunction

  // result row that the lanes write back
  function automatic row_t lane_result(op_t op, int partition, int warp, int row,
                                       operands_t operands);
    row_t result;
    logic [31:0] a, b, c, salt;
    salt = op[31:0] ^ {op[34:32], 29'd0} ^ (32'(partition) << 24) ^ (32'(warp) << 16)
           ^ (32'(row) << 8);
    for (int lane = 0; lane < LANES; lane++) begin
      a = operands[32*lane +: 32];
      b = operands[512 + 32*lane +: 32];
      c = operands[1024 + 32*lane +: 32];
      result[32*lane +: 32] = (a ^ {b[24:0], b[31:25]}) + c + mix_word(salt ^ 32'(lane));
    end
    return result;
  endfunction

  // first differing 32-bit word of two rows, for messages
  function automatic string row_difference(row_t expected, row_t seen);
    for (int lane = 0; lane < LANES; lane++) begin
      if (expected[32*lane +: 32] !== seen[32*lane +: 32]) begin
        return $sformatf("lane %0d expected %08h seen %08h", lane,
                         expected[32*lane +: 32], seen[32*lane +: 32]);
      end
    end
    return "rows equal";
  endfunction

  function automatic string op_text(op_t op);
    string kind_name;
    case (op[63:62])
      KIND_LOAD: kind_name = "load";
      KIND_STORE: kind_name = "store";
      default: kind_name = "compute";
    endcase
    return $sformatf("%s %016h (dst %0s%0d, src0 %0s%0d, src1 %0s%0d, src2 sel %0d r%0d, queue %0d)",
                     kind_name, op, op[61] ? "r" : "-", op[60:56], op[55] ? "r" : "-",
                     op[54:50], op[49] ? "r" : "-", op[48:44], op[43:42], op[41:37],
                     op[36:35]);
  endfunction

  // token reserved by one load
  class token_record;
    int partition;
    int queue;
    int slot;
    int index;
    row_t data[2];
    bit filled[2];
    bit popped;
  endclass

  // one op instance in one warp
  class op_record;
    op_t op;
    int partition;
    int warp;
    longint serial;
    op_record producer[3];
    int source_reg[3];
    bit source_used[3];
    row_t result[2];
    bit result_known[2];
    token_record token;
    int rows_seen;
  endclass

  // program order of one warp, wrapped in a class because the simulator mixes up arrays of queues
  class op_fifo;
    op_record items[$];

    function void push(op_record record);
      items.push_back(record);
    endfunction

    function void drop_head();
      void'(items.pop_front());
    endfunction

    function int size();
      return items.size();
    endfunction

    function op_record head();
      return items[0];
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // tokens of one queue in load order
  class token_list;
    token_record items[$];

    function void push(token_record token);
      items.push_back(token);
    endfunction

    function int size();
      return items.size();
    endfunction

    function token_record at(int index);
      return items[index];
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // cluster-wide prediction of the port traffic
  class cluster_model;
    string message;

    op_fifo compute_queue[PARTITIONS][WARPS];
    op_fifo memory_queue[PARTITIONS][WARPS];
    op_record last_writer[PARTITIONS][WARPS][REGS];
    row_t base_value[PARTITIONS][WARPS][REGS][2];
    bit base_known[PARTITIONS][WARPS][REGS][2];

    token_list tokens[PARTITIONS][QUEUES];
    token_record live[PARTITIONS][QUEUES][TOKENS];
    int pop_count[PARTITIONS][QUEUES];
    int load_count[PARTITIONS][QUEUES];

    op_record open_operand[PARTITIONS];
    op_record open_request[PARTITIONS];

    longint serial;
    longint ops_accepted;
    int unsigned rows_issued[PARTITIONS];
    longint request_rows[PARTITIONS];
    longint pending_ops;

    function new();
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int w = 0; w < WARPS; w++) begin
          compute_queue[p][w] = new;
          memory_queue[p][w] = new;
        end
        for (int q = 0; q < QUEUES; q++) tokens[p][q] = new;
      end
      forget_registers();
      reset();
    endfunction

    // cluster reset: programs and queues empty, registers keep unknown values
    function void reset();
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int w = 0; w < WARPS; w++) begin
          compute_queue[p][w].clear();
          memory_queue[p][w].clear();
          for (int r = 0; r < REGS; r++) last_writer[p][w][r] = null;
        end
        for (int q = 0; q < QUEUES; q++) begin
          tokens[p][q].clear();
          for (int s = 0; s < TOKENS; s++) live[p][q][s] = null;
          pop_count[p][q] = 0;
          load_count[p][q] = 0;
        end
        open_operand[p] = null;
        open_request[p] = null;
        rows_issued[p] = 0;
      end
      pending_ops = 0;
      forget_registers();
    endfunction

    // mark every register row unknown, as after BIST or an interrupted write
    function void forget_registers();
      for (int p = 0; p < PARTITIONS; p++)
        for (int w = 0; w < WARPS; w++)
          for (int r = 0; r < REGS; r++) begin
            base_known[p][w][r][0] = 0;
            base_known[p][w][r][1] = 0;
          end
    endfunction

    // an op accepted at the op port
    function void accept_op(op_t op, logic [5:0] partition_mask, logic [7:0] warp_mask);
      ops_accepted++;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (!partition_mask[p]) continue;
        for (int w = 0; w < WARPS; w++) begin
          op_record record;
          if (!warp_mask[w]) continue;
          record = new;
          record.op = op;
          record.partition = p;
          record.warp = w;
          record.serial = serial++;

          // source registers
          if (op_is_memory(op)) begin
            record.source_used[0] = 1;
            record.source_reg[0] = int'(op[54:50]);
            record.source_used[1] = op[63:62] == KIND_STORE;
            record.source_reg[1] = int'(op[48:44]);
          end else begin
            record.source_used[0] = op[55];
            record.source_reg[0] = int'(op[54:50]);
            record.source_used[1] = op[49];
            record.source_reg[1] = int'(op[48:44]);
            record.source_used[2] = op[43:42] == SRC2_REG;
            record.source_reg[2] = int'(op[41:37]);
          end
          for (int k = 0; k < 3; k++) begin
            if (record.source_used[k]) record.producer[k] = last_writer[p][w][record.source_reg[k]];
          end

          // destination and program order
          if (op_writes(op)) last_writer[p][w][op_dst(op)] = record;
          if (op_is_memory(op)) memory_queue[p][w].push(record);
          else compute_queue[p][w].push(record);
          pending_ops++;
        end
      end
    endfunction

    // register row as the op must read it, adopting an unknown base value
    function bit source_value(op_record record, int k, int row, row_t seen, output row_t value);
      int p = record.partition;
      int w = record.warp;
      int r = record.source_reg[k];
      if (record.producer[k] != null) begin
        if (!record.producer[k].result_known[row]) begin
          message = $sformatf("warp %0d read r%0d row %0d before the op that writes it issued",
                              w, r, row);
          return 0;
        end
        value = record.producer[k].result[row];
        return 1;
      end
      if (!base_known[p][w][r][row]) begin
        base_value[p][w][r][row] = seen;
        base_known[p][w][r][row] = 1;
      end
      value = base_value[p][w][r][row];
      return 1;
    endfunction

    // an operand row transferred at opnd<p>
    function bit check_operand(int p, operands_t data, op_t op, int warp, int row);
      op_record record;
      operands_t expected;
      row_t value;
      token_record token;
      if (open_operand[p] != null) begin
        record = open_operand[p];
        if (warp != record.warp || row != 1) begin
          message = $sformatf("opnd%0d: expected row 1 of warp %0d after its row 0, seen warp %0d row %0d",
                              p, record.warp, warp, row);
          return 0;
        end
      end else begin
        if (compute_queue[p][warp].size() == 0) begin
          message = $sformatf("opnd%0d: warp %0d row %0d op %016h with no compute op outstanding",
                              p, warp, row, op);
          return 0;
        end
        record = compute_queue[p][warp].head();
        if (row != 0) begin
          message = $sformatf("opnd%0d: warp %0d started %s with row 1", p, warp,
                              op_text(record.op));
          return 0;
        end
      end
      if (op !== record.op) begin
        message = $sformatf("opnd%0d: warp %0d row %0d op expected %016h seen %016h", p, warp,
                            row, record.op, op);
        return 0;
      end

      // expected operands
      expected = '0;
      for (int k = 0; k < 3; k++) begin
        if (record.source_used[k]) begin
          if (!source_value(record, k, row, data[512*k +: 512], value)) begin
            message = $sformatf("opnd%0d: %s", p, message);
            return 0;
          end
          expected[512*k +: 512] = value;
        end
      end
      if (op[43:42] == SRC2_POP) begin
        int q = op_queue(op);
        if (row == 0) begin
          if (pop_count[p][q] >= tokens[p][q].size()) begin
            message = $sformatf("opnd%0d: warp %0d popped queue %0d with no load issued for token %0d",
                                p, warp, q, pop_count[p][q]);
            return 0;
          end
          token = tokens[p][q].at(pop_count[p][q]);
          if (!token.filled[0] || !token.filled[1]) begin
            message = $sformatf("opnd%0d: warp %0d popped token %0d of queue %0d (slot %0d) before both rows returned",
                                p, warp, pop_count[p][q], q, token.slot);
            return 0;
          end
          record.token = token;
          pop_count[p][q]++;
        end
        token = record.token;
        expected[1024 +: 512] = token.data[row];
        if (row == 1) token.popped = 1;
      end
      for (int k = 0; k < 3; k++) begin
        if (data[512*k +: 512] !== expected[512*k +: 512]) begin
          message = $sformatf("opnd%0d: warp %0d row %0d of %s: operand %0d %s", p, warp, row,
                              op_text(op), k,
                              row_difference(expected[512*k +: 512], data[512*k +: 512]));
          return 0;
        end
      end

      // result that the lanes will write back
      if (op_writes(op)) begin
        record.result[row] = lane_result(op, p, warp, row, data);
        record.result_known[row] = 1;
      end
      record.rows_seen++;
      rows_issued[p]++;
      if (row == 1) begin
        compute_queue[p][warp].drop_head();
        open_operand[p] = null;
        pending_ops--;
      end else begin
        open_operand[p] = record;
      end
      return 1;
    endfunction

    // does the head memory op of a warp fit a row-0 request
    function bit request_fits(op_record record, bit write, row_t address, row_t data, int queue);
      row_t value;
      if (write != (record.op[63:62] == KIND_STORE)) return 0;
      if (!write && op_queue(record.op) != queue) return 0;
      if (record.producer[0] != null) begin
        if (!record.producer[0].result_known[0]) return 0;
        if (record.producer[0].result[0] !== address) return 0;
      end else if (base_known[record.partition][record.warp][record.source_reg[0]][0]) begin
        if (base_value[record.partition][record.warp][record.source_reg[0]][0] !== address) return 0;
      end
      if (write) begin
        if (record.producer[1] != null) begin
          if (!record.producer[1].result_known[0]) return 0;
          if (record.producer[1].result[0] !== data) return 0;
        end else if (base_known[record.partition][record.warp][record.source_reg[1]][0]) begin
          if (base_value[record.partition][record.warp][record.source_reg[1]][0] !== data) return 0;
        end
      end
      return 1;
    endfunction

    // what a head op would send as its row-0 address, for messages
    function string expected_address(op_record record, row_t address);
      int r = record.source_reg[0];
      if (record.producer[0] != null)
        return record.producer[0].result_known[0]
               ? row_difference(record.producer[0].result[0], address) : "address not yet computed";
      if (base_known[record.partition][record.warp][r][0])
        return row_difference(base_value[record.partition][record.warp][r][0], address);
      return "address unknown";
    endfunction

    // a request transferred at mem_req
    function bit check_request(bit write, row_t address, row_t data, logic [15:0] mask,
                               logic [8:0] tag);
      int p = int'(tag[8:6]);
      int q = int'(tag[5:4]);
      int slot = int'(tag[3:1]);
      int row = int'(tag[0]);
      op_record record;
      row_t value;
      if (p >= PARTITIONS) begin
        message = $sformatf("mem_req: tag %03h names partition %0d", tag, p);
        return 0;
      end
      if (open_request[p] != null) begin
        record = open_request[p];
        if (row != 1) begin
          message = $sformatf("mem_req: partition %0d sent row %0d where row 1 of warp %0d's %s was due",
                              p, row, record.warp, op_text(record.op));
          return 0;
        end
      end else begin
        string heads = "";
        if (row != 0) begin
          message = $sformatf("mem_req: partition %0d sent row 1 (tag %03h) with no row 0 before it",
                              p, tag);
          return 0;
        end
        for (int w = 0; w < WARPS; w++) begin
          if (memory_queue[p][w].size() == 0) continue;
          heads = {heads, $sformatf(" w%0d:%016h %s;", w, memory_queue[p][w].head().op,
                                    expected_address(memory_queue[p][w].head(), address))};
          if (record == null && request_fits(memory_queue[p][w].head(), write, address, data, q))
            record = memory_queue[p][w].head();
        end
        if (record == null) begin
          message = $sformatf("mem_req: partition %0d %s tag %03h matches no warp's next memory op (heads:%s)",
                              p, write ? "store" : "load", tag, heads == "" ? " none" : heads);
          return 0;
        end
      end

      // fields
      if (write != (record.op[63:62] == KIND_STORE)) begin
        message = $sformatf("mem_req: partition %0d warp %0d row %0d write bit %0d for %s", p,
                            record.warp, row, write, op_text(record.op));
        return 0;
      end
      if (mask !== record.op[15:0]) begin
        message = $sformatf("mem_req: partition %0d warp %0d row %0d mask expected %04h seen %04h",
                            p, record.warp, row, record.op[15:0], mask);
        return 0;
      end
      if (!source_value(record, 0, row, address, value)) begin
        message = $sformatf("mem_req: %s", message);
        return 0;
      end
      if (address !== value) begin
        message = $sformatf("mem_req: partition %0d warp %0d row %0d address of %s: %s", p,
                            record.warp, row, op_text(record.op), row_difference(value, address));
        return 0;
      end
      if (write) begin
        if (!source_value(record, 1, row, data, value)) begin
          message = $sformatf("mem_req: %s", message);
          return 0;
        end
        if (tag[5:1] !== 5'd0) begin
          message = $sformatf("mem_req: store of partition %0d warp %0d has tag %03h, expected %03h",
                              p, record.warp, tag, {3'(p), 5'd0, 1'(row)});
          return 0;
        end
      end else begin
        value = '0;
        if (q != op_queue(record.op)) begin
          message = $sformatf("mem_req: load of partition %0d warp %0d tag %03h names queue %0d, op queue %0d",
                              p, record.warp, tag, q, op_queue(record.op));
          return 0;
        end
      end
      if (data !== value) begin
        message = $sformatf("mem_req: partition %0d warp %0d row %0d data of %s: %s", p,
                            record.warp, row, op_text(record.op), row_difference(value, data));
        return 0;
      end

      // token of a load
      if (!write) begin
        if (row == 0) begin
          token_record token;
          if (live[p][q][slot] != null && !(live[p][q][slot].filled[0] && live[p][q][slot].filled[1])) begin
            message = $sformatf("mem_req: partition %0d queue %0d reused slot %0d while its earlier load was still outstanding",
                                p, q, slot);
            return 0;
          end
          token = new;
          token.partition = p;
          token.queue = q;
          token.slot = slot;
          token.index = load_count[p][q]++;
          tokens[p][q].push(token);
          live[p][q][slot] = token;
          record.token = token;
        end else if (slot != record.token.slot) begin
          message = $sformatf("mem_req: partition %0d queue %0d row 1 slot %0d, row 0 had slot %0d",
                              p, q, slot, record.token.slot);
          return 0;
        end
      end

      record.rows_seen++;
      rows_issued[p]++;
      request_rows[p]++;
      if (row == 1) begin
        memory_queue[p][record.warp].drop_head();
        open_request[p] = null;
        pending_ops--;
      end else begin
        open_request[p] = record;
      end
      return 1;
    endfunction

    // a load return driven by the L1
    function bit fill_return(logic [8:0] tag, row_t data);
      int p = int'(tag[8:6]);
      int q = int'(tag[5:4]);
      int slot = int'(tag[3:1]);
      int row = int'(tag[0]);
      token_record token = live[p][q][slot];
      if (token == null || token.filled[row]) begin
        message = $sformatf("mem_ret: tag %03h answers no outstanding load", tag);
        return 0;
      end
      token.data[row] = data;
      token.filled[row] = 1;
      return 1;
    endfunction

    function bit quiet();
      return pending_ops == 0;
    endfunction

    function int tokens_held(int p, int q);
      return load_count[p][q] - pop_count[p][q];
    endfunction

    // BUSY<p> once every op has issued and every write and return has landed
    function logic [31:0] busy_when_quiet(int p, logic [7:0] park);
      logic [31:0] value = '0;
      for (int w = 0; w < WARPS; w++) begin
        value[w] = compute_queue[p][w].size() != 0 || memory_queue[p][w].size() != 0;
      end
      for (int q = 0; q < QUEUES; q++) begin
        if (tokens_held(p, q) != 0) value[8] = 1;
      end
      value[9] = park == 8'hff && value[8:0] == 0;
      return value;
    endfunction

    function string pending_text();
      string text = "";
      int shown = 0;
      int hidden = 0;
      for (int p = 0; p < PARTITIONS; p++)
        for (int w = 0; w < WARPS; w++)
          for (int kind = 0; kind < 2; kind++) begin
            op_fifo fifo = kind == 0 ? compute_queue[p][w] : memory_queue[p][w];
            if (fifo.size() == 0) continue;
            if (shown < 4) begin
              text = {text, $sformatf(" p%0d.w%0d: %0d %s ops, next %s;", p, w, fifo.size(),
                                      kind == 0 ? "compute" : "memory", op_text(fifo.head().op))};
              shown++;
            end else begin
              hidden++;
            end
          end
      if (hidden != 0) text = {text, $sformatf(" and %0d more warps", hidden)};
      return text;
    endfunction
  endclass

  // AXI register file as the bench expects it
  class register_model;
    logic [7:0] kind[PARTITIONS];
    logic [7:0] park[PARTITIONS];

    function new();
      reset();
    endfunction

    function void reset();
      for (int p = 0; p < PARTITIONS; p++) begin
        kind[p] = 8'h00;
        park[p] = 8'hff;
      end
    endfunction

    // decode an address: 0 unmapped, 1 fixed value, 2 KIND, 3 PARK, 4 status
    function int decode(logic [11:0] address, output int index);
      logic [11:0] word = {address[11:2], 2'b00};
      index = 0;
      if (word == ADDR_IDENT || word == ADDR_SHAPE) return 1;
      if (word >= ADDR_KIND && word < ADDR_KIND + 24) begin
        index = int'((word - ADDR_KIND) >> 2);
        return 2;
      end
      if (word >= ADDR_PARK && word < ADDR_PARK + 24) begin
        index = int'((word - ADDR_PARK) >> 2);
        return 3;
      end
      if (word >= ADDR_BUSY && word < ADDR_BUSY + 24) begin
        index = int'((word - ADDR_BUSY) >> 2);
        return 4;
      end
      if (word >= ADDR_ISSUED && word < ADDR_ISSUED + 24) begin
        index = int'((word - ADDR_ISSUED) >> 2);
        return 5;
      end
      if (word == ADDR_BIST_CTRL) return 6;
      if (word == ADDR_BIST_STAT) return 7;
      if (word >= ADDR_BIST_FAIL && word < ADDR_BIST_FAIL + 20) begin
        index = int'((word - ADDR_BIST_FAIL) >> 2);
        return 8;
      end
      return 0;
    endfunction

    // apply a write to the writable registers
    function void write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      int index;
      case (decode(address, index))
        2: if (strobe[0]) kind[index] = data[7:0];
        3: if (strobe[0]) park[index] = data[7:0];
        default: ;
      endcase
    endfunction

    // value of a register whose content the bench knows exactly
    function bit known_read(logic [11:0] address, output logic [31:0] data,
                            output logic [1:0] response);
      int index;
      int region = decode(address, index);
      data = '0;
      response = region == 0 ? RESP_SLVERR : RESP_OKAY;
      case (region)
        0: return 1;
        1: data = {address[11:2], 2'b00} == ADDR_IDENT ? IDENT_VALUE : SHAPE_VALUE;
        2: data = {24'd0, kind[index]};
        3: data = {24'd0, park[index]};
        default: return 0;
      endcase
      return 1;
    endfunction
  endclass

endpackage
