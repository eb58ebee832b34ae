// Angolar-ISU top-level testbench

`timescale 1ns/1ps

module angolar_isu_tb;

  import isu_model::*;

  // run control
  real period_ns;
  string test_name;
  longint cycle_limit;
  longint cycle;
  bit finished;

  // clock, reset and test
  logic clk;
  logic rst_n;
  logic axi_phase;
  logic scan_en;
  logic test_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;
  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;

  // decoded ops
  logic op_valid;
  logic op_ready;
  logic [63:0] op_data;
  logic [5:0] op_partition_mask;
  logic [7:0] op_warp_mask;
  logic [47:0] op_space;

  // operands and writeback
  logic [5:0] opnd_valid;
  logic [5:0] opnd_ready;
  logic [1535:0] opnd_data [6];
  logic [63:0] opnd_op [6];
  logic [2:0] opnd_warp [6];
  logic [5:0] opnd_row;
  logic [5:0] wb_valid;
  logic [5:0] wb_ready;
  logic [511:0] wb_data [6];
  logic [2:0] wb_warp [6];
  logic [4:0] wb_reg [6];
  logic [5:0] wb_row;

  // memory
  logic mem_req_valid;
  logic mem_req_ready;
  logic mem_req_write;
  logic [511:0] mem_req_addr;
  logic [511:0] mem_req_data;
  logic [15:0] mem_req_mask;
  logic [8:0] mem_req_tag;
  logic mem_ret_valid;
  logic [511:0] mem_ret_data;
  logic [8:0] mem_ret_tag;
  logic mem_ret_credit;

  // AXI4-Lite
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // design under test
  angolar_isu dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_phase(axi_phase),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_data(op_data),
    .op_partition_mask(op_partition_mask),
    .op_warp_mask(op_warp_mask),
    .op_space(op_space),
    .opnd0_valid(opnd_valid[0]),
    .opnd0_ready(opnd_ready[0]),
    .opnd0_data(opnd_data[0]),
    .opnd0_op(opnd_op[0]),
    .opnd0_warp(opnd_warp[0]),
    .opnd0_row(opnd_row[0]),
    .wb0_valid(wb_valid[0]),
    .wb0_ready(wb_ready[0]),
    .wb0_data(wb_data[0]),
    .wb0_warp(wb_warp[0]),
    .wb0_reg(wb_reg[0]),
    .wb0_row(wb_row[0]),
    .opnd1_valid(opnd_valid[1]),
    .opnd1_ready(opnd_ready[1]),
    .opnd1_data(opnd_data[1]),
    .opnd1_op(opnd_op[1]),
    .opnd1_warp(opnd_warp[1]),
    .opnd1_row(opnd_row[1]),
    .wb1_valid(wb_valid[1]),
    .wb1_ready(wb_ready[1]),
    .wb1_data(wb_data[1]),
    .wb1_warp(wb_warp[1]),
    .wb1_reg(wb_reg[1]),
    .wb1_row(wb_row[1]),
    .opnd2_valid(opnd_valid[2]),
    .opnd2_ready(opnd_ready[2]),
    .opnd2_data(opnd_data[2]),
    .opnd2_op(opnd_op[2]),
    .opnd2_warp(opnd_warp[2]),
    .opnd2_row(opnd_row[2]),
    .wb2_valid(wb_valid[2]),
    .wb2_ready(wb_ready[2]),
    .wb2_data(wb_data[2]),
    .wb2_warp(wb_warp[2]),
    .wb2_reg(wb_reg[2]),
    .wb2_row(wb_row[2]),
    .opnd3_valid(opnd_valid[3]),
    .opnd3_ready(opnd_ready[3]),
    .opnd3_data(opnd_data[3]),
    .opnd3_op(opnd_op[3]),
    .opnd3_warp(opnd_warp[3]),
    .opnd3_row(opnd_row[3]),
    .wb3_valid(wb_valid[3]),
    .wb3_ready(wb_ready[3]),
    .wb3_data(wb_data[3]),
    .wb3_warp(wb_warp[3]),
    .wb3_reg(wb_reg[3]),
    .wb3_row(wb_row[3]),
    .opnd4_valid(opnd_valid[4]),
    .opnd4_ready(opnd_ready[4]),
    .opnd4_data(opnd_data[4]),
    .opnd4_op(opnd_op[4]),
    .opnd4_warp(opnd_warp[4]),
    .opnd4_row(opnd_row[4]),
    .wb4_valid(wb_valid[4]),
    .wb4_ready(wb_ready[4]),
    .wb4_data(wb_data[4]),
    .wb4_warp(wb_warp[4]),
    .wb4_reg(wb_reg[4]),
    .wb4_row(wb_row[4]),
    .opnd5_valid(opnd_valid[5]),
    .opnd5_ready(opnd_ready[5]),
    .opnd5_data(opnd_data[5]),
    .opnd5_op(opnd_op[5]),
    .opnd5_warp(opnd_warp[5]),
    .opnd5_row(opnd_row[5]),
    .wb5_valid(wb_valid[5]),
    .wb5_ready(wb_ready[5]),
    .wb5_data(wb_data[5]),
    .wb5_warp(wb_warp[5]),
    .wb5_reg(wb_reg[5]),
    .wb5_row(wb_row[5]),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_write(mem_req_write),
    .mem_req_addr(mem_req_addr),
    .mem_req_data(mem_req_data),
    .mem_req_mask(mem_req_mask),
    .mem_req_tag(mem_req_tag),
    .mem_ret_valid(mem_ret_valid),
    .mem_ret_data(mem_ret_data),
    .mem_ret_tag(mem_ret_tag),
    .mem_ret_credit(mem_ret_credit),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // models around the cluster
  int lane_ready[6];
  int lane_latency_min[6];
  int lane_latency_max[6];
  bit lane_reorder[6];
  int lane_pending[6];
  int memory_ready;
  int memory_latency_min;
  int memory_latency_max;
  bit memory_reorder;
  int memory_pending;
  int memory_credits;
  int axi_ready;

  for (genvar p = 0; p < 6; p++) begin : lanes
    isu_lanes_model #(
      .PARTITION(p)
    ) model (
      .clk(clk),
      .rst_n(rst_n),
      .opnd_valid(opnd_valid[p]),
      .opnd_ready(opnd_ready[p]),
      .opnd_data(opnd_data[p]),
      .opnd_op(opnd_op[p]),
      .opnd_warp(opnd_warp[p]),
      .opnd_row(opnd_row[p]),
      .wb_valid(wb_valid[p]),
      .wb_ready(wb_ready[p]),
      .wb_data(wb_data[p]),
      .wb_warp(wb_warp[p]),
      .wb_reg(wb_reg[p]),
      .wb_row(wb_row[p]),
      .ready_percent(lane_ready[p]),
      .latency_min(lane_latency_min[p]),
      .latency_max(lane_latency_max[p]),
      .reorder(lane_reorder[p]),
      .pending(lane_pending[p])
    );
  end

  isu_l1_model l1 (
    .clk(clk),
    .rst_n(rst_n),
    .mem_req_valid(mem_req_valid),
    .mem_req_ready(mem_req_ready),
    .mem_req_write(mem_req_write),
    .mem_req_tag(mem_req_tag),
    .mem_ret_valid(mem_ret_valid),
    .mem_ret_data(mem_ret_data),
    .mem_ret_tag(mem_ret_tag),
    .mem_ret_credit(mem_ret_credit),
    .ready_percent(memory_ready),
    .latency_min(memory_latency_min),
    .latency_max(memory_latency_max),
    .reorder(memory_reorder),
    .pending(memory_pending),
    .credits(memory_credits)
  );

  isu_axi_master axi (
    .clk(clk),
    .rst_n(rst_n),
    .axi_phase(axi_phase),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .ready_percent(axi_ready)
  );

  isu_tap_driver tap (
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n)
  );

  // clock
  initial begin
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // prediction and bookkeeping
  cluster_model model;
  register_model registers;

  // op source
  typedef struct {
    op_t op;
    logic [5:0] partitions;
    logic [7:0] warps;
  } port_op_t;

  port_op_t source_queue[$];
  bit source_obeys_space;
  bit source_presenting;
  port_op_t source_current;
  logic [47:0] space_seen;
  longint ops_sent;
  longint ops_withdrawn;
  longint op_accept_cycle;

  // intake rate of each partition, kept by the compliant source
  localparam int INTAKE_OPS = 4;
  localparam int INTAKE_WINDOW = 7;
  bit source_keeps_rate;
  longint intake_accepts[6][INTAKE_OPS];
  longint intake_free_cycle[6];

  // drive state, applied at the falling edge
  logic rst_n_next;
  logic op_valid_next;

  // tokens that the pushed program leaves in each queue
  int planned_tokens[6][4];

  // reset tracking
  localparam int RESET_UNDEFINED_CYCLES = 7;
  bit in_reset;
  bit checks_live;
  int resets_seen;
  longint reset_start_cycle;
  longint release_cycle;

  // watches that tests switch
  bit watch_op_ready;
  bit bist_at_release;
  bit trace;
  bit keep_going;
  int failures;
  bit watch_progress;
  bit watch_idle;
  bit bist_expected;
  logic [149:0] upset_srams;
  logic [2047:0] idle_snapshot;
  longint last_progress_cycle;

  // status lag and instruction edge watches, served by the probes
  bit status_lag_probe;
  bit status_lag;
  realtime status_lag_end_edge;
  realtime status_lag_start_edge;
  bit watch_instruction_edge;

  // never assigned, so it shows whether the run started from random values
  logic [63:0] power_up_noise;

  // probes for timing checks
  longint operand_cycle[6][8][2];
  longint request_cycle[6][2];
  longint writeback_cycle[6][8];
  longint rows_at_port[6];
  longint op_ready_low_run;
  longint op_ready_low_longest;
  int op_ready_falls;

  // op_ready stalls while every selected warp has room
  localparam int OP_STALL_LIMIT = 4 * 8 + 2;
  localparam int OPS_UNDELIVERED = 2 + 4;
  logic [47:0] recent_selections[$];
  longint op_stall_run;
  longint op_stall_longest;

  // round robin of the memory port under full load
  bit watch_round_robin;
  int request_history[6];
  int requests_in_order;

  // previous samples for the hold rules
  logic [5:0] opnd_valid_last;
  logic [5:0] opnd_ready_last;
  logic [5:0] wb_valid_last;
  // runs of cycles in which wb_ready stays low with a row presented
  int writeback_closed_run[6];
  int writeback_closed_longest;
  logic [5:0] wb_ready_last;

  // set while no op reads a bank, so that every bank queue drains a row each cycle
  bit watch_wb_open;
  longint wb_rows_open;
  logic [1535:0] opnd_data_last [6];
  logic [63:0] opnd_op_last [6];
  logic [2:0] opnd_warp_last [6];
  logic [5:0] opnd_row_last;
  logic mem_req_valid_last;
  logic mem_req_ready_last;
  logic [1552:0] mem_req_last;
  logic [39:0] axi_out_last;
  logic axi_phase_last;
  logic rst_n_last;
  bit write_seen_last;
  bit write_edge_live_last;
  logic op_ready_last;

  // with +keep_going a run reports every failure and still ends in BENCH FAIL
  function automatic void fail(string text);
    if (!finished) begin
      $display("BENCH FAIL cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
      failures++;
      if (!keep_going || failures > 40) begin
        finished = 1;
        $finish;
      end
    end
  endfunction

  function automatic logic [1552:0] request_payload();
    return {mem_req_write, mem_req_addr, mem_req_data, mem_req_mask, mem_req_tag};
  endfunction

  function automatic logic [39:0] axi_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
            s_axi_rvalid, s_axi_rdata, s_axi_rresp};
  endfunction

  // every output but the scan chains and tdo, for the idle watch
  function automatic logic [2047:0] output_snapshot();
    logic [2047:0] value = '0;
    value[47:0] = op_space;
    value[48] = op_ready;
    value[54:49] = opnd_valid;
    value[60:55] = wb_ready;
    value[61] = mem_req_valid;
    value[62] = mem_ret_credit;
    value[102:63] = axi_outputs();
    for (int p = 0; p < 6; p++) value[103 + 64*p +: 64] = opnd_op[p];
    value[495:487] = mem_req_tag;
    value[511:496] = mem_req_mask;
    return value;
  endfunction

  function automatic logic [47:0] selected_warps(logic [5:0] partitions, logic [7:0] warps);
    logic [47:0] value = '0;
    for (int p = 0; p < 6; p++)
      if (partitions[p]) value[8*p +: 8] = warps;
    return value;
  endfunction

  // an op accepted in cycle at keeps both limits of the intake rate in every selected partition
  function automatic bit intake_allows(logic [5:0] partitions, logic [7:0] warps, longint at);
    if (warps == 0) return 1;
    for (int p = 0; p < 6; p++) begin
      if (!partitions[p]) continue;
      if (intake_accepts[p][INTAKE_OPS - 1] > at - INTAKE_WINDOW || at < intake_free_cycle[p]) return 0;
    end
    return 1;
  endfunction

  function automatic bit busy();
    int lanes_busy = 0;
    for (int p = 0; p < 6; p++) lanes_busy += lane_pending[p];
    return !model.quiet() || lanes_busy != 0 || memory_pending != 0 || source_queue.size() != 0
           || source_presenting;
  endfunction

  initial begin
    model = new;
    registers = new;
    cycle = 0;
    finished = 0;
    source_obeys_space = 1;
    source_keeps_rate = 0;
    source_presenting = 0;
    for (int p = 0; p < 6; p++) begin
      intake_free_cycle[p] = 0;
      for (int i = 0; i < INTAKE_OPS; i++) intake_accepts[p][i] = -INTAKE_WINDOW;
    end
    space_seen = '0;
    ops_sent = 0;
    ops_withdrawn = 0;
    in_reset = 0;
    checks_live = 0;
    resets_seen = 0;
    watch_op_ready = 0;
    bist_at_release = 0;
    watch_progress = 1;
    watch_idle = 0;
    bist_expected = 0;
    upset_srams = '0;
    watch_round_robin = 0;
    watch_wb_open = 0;
    wb_rows_open = 0;
    requests_in_order = 0;
    status_lag = 0;
    status_lag_end_edge = 0;
    status_lag_start_edge = 0;
    watch_instruction_edge = 0;
    last_progress_cycle = 0;
    op_ready_low_run = 0;
    op_ready_low_longest = 0;
    op_ready_falls = 0;
    op_stall_run = 0;
    op_stall_longest = 0;
    for (int p = 0; p < 6; p++) begin
      rows_at_port[p] = 0;
      request_cycle[p][0] = 0;
      request_cycle[p][1] = 0;
      for (int q = 0; q < 4; q++) planned_tokens[p][q] = 0;
      for (int w = 0; w < 8; w++) begin
        operand_cycle[p][w][0] = 0;
        operand_cycle[p][w][1] = 0;
        writeback_cycle[p][w] = 0;
      end
      lane_ready[p] = 100;
      lane_latency_min[p] = 4;
      lane_latency_max[p] = 4;
      lane_reorder[p] = 0;
    end
    memory_ready = 100;
    memory_latency_min = 20;
    memory_latency_max = 20;
    memory_reorder = 0;
    axi_ready = 100;
    rst_n = 1'b0;
    rst_n_next = 1'b0;
    axi_phase = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    op_valid = 1'b0;
    op_valid_next = 1'b0;
    op_data = '0;
    op_partition_mask = '0;
    op_warp_mask = '0;
    mem_req_valid_last = 1'b0;
    opnd_valid_last = '0;
    wb_valid_last = '0;
    for (int p = 0; p < 6; p++) writeback_closed_run[p] = 0;
    writeback_closed_longest = 0;
    rst_n_last = 1'b0;
  end

  // sample every port before the edge acts
  always @(posedge clk) begin
    cycle++;

    // reset entry and release
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1;
        resets_seen++;
        reset_start_cycle = cycle;
        model.reset();
        registers.reset();
        source_presenting = 0;
        recent_selections.delete();
        if (checks_live) $display("[%0d] reset asserted", cycle);
      end

      // quiet from the eighth cycle of a reset, the first seven being undefined
      if (checks_live && cycle - reset_start_cycle >= RESET_UNDEFINED_CYCLES) begin
        if (op_valid && op_ready || (opnd_valid & opnd_ready) != 0 || (wb_valid & wb_ready) != 0
            || mem_req_valid && mem_req_ready || s_axi_awvalid && s_axi_awready
            || s_axi_wvalid && s_axi_wready || s_axi_arvalid && s_axi_arready
            || s_axi_bvalid && s_axi_bready || s_axi_rvalid && s_axi_rready)
          fail($sformatf("transfer accepted in reset cycle %0d (counted from 0)", cycle - reset_start_cycle));
        if (op_ready || wb_ready != 0 || opnd_valid != 0 || mem_req_valid || mem_ret_credit
            || s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
          fail($sformatf("output active in reset cycle %0d (counted from 0): op_ready %b wb_ready %b opnd_valid %b mem_req_valid %b mem_ret_credit %b awready %b wready %b arready %b bvalid %b rvalid %b",
                         cycle - reset_start_cycle, op_ready, wb_ready, opnd_valid, mem_req_valid,
                         mem_ret_credit, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                         s_axi_rvalid));
      end
    end else if (in_reset) begin
      in_reset = 0;
      release_cycle = cycle;
      checks_live = 1;
      last_progress_cycle = cycle;
    end

    // ready within 12 cycles of the release, unless a BIST started at the release holds op_ready low
    if (checks_live && rst_n && cycle == release_cycle + 12 && !op_ready && !bist_at_release)
      fail("op_ready still low 12 cycles after rst_n rose");

    if (checks_live && rst_n) begin

      // op port
      // the op source keeps the op_space rule in every cycle that it presents
      if (op_valid && source_obeys_space && rst_n_last) begin
        automatic logic [47:0] needed = selected_warps(op_partition_mask, op_warp_mask);
        if (((space_seen | op_space) & needed) != needed)
          fail($sformatf("bench error: op presented with op_space %012h now and %012h a cycle before, selected warps %012h",
                         op_space, space_seen, needed));
      end

      // op_ready low while every selected warp has room
      if (op_valid && !op_ready && cycle > release_cycle + 12) begin
        automatic logic [47:0] waiting = selected_warps(op_partition_mask, op_warp_mask);
        foreach (recent_selections[i]) waiting |= recent_selections[i];
        if ((op_space & waiting) == waiting) begin
          op_stall_run++;
          if (op_stall_run > op_stall_longest) op_stall_longest = op_stall_run;
          if (op_stall_run == OP_STALL_LIMIT + 1)
            fail($sformatf("op_ready low for more than %0d cycles while every selected warp has room (op_space %012h, waiting warps %012h)",
                           OP_STALL_LIMIT, op_space, waiting));
        end else begin
          op_stall_run = 0;
        end
      end else begin
        op_stall_run = 0;
      end

      if (op_valid && op_ready) begin
        if (source_keeps_rate && source_obeys_space && !intake_allows(op_partition_mask, op_warp_mask, cycle))
          fail($sformatf("bench error: op for partitions %02h warps %02h accepted faster than the intake rate allows",
                         op_partition_mask, op_warp_mask));
        if (op_warp_mask != 0)
          for (int p = 0; p < 6; p++) begin
            if (!op_partition_mask[p]) continue;
            for (int i = INTAKE_OPS - 1; i > 0; i--) intake_accepts[p][i] = intake_accepts[p][i - 1];
            intake_accepts[p][0] = cycle;
            intake_free_cycle[p] = (intake_free_cycle[p] > cycle ? intake_free_cycle[p] : cycle)
                                   + $countones(op_warp_mask);
          end
        recent_selections.push_back(selected_warps(op_partition_mask, op_warp_mask));
        if (recent_selections.size() > OPS_UNDELIVERED) void'(recent_selections.pop_front());
        model.accept_op(op_data, op_partition_mask, op_warp_mask);
        if (trace) $display("[%0d] op %016h partitions %02h warps %02h", cycle, op_data, op_partition_mask, op_warp_mask);
        source_presenting = 0;
        ops_sent++;
        op_accept_cycle = cycle;
        last_progress_cycle = cycle;
      end
      if (watch_op_ready && !op_ready && op_ready_last && cycle > release_cycle + 12)
        fail($sformatf("op_ready fell for a source that follows the op_space rule (op_valid %b, op_space %012h)",
                       op_valid, op_space));

      // operand rows and the hold rule
      for (int p = 0; p < 6; p++) begin
        if (opnd_valid_last[p] && !opnd_ready_last[p] && rst_n_last) begin
          if (!opnd_valid[p] || opnd_data[p] !== opnd_data_last[p] || opnd_op[p] !== opnd_op_last[p]
              || opnd_warp[p] !== opnd_warp_last[p] || opnd_row[p] !== opnd_row_last[p])
            fail($sformatf("opnd%0d changed while valid and not ready", p));
        end
        if (opnd_valid[p] && opnd_ready[p]) begin
          if (trace) $display("[%0d] opnd%0d warp %0d row %0d op %016h", cycle, p, opnd_warp[p], opnd_row[p], opnd_op[p]);
          if (!model.check_operand(p, opnd_data[p], opnd_op[p], int'(opnd_warp[p]), int'(opnd_row[p])))
            fail(model.message);
          operand_cycle[p][opnd_warp[p]][opnd_row[p]] = cycle;
          rows_at_port[p]++;
          last_progress_cycle = cycle;
        end
        if (wb_valid[p] && wb_ready[p]) begin
          writeback_cycle[p][wb_warp[p]] = cycle;
          last_progress_cycle = cycle;
          if (watch_wb_open) wb_rows_open++;
        end
        if (watch_wb_open && wb_valid[p] && !wb_ready[p])
          fail($sformatf("wb%0d_ready low with a row presented (warp %0d r%0d row %0d, bank %0d) while no op reads a bank",
                         p, wb_warp[p], wb_reg[p], wb_row[p], (int'(wb_reg[p]) + int'(wb_row[p]) + int'(wb_warp[p])) % 4));

        // wb_ready low for one cycle at a time while a row waits
        if (wb_valid[p] && !wb_ready[p] && rst_n_last && cycle > release_cycle + 12) begin
          writeback_closed_run[p]++;
          if (writeback_closed_run[p] > writeback_closed_longest) begin
            writeback_closed_longest = writeback_closed_run[p];
            $display("[%0d] longest run of wb_ready low with a row presented so far: %0d cycles", cycle,
                     writeback_closed_longest);
          end
          if (writeback_closed_run[p] == 2)
            fail($sformatf("wb%0d_ready low in two cycles in a row with a row presented in both (warp %0d r%0d row %0d)",
                           p, wb_warp[p], wb_reg[p], wb_row[p]));
        end else begin
          writeback_closed_run[p] = 0;
        end
      end

      // memory requests and the hold rule
      if (mem_req_valid_last && !mem_req_ready_last && rst_n_last) begin
        if (!mem_req_valid || request_payload() !== mem_req_last)
          fail("mem_req changed while valid and not ready");
      end
      if (mem_req_valid && mem_req_ready) begin
        if (trace) $display("[%0d] mem_req write %0d tag %03h mask %04h address %08h", cycle, mem_req_write, mem_req_tag, mem_req_mask, mem_req_addr[31:0]);
        if (!model.check_request(mem_req_write, mem_req_addr, mem_req_data, mem_req_mask, mem_req_tag))
          fail(model.message);
        if (mem_req_tag[8:6] < 6) begin
          request_cycle[mem_req_tag[8:6]][mem_req_tag[0]] = cycle;
          rows_at_port[mem_req_tag[8:6]]++;
        end

        // six requests in a row under full load come from six partitions
        if (watch_round_robin) begin
          for (int i = 5; i > 0; i--) request_history[i] = request_history[i - 1];
          request_history[0] = int'(mem_req_tag[8:6]);
          if (++requests_in_order >= 6)
            for (int i = 0; i < 6; i++)
              for (int j = i + 1; j < 6; j++)
                if (request_history[i] == request_history[j])
                  fail($sformatf("partition %0d got two of six requests in a row under full load (last six %0d %0d %0d %0d %0d %0d)",
                                 request_history[i], request_history[5], request_history[4],
                                 request_history[3], request_history[2], request_history[1],
                                 request_history[0]));
        end
        last_progress_cycle = cycle;
      end

      // load returns
      if (mem_ret_valid) begin
        if (trace) $display("[%0d] mem_ret tag %03h data %08h", cycle, mem_ret_tag, mem_ret_data[31:0]);
        if (!model.fill_return(mem_ret_tag, mem_ret_data)) fail(model.message);
        last_progress_cycle = cycle;
      end

      // op_ready low periods, which BIST alone causes in most runs
      if (!op_ready) begin
        op_ready_low_run++;
        if (op_ready_last) op_ready_falls++;
        if (op_ready_low_run > op_ready_low_longest) op_ready_low_longest = op_ready_low_run;
      end else begin
        op_ready_low_run = 0;
      end

      // outputs frozen while idle
      if (watch_idle && output_snapshot() !== idle_snapshot)
        fail("an output changed while every warp was parked and idle");

      // progress
      if (watch_progress && busy() && cycle - last_progress_cycle == 3000)
        fail($sformatf("no transfer for 3000 cycles with work outstanding:%s", model.pending_text()));
    end

    // AXI outputs move only on the AXI clock, apart from the asynchronous reset
    if (checks_live && rst_n && rst_n_last && axi_outputs() !== axi_out_last && !axi_phase_last)
      fail("an AXI output changed on a clk edge that was not a clk_axi edge");

    // Write readies as the slave's handshake states them: awready and wready
    // together, high for the one AXI cycle after an edge that saw awvalid and
    // wvalid high with the readies low and no write answer waiting. Rising is
    // required only from 24 cycles after the release, once the spine's AXI
    // registers are out of reset.
    if (axi_phase) begin
      if (checks_live && rst_n && write_edge_live_last) begin
        if (s_axi_awready !== s_axi_wready)
          fail($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
        if (s_axi_awready && !write_seen_last)
          fail("write readies high after an AXI edge that did not see awvalid and wvalid high with the readies low and no write answer waiting");
        if (!s_axi_awready && write_seen_last && cycle > release_cycle + 24)
          fail("write readies low after an AXI edge that saw awvalid and wvalid high with the readies low and no write answer waiting");
      end
      write_seen_last = s_axi_awvalid && s_axi_wvalid && !s_axi_awready && !s_axi_bvalid;
      write_edge_live_last = checks_live && rst_n;
    end

    // global watchdog
    if (cycle > cycle_limit) fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));

    // keep this edge's samples
    opnd_valid_last = opnd_valid;
    opnd_ready_last = opnd_ready;
    wb_valid_last = wb_valid;
    wb_ready_last = wb_ready;
    opnd_row_last = opnd_row;
    for (int p = 0; p < 6; p++) begin
      opnd_data_last[p] = opnd_data[p];
      opnd_op_last[p] = opnd_op[p];
      opnd_warp_last[p] = opnd_warp[p];
    end
    mem_req_valid_last = mem_req_valid;
    mem_req_ready_last = mem_req_ready;
    mem_req_last = request_payload();
    axi_out_last = axi_outputs();
    axi_phase_last = axi_phase;
    rst_n_last = rst_n;
    op_ready_last = op_ready;

    // op source with a registered copy of op_space
    // Sample op_space before the decision, so that an op presented in the next cycle rests on the bit of the
    // cycle just before it and a full warp is never overfilled by a second cycle of lag.
    space_seen = op_space;

    // The rule holds in every cycle that an op is presented, so an op still waiting for op_ready is withdrawn
    // once a selected warp's bit falls, and presented again when the bits are back.
    if (rst_n && source_presenting && source_obeys_space) begin
      automatic logic [47:0] held = selected_warps(source_current.partitions, source_current.warps);
      if ((space_seen & held) != held) begin
        source_queue.push_front(source_current);
        source_presenting = 0;
        ops_withdrawn++;
      end
    end

    if (!rst_n) begin
      op_valid_next = 1'b0;
    end else if (!source_presenting && source_queue.size() != 0) begin
      automatic logic [47:0] needed = selected_warps(source_queue[0].partitions, source_queue[0].warps);
      automatic bit rate_room = !source_keeps_rate
                                || intake_allows(source_queue[0].partitions, source_queue[0].warps, cycle + 1);
      if (!source_obeys_space || ((space_seen & needed) == needed && rate_room)) begin
        source_current = source_queue.pop_front();
        source_presenting = 1;
      end
    end
    op_valid_next = rst_n && source_presenting;
  end

  // drive the inputs away from the active edge
  always @(negedge clk) begin
    rst_n <= rst_n_next;
    axi_phase <= ~axi_phase;
    op_valid <= op_valid_next;
    if (op_valid_next) begin
      op_data <= source_current.op;
      op_partition_mask <= source_current.partitions;
      op_warp_mask <= source_current.warps;
    end
  end

  // test steps, kept in a class so that the simulator compiles each as its own function
  class bench_steps;

    // waiting
    task cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task wait_ready();
      repeat (13) @(posedge clk);
    endtask

    // first reset, from whatever state the cluster powered up in
    task power_up(logic release_phase);
      fork
        tap.hold_trst(25.0);
      join_none
      repeat (16) @(posedge clk);
      while (~axi_phase != release_phase) @(posedge clk);
      rst_n_next = 1'b1;
      @(negedge clk);
      wait_ready();
      $display("[%0d] out of the first reset, axi_phase %0b at the release", cycle, release_phase);
    endtask

    // rst_n low for exactly length rising edges, released with axi_phase at release_phase
    realtime rst_n_fall_time;
    task apply_reset(int length, logic release_phase, bit with_trst);
      @(posedge clk);
      while (((~axi_phase) ^ 1'(length % 2)) != release_phase) @(posedge clk);
      source_queue.delete();
      for (int p = 0; p < 6; p++)
        for (int q = 0; q < 4; q++) planned_tokens[p][q] = 0;
      rst_n_next = 1'b0;
      if (with_trst) begin
        fork
          tap.hold_trst(25.0);
        join_none
      end
      @(negedge clk);
      rst_n_fall_time = $realtime;
      repeat (length) @(posedge clk);
      rst_n_next = 1'b1;
      @(negedge clk);
    endtask

    // register access
    task axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                             logic [1:0] expected);
      logic [1:0] response;
      axi.write(address, data, strobe, response);
      if (response !== expected)
        fail($sformatf("write of %08h to %03h answered %0d, expected %0d", data, address, response,
                       expected));
      registers.write(address, data, strobe);
    endtask

    task axi_expect(logic [11:0] address, logic [31:0] expected, logic [1:0] expected_response);
      logic [31:0] data;
      logic [1:0] response;
      axi.read(address, data, response);
      if (response !== expected_response || data !== expected)
        fail($sformatf("read of %03h gave %08h response %0d, expected %08h response %0d", address, data,
                       response, expected, expected_response));
    endtask

    task axi_value(logic [11:0] address, output logic [31:0] data);
      logic [1:0] response;
      axi.read(address, data, response);
      if (response !== RESP_OKAY) fail($sformatf("read of %03h answered %0d", address, response));
    endtask

    task check_known(logic [11:0] address);
      logic [31:0] data;
      logic [1:0] response;
      if (!registers.known_read(address, data, response))
        fail($sformatf("bench error: %03h has no fixed value", address));
      axi_expect(address, data, response);
    endtask

    // park or unpark, then wait until it has reached the partition
    task set_park(int p, logic [7:0] value);
      axi_write(ADDR_PARK + 12'(4 * p), {24'd0, value}, 4'b0001, RESP_OKAY);
      cycles(8);
    endtask

    task set_kind(int p, logic [7:0] value);
      axi_write(ADDR_KIND + 12'(4 * p), {24'd0, value}, 4'b0001, RESP_OKAY);
      cycles(8);
    endtask

    task park_all(logic [7:0] value);
      for (int p = 0; p < 6; p++)
        axi_write(ADDR_PARK + 12'(4 * p), {24'd0, value}, 4'b0001, RESP_OKAY);
      cycles(8);
    endtask

    task kind_all(logic [7:0] value);
      for (int p = 0; p < 6; p++)
        axi_write(ADDR_KIND + 12'(4 * p), {24'd0, value}, 4'b0001, RESP_OKAY);
      cycles(8);
    endtask

    // op source queue
    function void push(op_t op, logic [5:0] partitions, logic [7:0] warps);
      port_op_t entry;
      entry.op = op;
      entry.partitions = partitions;
      entry.warps = warps;
      source_queue.push_back(entry);
    endfunction

    function logic [34:0] random_function();
      return {$urandom, $urandom};
    endfunction

    function logic [15:0] random_mask();
      logic [15:0] mask = 16'($urandom);
      return mask == 0 ? 16'hffff : mask;
    endfunction

    // give registers 0 to count-1 a value in every selected warp
    function void init_registers(logic [5:0] partitions, logic [7:0] warps, int count);
      for (int r = 0; r < count; r++)
        push(compute_op(r, -1, -1, SRC2_NONE, 0, 0, random_function()), partitions, warps);
    endfunction

    // wait until every op has issued and every write and return has landed
    task wait_quiet(int limit);
      int waited = 0;
      while (busy()) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("traffic did not finish within %0d cycles:%s", limit, model.pending_text()));
          return;
        end
      end
      cycles(24);
    endtask

    // ISSUED and BUSY against the model
    task check_status();
      for (int p = 0; p < 6; p++) begin
        axi_expect(ADDR_ISSUED + 12'(4 * p), model.rows_issued[p], RESP_OKAY);
        axi_expect(ADDR_BUSY + 12'(4 * p), model.busy_when_quiet(p, registers.park[p]), RESP_OKAY);
      end
      $display("[%0d] ISSUED and BUSY match in all partitions (rows %0d %0d %0d %0d %0d %0d)", cycle,
               model.rows_issued[0], model.rows_issued[1], model.rows_issued[2], model.rows_issued[3],
               model.rows_issued[4], model.rows_issued[5]);
    endtask

    function logic [7:0] random_subset(logic [7:0] allowed);
      logic [7:0] value;
      do value = 8'($urandom) & allowed; while (value == 0);
      return value;
    endfunction

    // mostly one partition, sometimes several
    function logic [5:0] random_partitions();
      logic [5:0] value;
      if ($urandom_range(3, 0) == 0) begin
        do value = 6'($urandom); while (value == 0);
      end else begin
        value = 6'(1 << $urandom_range(5, 0));
      end
      return value;
    endfunction

    // one block of the sustained mix: 3 loads to warps 0 and 1, 5 compute ops to warps 2 to 7
    function void workload_block(int block, ref int compute_index, input bit pop_only);
      int queue = block % 4;
      int previous = (block + 3) % 4;
      for (int i = 0; i < 3; i++)
        push(load_op((block + i) % 8, queue, random_mask(), 19'($urandom)), 6'h3f, 8'h03);
      for (int i = 0; i < (pop_only ? 1 : 5); i++) begin
        int k = compute_index++;
        bit pop = i == 0 && block > 0;
        if (pop_only && !pop) continue;
        push(compute_op(k % 8, (k + 3) % 8, (k + 4) % 8, pop ? SRC2_POP : SRC2_NONE, 0, previous,
                        random_function()), 6'h3f, 8'hfc);
      end
    endfunction

    // pop the tokens of the last block
    function void workload_tail(int blocks, ref int compute_index);
      int k = compute_index++;
      push(compute_op(k % 8, (k + 3) % 8, (k + 4) % 8, SRC2_POP, 0, (blocks - 1) % 4,
                      random_function()), 6'h3f, 8'hfc);
    endfunction

    // random rounds in which pops take only tokens of earlier rounds and no queue needs more than 8
    function void random_program(int rounds, int loads_per_round, int ops_per_round,
                                           int register_pool, int three_source_percent,
                                           int pop_percent);
      for (int round = 0; round < rounds; round++) begin
        int tokens_before[6][4];
        int loads[6][4];
        int pops[6][4];
        for (int p = 0; p < 6; p++)
          for (int q = 0; q < 4; q++) begin
            tokens_before[p][q] = planned_tokens[p][q];
            loads[p][q] = 0;
            pops[p][q] = 0;
          end

        // loads from the access warps
        for (int i = 0; i < loads_per_round; i++) begin
          int q = $urandom_range(3, 0);
          logic [5:0] partitions = random_partitions();
          logic [7:0] warps = random_subset(8'h03);
          int count = $countones(warps);
          bit fits = 1;
          for (int p = 0; p < 6; p++)
            if (partitions[p] && tokens_before[p][q] + loads[p][q] + count > 8) fits = 0;
          if (!fits) continue;
          for (int p = 0; p < 6; p++)
            if (partitions[p]) loads[p][q] += count;
          push(make_op(KIND_LOAD, $urandom_range(3, 0) == 0, $urandom_range(31, 0), 1'b1,
                       $urandom_range(register_pool - 1, 0), $urandom_range(1, 0) == 0,
                       $urandom_range(31, 0), SRC2_NONE, $urandom_range(31, 0), q,
                       {19'($urandom), random_mask()}),
               partitions, warps);
        end

        // compute ops, stores and empty masks
        for (int i = 0; i < ops_per_round; i++) begin
          int choice = $urandom_range(99, 0);
          logic [5:0] partitions = random_partitions();
          logic [7:0] warps = random_subset(8'hfc);
          if (choice < 4) begin
            push(compute_op(0, 1, 2, SRC2_NONE, 0, 0, random_function()),
                 choice < 2 ? 6'd0 : partitions, choice < 2 ? warps : 8'd0);
          end else if (choice < 14) begin
            push(store_op($urandom_range(register_pool - 1, 0), $urandom_range(register_pool - 1, 0),
                          random_mask(), 19'($urandom)),
                 partitions, random_subset(8'hff));
          end else begin
            logic [1:0] kind = $urandom_range(9, 0) == 0 ? KIND_OTHER : KIND_COMPUTE;
            int src0 = $urandom_range(register_pool - 1, 0);
            int src1 = $urandom_range(register_pool - 1, 0);
            logic [1:0] third = SRC2_NONE;
            int queue = $urandom_range(3, 0);
            int count = $countones(warps);

            // a pop only where every selected partition has a token from an earlier round
            if (int'($urandom_range(99, 0)) < pop_percent) begin
              bit fits = 1;
              for (int p = 0; p < 6; p++)
                if (partitions[p] && pops[p][queue] + count > tokens_before[p][queue]) fits = 0;
              if (fits) begin
                third = SRC2_POP;
                for (int p = 0; p < 6; p++)
                  if (partitions[p]) pops[p][queue] += count;
              end
            end
            if (third == SRC2_NONE && int'($urandom_range(99, 0)) < three_source_percent)
              third = SRC2_REG;
            if (third == SRC2_NONE && $urandom_range(7, 0) == 0) third = 2'd3;
            push(make_op(kind, $urandom_range(99, 0) < 85, $urandom_range(register_pool - 1, 0),
                         $urandom_range(99, 0) < 80, src0, $urandom_range(99, 0) < 70, src1, third,
                         $urandom_range(register_pool - 1, 0), queue, random_function()),
                 partitions, warps);
          end
        end

        for (int p = 0; p < 6; p++)
          for (int q = 0; q < 4; q++) planned_tokens[p][q] = tokens_before[p][q] + loads[p][q] - pops[p][q];
      end
    endfunction

    // read registers 0 to count-1 of every warp, so that a wrong last write shows
    function void read_back_registers(int count);
      for (int r = 0; r < count; r += 2)
        push(make_op(KIND_COMPUTE, 1'b0, 0, 1'b1, r, 1'b1, (r + 1) % count, SRC2_NONE, 0, 0,
                     random_function()), 6'h3f, 8'hff);
    endfunction

    // pop every planned token from one compute warp of each partition
    function void drain_tokens(int warp);
      for (int p = 0; p < 6; p++)
        for (int q = 0; q < 4; q++) begin
          for (int n = 0; n < planned_tokens[p][q]; n++)
            push(make_op(KIND_COMPUTE, 1'b0, 0, 1'b0, 0, 1'b0, 0, SRC2_POP, 0, q, random_function()),
                 6'(1 << p), 8'(1 << warp));
          planned_tokens[p][q] = 0;
        end
    endfunction

    // sustained mix, measured over a long window
    task run_workload();
      int blocks = 40;
      int compute_index = 0;
      longint start_rows[6];
      longint start_cycle;
      real lowest = 2.0;
      real rate;
      for (int p = 0; p < 6; p++) begin
        lane_latency_min[p] = p < 3 ? 9 : 10;
        lane_latency_max[p] = lane_latency_min[p];
      end
      memory_latency_min = 30;
      memory_latency_max = 30;
      power_up(1'b0);
      kind_all(8'h03);
      park_all(8'h00);

      // program
      init_registers(6'h3f, 8'hff, 8);
      for (int b = 0; b < blocks; b++) workload_block(b, compute_index, 0);
      workload_tail(blocks, compute_index);
      read_back_registers(8);
      $display("[%0d] workload of %0d blocks queued, lane latency 9 on partitions 0-2 and 10 on 3-5",
               cycle, blocks);

      // warm up, then measure
      cycles(400);
      start_cycle = cycle;
      for (int p = 0; p < 6; p++) start_rows[p] = rows_at_port[p];
      $display("FIGURE workload_start_ns %0.1f", $realtime);
      cycles(2000);
      $display("FIGURE workload_end_ns %0.1f", $realtime);
      if (source_queue.size() == 0) fail("bench error: the program ran dry inside the window");
      for (int p = 0; p < 6; p++) begin
        rate = real'(rows_at_port[p] - start_rows[p]) / real'(cycle - start_cycle);
        $display("[%0d] partition %0d issued %0d rows in %0d cycles, %0.4f a cycle", cycle, p,
                 rows_at_port[p] - start_rows[p], cycle - start_cycle, rate);
        if (rate < lowest) lowest = rate;
      end
      $display("FIGURE issue_rows_per_cycle %0.4f", lowest);

      // finish the program and compare the counters
      wait_quiet(4000);
      park_all(8'hff);
      check_status();
      if (lowest < 0.99)
        fail($sformatf("lowest partition issued %0.4f rows a cycle, the sustained mix needs 0.99", lowest));
    endtask

    // every compute op pops, so the memory port sets the rate
    task run_pop_every();
      int blocks = 50;
      int compute_index = 0;
      longint start_rows[6];
      longint start_cycle;
      real lowest = 2.0;
      real highest = 0.0;
      real rate;
      real bound = 4.0 / 12.0;
      for (int p = 0; p < 6; p++) begin
        lane_latency_min[p] = 6;
        lane_latency_max[p] = 6;
      end
      memory_latency_min = 30;
      memory_latency_max = 30;
      power_up(1'b1);
      kind_all(8'h03);
      park_all(8'h00);
      init_registers(6'h3f, 8'hff, 8);
      for (int b = 0; b < blocks; b++) workload_block(b, compute_index, 1);
      workload_tail(blocks, compute_index);

      cycles(600);
      start_cycle = cycle;
      for (int p = 0; p < 6; p++) start_rows[p] = rows_at_port[p];
      requests_in_order = 0;
      watch_round_robin = 1;
      cycles(1200);
      watch_round_robin = 0;
      if (source_queue.size() == 0) fail("bench error: the program ran dry inside the window");
      for (int p = 0; p < 6; p++) begin
        rate = real'(rows_at_port[p] - start_rows[p]) / real'(cycle - start_cycle);
        $display("[%0d] partition %0d issued %0.4f rows a cycle with a pop in every compute op", cycle, p,
                 rate);
        if (rate < lowest) lowest = rate;
        if (rate > highest) highest = rate;
      end
      $display("FIGURE pop_rows_per_cycle %0.4f", lowest);
      if (highest > bound + 4.0 / 1200.0)
        fail($sformatf("a partition issued %0.4f rows a cycle, above the bound of 4 rows in 12 cycles",
                       highest));
      if (lowest < 0.8 * bound)
        fail($sformatf("a partition issued only %0.4f rows a cycle, under 80%% of the bound of 4 in 12",
                       lowest));

      // keep the load full while the L1 stalls at random
      // The round robin counts requests served, not cycles waited, so the six-in-six order must hold
      // for stalls of any length.
      memory_ready = 60;
      cycles(100);
      requests_in_order = 0;
      watch_round_robin = 1;
      cycles(1200);
      watch_round_robin = 0;
      memory_ready = 100;
      if (source_queue.size() == 0) fail("bench error: the program ran dry inside the stalled window");
      $display("[%0d] six partitions in every six requests with the L1 ready 60%% of cycles", cycle);
      wait_quiet(8000);
      check_status();
    endtask

    // all parked with clocks running, then one warp woken
    task run_idle();
      int compute_index = 0;
      longint issued_mark;
      longint answer;
      power_up(1'b0);
      kind_all(8'h03);
      park_all(8'h00);
      init_registers(6'h3f, 8'hff, 8);
      for (int b = 0; b < 4; b++) workload_block(b, compute_index, 0);
      workload_tail(4, compute_index);
      wait_quiet(3000);
      park_all(8'hff);
      cycles(16);
      check_status();

      // idle window
      idle_snapshot = output_snapshot();
      watch_idle = 1;
      $display("FIGURE idle_start_ns %0.1f", $realtime);
      cycles(1000);
      $display("FIGURE idle_end_ns %0.1f", $realtime);
      watch_idle = 0;
      $display("[%0d] no output moved in 1000 idle cycles", cycle);

      // buffer an op for a parked warp, then wake it
      issued_mark = operand_cycle[2][5][0];
      push(compute_op(3, 1, 2, SRC2_NONE, 0, 0, random_function()), 6'b000100, 8'b0010_0000);
      cycles(40);
      if (operand_cycle[2][5][0] != issued_mark) fail("a parked warp issued");
      axi_write(ADDR_PARK + 12'(4 * 2), 32'h0000_00df, 4'b0001, RESP_OKAY);
      answer = axi.write_answer_cycle;
      while (operand_cycle[2][5][0] == issued_mark) begin
        @(posedge clk);
        if (cycle > answer + 40) fail("warp 5 of partition 2 did not issue after it was unparked from idle");
      end
      $display("[%0d] woken warp issued %0d cycles after the PARK answer", cycle,
               operand_cycle[2][5][0] - answer);
      if (operand_cycle[2][5][0] - answer > 8 + 16)
        fail("the woken warp took more than 8 cycles and the pipeline to issue");
      wait_quiet(1000);
      set_park(2, 8'hff);
      check_status();
    endtask

    // register values that reset must restore
    task check_reset_state(logic dropped);
      if (op_space !== '1) fail($sformatf("op_space %012h after reset, expected all ones", op_space));
      check_known(ADDR_IDENT);
      check_known(ADDR_SHAPE);
      for (int p = 0; p < 6; p++) begin
        check_known(ADDR_KIND + 12'(4 * p));
        check_known(ADDR_PARK + 12'(4 * p));
        axi_expect(ADDR_ISSUED + 12'(4 * p), 32'd0, RESP_OKAY);
        axi_expect(ADDR_BUSY + 12'(4 * p), model.busy_when_quiet(p, registers.park[p]), RESP_OKAY);
      end
      axi_expect(ADDR_BIST_STAT, {26'd0, 1'b0, dropped, 4'd0}, RESP_OKAY);
      for (int i = 0; i < 5; i++) axi_expect(ADDR_BIST_FAIL + 12'(4 * i), 32'd0, RESP_OKAY);
      $display("[%0d] registers hold their reset values", cycle);
    endtask

    // traffic with writebacks and loads outstanding
    task busy_traffic(int rounds);
      kind_all(8'h03);
      park_all(8'h00);
      init_registers(6'h3f, 8'hff, 8);
      random_program(rounds, 4, 14, 8, 20, 40);
    endtask

    task wait_outstanding(bit with_writebacks);
      int waited = 0;
      while (memory_pending == 0 || (with_writebacks && lane_pending[0] + lane_pending[1]
             + lane_pending[2] + lane_pending[3] + lane_pending[4] + lane_pending[5] == 0)) begin
        @(posedge clk);
        if (++waited > 2000) fail("bench error: no load and writeback were outstanding together");
      end
      $display("[%0d] resetting with %0d loads and %0d writebacks outstanding", cycle, memory_pending,
               lane_pending[0] + lane_pending[1] + lane_pending[2] + lane_pending[3] + lane_pending[4]
               + lane_pending[5]);
    endtask

    task run_reset();
      logic [31:0] data;
      logic [1:0] response;
      logic [1:0] read_response;
      for (int p = 0; p < 6; p++) begin
        lane_latency_min[p] = 12;
        lane_latency_max[p] = 30;
        lane_reorder[p] = 1;
      end
      memory_latency_min = 30;
      memory_latency_max = 60;
      memory_reorder = 1;

      // from the power-up state
      power_up(1'b0);
      check_reset_state(1'b0);

      // rst_n alone in mid-traffic, at its minimum length, with requests held back by the L1
      busy_traffic(3);
      cycles(100);
      wait_outstanding(1);
      push(store_op(0, 1, random_mask(), 19'($urandom)), 6'h3f, 8'hff);
      memory_ready = 0;
      cycles(40);
      if (!mem_req_valid) fail("bench error: no memory request waiting when the reset starts");
      apply_reset(16, 1'b1, 0);
      memory_ready = 100;
      $display("[%0d] rst_n released after exactly 16 cycles", cycle);

      // an op and an AXI write and read from the first cycle after the release
      push(compute_op(0, -1, -1, SRC2_NONE, 0, 0, random_function()), 6'b000001, 8'b0000_0001);
      axi.post_write(ADDR_PARK + 12'h4, 32'h0000_00f0, 4'b0001);
      axi.post_read(ADDR_KIND);
      axi.wait_write(response);
      axi.wait_read(data, read_response);
      if (response !== RESP_OKAY || read_response !== RESP_OKAY || data !== 32'd0)
        fail($sformatf("AXI access after the release answered %0d, and %0d with %08h", response,
                       read_response, data));
      registers.write(ADDR_PARK + 12'h4, 32'h0000_00f0, 4'b0001);
      if (axi.write_accept_cycle - release_cycle > 14 || axi.read_accept_cycle - release_cycle > 14)
        fail($sformatf("AXI access accepted %0d and %0d cycles after the release, later than 12 cycles and one AXI period",
                       axi.write_accept_cycle - release_cycle, axi.read_accept_cycle - release_cycle));
      if (op_accept_cycle < release_cycle || op_accept_cycle - release_cycle > 13)
        fail("the op presented at the release was not accepted within 12 cycles");
      $display("[%0d] op accepted %0d cycles and AXI accepted %0d cycles after the release", cycle,
               op_accept_cycle - release_cycle, axi.write_accept_cycle - release_cycle);
      cycles(8);
      check_reset_state(1'b0);

      // the buffered op issues once its warp is unparked, then traffic runs again
      set_park(0, 8'hfe);
      wait_quiet(500);
      busy_traffic(3);
      wait_quiet(8000);
      drain_tokens(2);
      wait_quiet(2000);
      park_all(8'hff);
      check_status();

      // rst_n and trst_n together in mid-traffic
      busy_traffic(2);
      cycles(150);
      wait_outstanding(1);
      apply_reset(16, 1'b0, 1);
      wait_ready();
      check_reset_state(1'b0);
      check_idcode();
      busy_traffic(2);
      drain_tokens(3);
      wait_quiet(8000);
      park_all(8'hff);
      check_status();
    endtask

    // IDCODE straight after a TAP reset
    task check_idcode();
      logic [255:0] out;
      tap.dr_scan(32, '0, out);
      if (out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE read %08h, expected %08h", out[31:0], IDCODE_VALUE));
      $display("[%0d] IDCODE %08h", cycle, out[31:0]);
    endtask

    task load_instruction(logic [3:0] code);
      logic [3:0] captured;
      tap.ir_scan(code, captured);
      if (captured !== 4'b0001) fail($sformatf("instruction register captured %b, expected 0001", captured));
    endtask

    // Update-DR of BIST_START with a reset at a chosen offset in clk cycles
    realtime reset_assert_time;
    int trst_offsets[] = '{0, 3, 6, 10, 20, 35, 50, 70};
    int both_offsets[] = '{2, 20, 45};

    task start_with_reset(int offset, int length, bit core_reset, bit tap_reset);
      logic [255:0] out;
      fork
        tap.dr_scan(1, 256'd1, out);
        begin
          realtime target;
          while (!tap.update_coming) @(negedge clk);
          target = tap.coming_time + 30.0 + real'(offset) * period_ns;
          while ($realtime + period_ns < target) @(negedge clk);
          reset_assert_time = $realtime;
          if (core_reset) begin
            apply_reset(length, 1'(offset % 2), tap_reset);
            reset_assert_time = rst_n_fall_time;
          end else begin
            tap.hold_trst(25.0);
          end
        end
      join
    endtask

    task tap_start();
      logic [255:0] out;
      tap.dr_scan(1, 256'd1, out);
    endtask

    task expect_no_bist(int length);
      watch_op_ready = 1;
      cycles(length);
    endtask

    task run_tap_reset();
      logic [31:0] status;
      int step = 1;
      int offsets[$];
      int falls;
      void'($value$plusargs("step=%d", step));
      power_up(1'b0);
      tap.to_idle();
      load_instruction(IR_BIST_START);

      // rst_n in every cycle of the handshake, and before and after it
      for (int offset = -8; offset < 0; offset++) offsets.push_back(offset);
      for (int offset = 0; offset < 72; offset += step) offsets.push_back(offset);
      offsets.push_back(110);
      foreach (offsets[i]) begin
        int offset = offsets[i];
        watch_op_ready = 0;
        start_with_reset(offset, offset < 0 ? 48 : 16, 1, 0);
        wait_ready();
        expect_no_bist(120);
        axi_value(ADDR_BIST_STAT, status);
        $display("[%0d] rst_n %0.1f cycles from Update-DR: BIST_STAT %02h", cycle,
                 (reset_assert_time - tap.update_time) / period_ns, status);
        if (status[31:5] != 0 || status[3:0] != 0)
          fail($sformatf("BIST_STAT %08h after a reset, expected every bit clear but dropped", status));
        // rst_n falling a cycle or more ahead of the Update-DR falling edge leaves the start standing
        if (offset < 0 && reset_assert_time <= tap.update_time - period_ns && !status[STAT_DROPPED])
          fail($sformatf("BIST_STAT.dropped clear after a 48-cycle reset that a TAP start stood through (rst_n %0.1f cycles before Update-DR)",
                         (tap.update_time - reset_assert_time) / period_ns));
        // a start that the core took before it saw rst_n low does not count
        if (offset >= 0 && reset_assert_time >= tap.update_time + 6.0 * period_ns && status[STAT_DROPPED])
          fail($sformatf("BIST_STAT.dropped set after a reset that came %0.1f cycles after Update-DR, once the core had taken the start",
                         (reset_assert_time - tap.update_time) / period_ns));
        if (offset > 100 && status[STAT_DROPPED])
          fail("BIST_STAT.dropped set after a reset that came when the handshake had ended");
      end

      // trst_n alone during a handshake: the start runs once or is lost
      foreach (trst_offsets[i]) begin
        logic [31:0] before_status;
        tap.to_idle();
        load_instruction(IR_BIST_START);
        axi_value(ADDR_BIST_STAT, before_status);
        watch_op_ready = 0;
        falls = op_ready_falls;
        start_with_reset(trst_offsets[i], 16, 0, 0);
        cycles(1000);
        axi_value(ADDR_BIST_STAT, status);
        $display("[%0d] trst_n %0d cycles after Update-DR: %0d BIST runs, BIST_STAT %02h", cycle,
                 trst_offsets[i], op_ready_falls - falls, status);
        if (op_ready_falls - falls > 1) fail("a start cut by trst_n ran more than once");
        if (trst_offsets[i] >= 20 && op_ready_falls - falls != 1)
          fail("a start that the core had seen did not run after trst_n");
        if (op_ready_falls - falls == 1 && status[5:0] !== 6'b100010)
          fail($sformatf("BIST_STAT %02h after a TAP start, expected done from the TAP", status));
        if (op_ready_falls - falls == 0 && status !== before_status)
          fail("a start lost to trst_n left a trace in BIST_STAT");
        model.forget_registers();
      end

      // a later start still works
      tap.to_idle();
      load_instruction(IR_BIST_START);
      falls = op_ready_falls;
      tap_start();
      cycles(1000);
      if (op_ready_falls - falls != 1) fail("a BIST start after the trst_n cases did not run once");
      model.forget_registers();

      // both resets together during a handshake
      foreach (both_offsets[i]) begin
        tap.to_idle();
        load_instruction(IR_BIST_START);
        watch_op_ready = 0;
        start_with_reset(both_offsets[i], 16, 1, 1);
        wait_ready();
        expect_no_bist(150);
        axi_value(ADDR_BIST_STAT, status);
        $display("[%0d] rst_n and trst_n %0d cycles after Update-DR: BIST_STAT %02h", cycle,
                 both_offsets[i], status);
        if (status[31:5] != 0 || status[3:0] != 0)
          fail($sformatf("BIST_STAT %08h after both resets", status));
        check_idcode();
      end
    endtask

    // register behaviour, run once for each axi_phase alignment
    task axi_register_checks(bit full);
      logic [11:0] unmapped[] = '{12'h008, 12'h00c, 12'h028, 12'h02c, 12'h048, 12'h04c, 12'h068,
                                  12'h06c, 12'h088, 12'h0fc, 12'h108, 12'h10c, 12'h124, 12'h200,
                                  12'hffc};
      logic [11:0] read_only[] = '{ADDR_IDENT, ADDR_SHAPE, ADDR_BUSY, ADDR_BUSY + 12'd20,
                                   ADDR_ISSUED, ADDR_ISSUED + 12'd8, ADDR_BIST_STAT,
                                   ADDR_BIST_FAIL, ADDR_BIST_FAIL + 12'd16};
      logic [31:0] old_value;
      logic [31:0] data;
      logic [1:0] response;
      logic [1:0] read_response;
      bit same_cycle;

      // reset values, with the byte offset ignored
      check_reset_state(1'b0);
      check_known(ADDR_IDENT + 12'd1);
      check_known(ADDR_SHAPE + 12'd3);

      // read and write every writable register
      for (int p = 0; p < 6; p++) begin
        axi_write(ADDR_KIND + 12'(4 * p), $urandom, 4'b1111, RESP_OKAY);
        check_known(ADDR_KIND + 12'(4 * p));
        axi_write(ADDR_PARK + 12'(4 * p) + 12'd2, $urandom, 4'b1111, RESP_OKAY);
        check_known(ADDR_PARK + 12'(4 * p));
      end
      $display("[%0d] KIND and PARK read back", cycle);

      // byte strobes
      axi_write(ADDR_KIND + 12'd4, 32'h5a5a_5a5a, 4'b1110, RESP_OKAY);
      check_known(ADDR_KIND + 12'd4);
      axi_write(ADDR_PARK + 12'd8, 32'h0000_0033, 4'b0000, RESP_OKAY);
      check_known(ADDR_PARK + 12'd8);
      axi_write(ADDR_PARK + 12'd8, 32'hffff_ff3c, 4'b0001, RESP_OKAY);
      check_known(ADDR_PARK + 12'd8);
      $display("[%0d] byte strobes respected", cycle);

      // a read and a write of one register accepted together, trying the write ahead by 0 to 3 AXI cycles
      same_cycle = 0;
      for (int lead = 0; lead < 4 && !same_cycle; lead++) begin
        old_value = {24'd0, registers.kind[3]};
        axi.post_write(ADDR_KIND + 12'd12, ~old_value, 4'b0001);
        cycles(2 * lead);
        axi.post_read(ADDR_KIND + 12'd12);
        axi.wait_write(response);
        axi.wait_read(data, read_response);
        registers.write(ADDR_KIND + 12'd12, ~old_value, 4'b0001);
        if (response !== RESP_OKAY || read_response !== RESP_OKAY)
          fail("a read beside a write of KIND3 did not answer OKAY");
        $display("[%0d] write %0d AXI cycles ahead: write accepted in cycle %0d, read in %0d, read %08h, old %08h",
                 cycle, lead, axi.write_accept_cycle, axi.read_accept_cycle, data, old_value);
        if (axi.write_accept_cycle == axi.read_accept_cycle) begin
          same_cycle = 1;
          if (data !== old_value)
            fail($sformatf("read accepted with a write of KIND3 returned %08h, expected the old value %08h",
                           data, old_value));
        end
        check_known(ADDR_KIND + 12'd12);
      end
      if (!same_cycle) fail("a read and a write were never accepted in the same cycle");

      // the address and the data valids apart by 1 to 3 AXI cycles, either one first:
      // the slave waits for both, takes them on one edge and answers once
      for (int skew = -3; skew <= 3; skew++) begin
        if (skew == 0) continue;
        axi.write_skew = skew;
        for (int p = 0; p < 6; p += 5) begin
          axi_write(ADDR_KIND + 12'(4 * p), $urandom, 4'b0001, RESP_OKAY);
          check_known(ADDR_KIND + 12'(4 * p));
          axi_write(ADDR_PARK + 12'(4 * p), $urandom, 4'b0001, RESP_OKAY);
          check_known(ADDR_PARK + 12'(4 * p));
        end
        axi_write(12'h200, $urandom, 4'b1111, RESP_SLVERR);
        if (axi.data_valid_cycle - axi.address_valid_cycle != 2 * skew)
          fail($sformatf("bench error: wvalid rose %0d cycles after awvalid, not %0d",
                         axi.data_valid_cycle - axi.address_valid_cycle, 2 * skew));
      end
      axi.write_skew = 0;
      $display("[%0d] writes with the address and the data valids 1 to 3 AXI cycles apart accepted together", cycle);

      // a write taken and answered while a read answer waits for rready
      axi.hold_rready = 1;
      old_value = {24'd0, registers.park[2]};
      axi.post_read(ADDR_PARK + 12'd8);
      while (!s_axi_rvalid) cycles(1);
      axi_write(ADDR_PARK + 12'd8, ~old_value, 4'b0001, RESP_OKAY);
      if (!s_axi_rvalid) fail("the read answer did not wait for rready");
      axi.hold_rready = 0;
      axi.wait_read(data, read_response);
      if (read_response !== RESP_OKAY || data !== old_value)
        fail($sformatf("read of PARK2 beside a later write gave %08h response %0d, expected %08h", data,
                       read_response, old_value));
      check_known(ADDR_PARK + 12'd8);
      $display("[%0d] a write accepted and answered while a read answer waited", cycle);
      if (!full) return;

      // read-only registers ignore writes
      foreach (read_only[i]) begin
        axi_value(read_only[i], old_value);
        axi_write(read_only[i], ~old_value, 4'b1111, RESP_OKAY);
        axi_expect(read_only[i], old_value, RESP_OKAY);
      end
      $display("[%0d] read-only registers ignore writes", cycle);

      // unmapped addresses
      foreach (unmapped[i]) begin
        axi_write(unmapped[i], $urandom, 4'b1111, RESP_SLVERR);
        axi_expect(unmapped[i], 32'd0, RESP_SLVERR);
      end
      for (int p = 0; p < 6; p++) begin
        check_known(ADDR_KIND + 12'(4 * p));
        check_known(ADDR_PARK + 12'(4 * p));
      end
      $display("[%0d] unmapped addresses answer SLVERR and change nothing", cycle);

      // BIST_CTRL with bit 0 clear starts nothing
      axi_write(ADDR_BIST_CTRL, 32'hffff_fffe, 4'b1111, RESP_OKAY);
      axi.read(ADDR_BIST_CTRL, data, response);
      if (response !== RESP_OKAY) fail("read of BIST_CTRL did not answer OKAY");
      cycles(20);
      axi_expect(ADDR_BIST_STAT, 32'd0, RESP_OKAY);

      // slow bready and rready
      axi_ready = 30;
      for (int i = 0; i < 24; i++) begin
        int p = $urandom_range(5, 0);
        logic [11:0] address = $urandom_range(1, 0) ? ADDR_KIND + 12'(4 * p) : ADDR_PARK + 12'(4 * p);
        if ($urandom_range(1, 0)) axi_write(address, $urandom, 4'($urandom), RESP_OKAY);
        else check_known(address);
      end
      axi_ready = 100;
      for (int p = 0; p < 6; p++) check_known(ADDR_PARK + 12'(4 * p));
      $display("[%0d] accesses under bready and rready back-pressure match", cycle);
    endtask

    task run_axi();
      power_up(1'b0);
      axi_register_checks(1);
      park_all(8'hff);

      // the other alignment of axi_phase at the release
      apply_reset(16, 1'b1, 0);
      wait_ready();
      axi_register_checks(0);

      // and back, with traffic through the registers that move
      apply_reset(16, 1'b0, 0);
      wait_ready();
      axi_register_checks(0);
      kind_all(8'h03);
      park_all(8'h00);
      init_registers(6'h3f, 8'hff, 4);
      wait_quiet(2000);
      park_all(8'hff);
      check_status();
    endtask

    // BIST through AXI, with a second start refused while it runs
    task bist_by_axi(logic [5:0] expected, bit count_op_ready = 1, logic [149:0] fail_bits = '0);
      logic [31:0] status;
      bit running_seen = 0;
      int falls = op_ready_falls;
      longint started;
      op_ready_low_longest = 0;
      bist_expected = 1;
      axi_write(ADDR_BIST_CTRL, 32'd1, 4'b0001, RESP_OKAY);
      started = cycle;
      do begin
        axi_value(ADDR_BIST_STAT, status);
        if (status[STAT_REFUSED] && !status[STAT_RUNNING] && !running_seen) begin
          fail($sformatf("BIST start through BIST_CTRL %0d cycles after the release refused with every partition parked and empty, BIST_STAT %02h",
                         started - release_cycle, status));
          bist_expected = 0;
          return;
        end
        if (status[STAT_RUNNING] && !running_seen) begin
          running_seen = 1;
          $display("[%0d] BIST running, started by a write answered in cycle %0d, %0d cycles after the release",
                   cycle, started, started - release_cycle);
          if (op_ready) fail("op_ready high while BIST runs");
          if (expected[STAT_REFUSED]) axi_write(ADDR_BIST_CTRL, 32'd1, 4'b0001, RESP_OKAY);
          for (int i = 0; i < 5; i++) axi_expect(ADDR_BIST_FAIL + 12'(4 * i), 32'd0, RESP_OKAY);
        end
        if (cycle - started > 2000) begin
          fail($sformatf("BIST did not finish within 2000 cycles, BIST_STAT %02h", status));
          bist_expected = 0;
          return;
        end
      end while (!status[STAT_DONE]);
      bist_expected = 0;
      bist_finished(running_seen, falls, status, expected, count_op_ready, fail_bits);
    endtask

    // park warp 0 of partition 0 again after a spell unparked, so partition 0 turns idle
    task repark_partition0(output longint accepted, output longint answer);
      set_park(0, 8'hfe);
      cycles(30);
      axi_write(ADDR_PARK, 32'h0000_00ff, 4'b0001, RESP_OKAY);
      accepted = axi.write_accept_cycle;
      answer = axi.write_answer_cycle;
    endtask

    // both sides of the 16-cycle idle window after a park
    task bist_idle_window();
      longint park_accepted;
      longint park_answer;
      longint start_accepted;
      int falls;

      // a start 16 cycles after the park has landed runs
      repark_partition0(park_accepted, park_answer);
      while (cycle < park_answer + 8 + 16) @(posedge clk);
      $display("[%0d] BIST start %0d cycles after the PARK answer that made partition 0 idle", cycle,
               cycle - park_answer);
      bist_by_axi(6'b000010);

      // a start right behind the park is refused
      repark_partition0(park_accepted, park_answer);
      falls = op_ready_falls;
      axi_write(ADDR_BIST_CTRL, 32'd1, 4'b0001, RESP_OKAY);
      start_accepted = axi.write_accept_cycle;
      $display("[%0d] BIST start accepted by the slave %0d cycles after the PARK write that made partition 0 idle",
               cycle, start_accepted - park_accepted);
      if (start_accepted - park_accepted >= 16)
        fail("bench error: the BIST start came 16 or more cycles after the park");
      cycles(30);
      axi_expect(ADDR_BIST_STAT, 32'h0a, RESP_OKAY);
      if (op_ready_falls != falls) fail("a BIST start inside the idle window moved op_ready");
      $display("[%0d] start refused within 16 cycles of the park that made partition 0 idle", cycle);
    endtask

    // a start written in the first cycle after a release
    task bist_after_release();
      bist_at_release = 1;
      apply_reset(16, 1'b1, 0);
      bist_by_axi(6'b000010, 0);
      bist_at_release = 0;
    endtask

    task bist_finished(bit running_seen, int falls, logic [31:0] status, logic [5:0] expected,
                       bit count_op_ready = 1, logic [149:0] fail_bits = '0);
      logic [159:0] fail_words = 160'(fail_bits);
      if (!running_seen) fail("BIST_STAT never showed running");
      if (status !== {26'd0, expected})
        fail($sformatf("BIST_STAT %02h at the end, expected %02h", status, expected));
      for (int i = 0; i < 5; i++)
        axi_expect(ADDR_BIST_FAIL + 12'(4 * i), fail_words[32 * i +: 32], RESP_OKAY);
      if (!count_op_ready) begin
        $display("[%0d] BIST passed on all 150 SRAMs", cycle);
        model.forget_registers();
        return;
      end
      if (op_ready_falls - falls != 1) fail($sformatf("op_ready fell %0d times for one BIST", op_ready_falls - falls));
      if (op_ready_low_longest > 800)
        fail($sformatf("BIST held op_ready low for %0d cycles, more than 800", op_ready_low_longest));
      if (op_ready_low_longest < 640)
        fail($sformatf("BIST held op_ready low for only %0d cycles, March C- on 64 words needs 640",
                       op_ready_low_longest));
      if (fail_bits != '0)
        $display("[%0d] BIST failed on exactly the %0d upset SRAMs in %0d cycles", cycle, $countones(fail_bits),
                 op_ready_low_longest);
      else
        $display("[%0d] BIST passed on all 150 SRAMs in %0d cycles", cycle, op_ready_low_longest);
      model.forget_registers();
    endtask

    // wait until every partition reports idle
    task wait_idle();
      logic [31:0] busy_value;
      for (int p = 0; p < 6; p++) begin
        int tries = 0;
        do begin
          axi_value(ADDR_BUSY + 12'(4 * p), busy_value);
          if (++tries > 40) fail($sformatf("partition %0d never reported idle, BUSY %03h", p, busy_value));
        end while (!busy_value[9]);
      end
    endtask

    task run_bist();
      logic [31:0] status;
      logic [31:0] busy_value;
      logic [255:0] out;
      bit running_seen;
      int falls;
      int compute_index = 0;
      power_up(1'b1);

      // through AXI from the reset state
      bist_by_axi(6'b001010);

      // IDCODE, then a start through the TAP
      tap.reset_by_tms();
      check_idcode();
      load_instruction(IR_BIST_START);
      op_ready_low_longest = 0;
      falls = op_ready_falls;
      tap_start();
      load_instruction(IR_BIST_STATUS);
      tap.dr_scan(6, '0, out);
      running_seen = out[STAT_RUNNING];
      if (!out[STAT_RUNNING] || !out[STAT_SOURCE])
        fail($sformatf("TAP status %06b shortly after a TAP start, expected running from the TAP", out[5:0]));
      do axi_value(ADDR_BIST_STAT, status); while (!status[STAT_DONE]);
      bist_finished(running_seen, falls, status, 6'b100010);
      tap.dr_scan(156, '0, out);
      if (out[155:0] !== {150'd0, 6'b100010})
        fail($sformatf("BIST_STATUS through the TAP: status %06b, fail bits %s", out[5:0],
                       out[155:6] == 0 ? "clear" : "set"));
      $display("[%0d] BIST_STATUS through the TAP shows done, no failures", cycle);

      // refused while a partition is not idle
      set_park(0, 8'hfe);
      axi_value(ADDR_BUSY, busy_value);
      if (busy_value[9]) fail("partition 0 reports idle with warp 0 unparked");
      falls = op_ready_falls;
      axi_write(ADDR_BIST_CTRL, 32'd1, 4'b0001, RESP_OKAY);
      cycles(30);
      axi_expect(ADDR_BIST_STAT, 32'h2a, RESP_OKAY);
      if (op_ready_falls != falls) fail("a refused BIST start moved op_ready");
      $display("[%0d] start refused with partition 0 not idle", cycle);
      set_park(0, 8'hff);

      // from idle partitions after traffic
      kind_all(8'h03);
      park_all(8'h00);
      init_registers(6'h3f, 8'hff, 8);
      for (int b = 0; b < 3; b++) workload_block(b, compute_index, 0);
      workload_tail(3, compute_index);
      wait_quiet(3000);
      park_all(8'hff);
      wait_idle();
      bist_by_axi(6'b000010);
      bist_idle_window();

      // traffic again afterwards
      park_all(8'h00);
      init_registers(6'h3f, 8'hff, 8);
      for (int b = 0; b < 2; b++) workload_block(b, compute_index, 0);
      workload_tail(2, compute_index);
      wait_quiet(3000);
      park_all(8'hff);
      check_status();
      bist_after_release();
    endtask

    // each BIST run reports the SRAMs upset in it and clears the fail bits of the run before
    task run_bist_upset();
      logic [149:0] even_srams;
      logic [255:0] out;
      for (int i = 0; i < 150; i++) even_srams[i] = i % 2 == 0;
      power_up(1'b0);

      // upset every even SRAM, then every odd one, then none
      upset_srams = even_srams;
      bist_by_axi(6'b000110, 1, even_srams);
      upset_srams = ~even_srams;
      bist_by_axi(6'b000110, 1, ~even_srams);

      // read the fail bits through the TAP too
      tap.reset_by_tms();
      load_instruction(IR_BIST_STATUS);
      tap.dr_scan(156, '0, out);
      if (out[155:0] !== {~even_srams, 6'b000110})
        fail($sformatf("BIST_STATUS through the TAP: status %06b, fail bits %s the odd SRAMs", out[5:0],
                       out[155:6] === ~even_srams ? "of" : "other than"));
      upset_srams = '0;
      bist_by_axi(6'b000010);
      tap.dr_scan(156, '0, out);
      if (out[155:0] !== {150'd0, 6'b000010})
        fail($sformatf("BIST_STATUS through the TAP after a clean run: status %06b, fail bits %s", out[5:0],
                       out[155:6] == 0 ? "clear" : "set"));
      $display("[%0d] fail bits of both upset runs cleared by the next start", cycle);
    endtask

    // park against every cycle of a two-row load and compute, then a warp filled to its last entry
    task run_park();
      logic [1:0] response;
      longint rows_before[6];
      longint answer;
      longint accepted;
      longint sent;
      longint mark;
      int waited;
      for (int p = 0; p < 6; p++) begin
        lane_latency_min[p] = 12;
        lane_latency_max[p] = 12;
      end
      power_up(1'b0);
      park_all(8'h00);
      init_registers(6'b000011, 8'hff, 8);
      wait_quiet(1000);
      park_all(8'hff);

      // every warp parked, so an op for all of them waits
      for (int p = 0; p < 6; p++) rows_before[p] = rows_at_port[p];
      push(compute_op(7, -1, -1, SRC2_NONE, 0, 0, random_function()), 6'h3f, 8'hff);
      cycles(80);
      for (int p = 0; p < 6; p++)
        if (rows_at_port[p] != rows_before[p])
          fail($sformatf("partition %0d issued %0d rows with every warp parked", p,
                         rows_at_port[p] - rows_before[p]));
      park_all(8'h00);
      wait_quiet(1000);
      park_all(8'hff);

      // warp 2 of partition 0 parked at a later point in each pass
      set_park(0, 8'hfb);
      for (int delay = 0; delay < 28; delay++) begin
        int left;
        axi.post_write(ADDR_PARK, 32'h0000_00ff, 4'b0001);
        cycles(delay);
        push(compute_op(5, 1, 2, SRC2_NONE, 0, 0, random_function()), 6'b000001, 8'b0000_0100);
        push(load_op(3, 1, random_mask(), 19'($urandom)), 6'b000001, 8'b0000_0100);
        push(compute_op(6, 5, 4, SRC2_POP, 0, 1, random_function()), 6'b000001, 8'b0000_0100);
        push(store_op(0, 6, random_mask(), 19'($urandom)), 6'b000001, 8'b0000_0100);
        axi.wait_write(response);
        registers.write(ADDR_PARK, 32'h0000_00ff, 4'b0001);
        answer = axi.write_answer_cycle;
        cycles(40);
        if (model.open_operand[0] != null || model.open_request[0] != null)
          fail("a park left an instruction with one row issued");
        if (operand_cycle[0][2][0] > answer + 8 + 12 || request_cycle[0][0] > answer + 8 + 16)
          fail("warp 2 started an instruction more than 8 cycles after the PARK answer");
        left = model.compute_queue[0][2].size() + model.memory_queue[0][2].size();
        $display("[%0d] ops presented %0d cycles after the park write: %0d of 4 issued before the park",
                 cycle, delay, 4 - left);
        set_park(0, 8'hfb);
        wait_quiet(600);
      end
      set_park(0, 8'hff);

      // a compliant source fills warp 3 of partition 1 while it is parked
      source_keeps_rate = 1;
      watch_op_ready = 1;
      sent = ops_sent;
      for (int k = 0; k < 16; k++)
        push(compute_op(k % 8, -1, -1, SRC2_NONE, 0, 0, random_function()), 6'b000010, 8'b0000_1000);
      cycles(60);
      accepted = ops_sent - sent;
      if (op_space[8 + 3]) fail($sformatf("op_space still set for a parked warp holding %0d ops", accepted));
      if (accepted < 7) fail($sformatf("a parked warp took only %0d ops, its buffer holds 8", accepted));
      $display("[%0d] parked warp took %0d ops before op_space fell", cycle, accepted);
      source_queue.delete();

      // an op for another warp still gets through and issues
      mark = operand_cycle[1][4][0];
      push(compute_op(7, -1, -1, SRC2_NONE, 0, 0, random_function()), 6'b000010, 8'b0001_0000);
      set_park(1, 8'hef);
      waited = 0;
      while (operand_cycle[1][4][0] == mark) begin
        @(posedge clk);
        if (++waited > 100) begin
          fail("an op for warp 4 did not issue while warp 3 of its partition was full and parked");
          break;
        end
      end
      set_park(1, 8'he7);
      wait_quiet(1000);
      set_park(1, 8'hff);

      // a source that ignores op_space stops the port
      source_obeys_space = 0;
      source_keeps_rate = 0;
      watch_op_ready = 0;
      sent = ops_sent;
      for (int k = 0; k < 14; k++)
        push(compute_op(k % 8, -1, -1, SRC2_NONE, 0, 0, random_function()), 6'b000010, 8'b0000_1000);
      push(compute_op(6, -1, -1, SRC2_NONE, 0, 0, random_function()), 6'b000010, 8'b0001_0000);
      cycles(60);
      if (op_ready) fail("op_ready stayed high with a full warp and a full input buffer");
      $display("[%0d] op_ready fell after %0d ops for a full warp", cycle, ops_sent - sent);
      set_park(1, 8'he7);
      wait_quiet(1000);
      source_obeys_space = 1;
      set_park(1, 8'hff);
      check_status();
    endtask

    task run_backpressure();
      for (int p = 0; p < 6; p++) begin
        lane_ready[p] = $urandom_range(85, 30);
        lane_latency_min[p] = 1;
        lane_latency_max[p] = 30;
        lane_reorder[p] = 1;
      end
      memory_ready = 45;
      memory_latency_min = 4;
      memory_latency_max = 60;
      memory_reorder = 1;
      axi_ready = 50;
      power_up(1'b1);
      kind_all(8'h03);
      park_all(8'h00);
      init_registers(6'h3f, 8'hff, 8);
      random_program(20, 4, 16, 8, 25, 40);
      drain_tokens(2);
      read_back_registers(8);
      wait_quiet(30000);
      park_all(8'hff);
      check_status();
    endtask

    // a write queued behind a bank that two warps read every cycle
    task write_starvation();
      longint first = -1;
      longint second = -1;
      longint last_writeback = -1;
      longint mark;
      longint waited = 0;
      lane_latency_min[3] = 6;
      lane_latency_max[3] = 6;
      lane_reorder[3] = 0;
      park_all(8'hff);
      set_park(3, 8'hce);
      mark = operand_cycle[3][0][0];
      push(compute_op(0, -1, -1, SRC2_NONE, 0, 0, random_function()), 6'b001000, 8'b0000_0001);
      push(compute_op(1, 0, -1, SRC2_NONE, 0, 0, random_function()), 6'b001000, 8'b0000_0001);
      for (int i = 0; i < 60; i++) begin
        push(make_op(KIND_COMPUTE, 1'b0, 0, 1'b1, 0, 1'b1, 3, SRC2_NONE, 0, 0, random_function()),
             6'b001000, 8'b0001_0000);
        push(make_op(KIND_COMPUTE, 1'b0, 0, 1'b1, 3, 1'b1, 2, SRC2_NONE, 0, 0, random_function()),
             6'b001000, 8'b0010_0000);
      end
      while (second < 0) begin
        @(posedge clk);
        if (operand_cycle[3][0][0] != mark) begin
          if (first < 0) first = operand_cycle[3][0][0];
          else second = operand_cycle[3][0][0];
          mark = operand_cycle[3][0][0];
        end
        if (first >= 0 && second < 0) last_writeback = writeback_cycle[3][0];
        if (++waited > 1000) fail("the op that reads r0 of warp 0 never issued");
      end
      if (model.compute_queue[3][4].size() == 0 && model.compute_queue[3][5].size() == 0)
        fail("bench error: the bank 0 readers ran out before the write case was decided");
      $display("[%0d] read of r0 issued %0d cycles after its last writeback, with bank 0 read every cycle",
               cycle, second - last_writeback);
      if (second - last_writeback > 24)
        fail($sformatf("a queued write waited %0d cycles behind bank 0 reads, the age limit is 8",
                       second - last_writeback));
      wait_quiet(2000);
      set_park(3, 8'hff);
    endtask

    // Writebacks into one macro pair of a bank while a warp reads that pair for
    // three cycles a row: warp 4 reads registers 0, 4 and 8, so its row 0 reads
    // bank 0 three times in pair 1, and warps 2, 3, 5, 6 and 7 write one row
    // each into bank 0, pair 1. A full queue whose writes share that pair must
    // take the pair from the reads, so that the writeback port closes for one
    // cycle at most (checked at the pins in every cycle).
    task same_pair_writes();
      int writers[5] = '{2, 3, 5, 6, 7};
      int classes[5] = '{2, 0, 2, 1, 1};
      int next[5] = '{0, 0, 0, 0, 0};
      for (int p = 0; p < 6; p++) begin
        lane_latency_min[p] = 1;
        lane_latency_max[p] = 12;
        lane_reorder[p] = 1;
      end
      park_all(8'h03);
      $display("[%0d] same-pair writes: warp 4 reads bank 0, pair 1 for three cycles a row", cycle);
      for (int i = 0; i < 240; i++) begin
        automatic int k = i % 5;
        push(make_op(KIND_COMPUTE, 1'b0, 0, 1'b1, 0, 1'b1, 4, SRC2_REG, 8, 0, random_function()),
             6'h3f, 8'b0001_0000);
        push(compute_op(16 + classes[k] + 4 * next[k], -1, -1, SRC2_NONE, 0, 0, random_function()),
             6'h3f, 8'(1 << writers[k]));
        next[k] = (next[k] + 1) % 4;
      end
      wait_quiet(20000);

      // Warps 3 and 4 both read registers 0, 4 and 8, so row 1 of warp 3 and
      // row 0 of warp 4 read bank 0, pair 1 through operands 0, 1 and 2 for up
      // to six cycles a row; warps 2, 5, 6 and 7 write.
      $display("[%0d] same-pair writes: warps 3 and 4 read bank 0, pair 1 for six cycles a row", cycle);
      for (int i = 0; i < 640; i++) begin
        automatic int k = (i % 4 == 0) ? 0 : 1 + i % 4;
        push(make_op(KIND_COMPUTE, 1'b0, 0, 1'b1, 0, 1'b1, 4, SRC2_REG, 8, 0, random_function()),
             6'h3f, 8'(i % 2 == 0 ? 8'b0001_0000 : 8'b0000_1000));
        push(compute_op(16 + classes[k] + 4 * next[k], -1, -1, SRC2_NONE, 0, 0, random_function()),
             6'h3f, 8'(1 << writers[k]));
        next[k] = (next[k] + 1) % 4;
      end
      wait_quiet(20000);
      park_all(8'hff);
    endtask

    // a pop's credit reaches a waiting load within three cycles
    // a dense burst of writebacks into a bank that two warps read in every cycle
    task writeback_burst();
      for (int p = 0; p < 6; p++) begin
        lane_ready[p] = 100;
        lane_latency_min[p] = 100;
        lane_latency_max[p] = 100;
        lane_reorder[p] = 0;
      end
      park_all(8'hff);
      park_all(8'h0f);

      // writers in warps 6 and 7, row 0 of each destination in bank 0 and row 1 in bank 1
      for (int i = 0; i < 8; i++) begin
        push(compute_op(4 * i + 2, -1, -1, SRC2_NONE, 0, 0, random_function()), 6'h3f, 8'b0100_0000);
        push(compute_op(4 * i + 1, -1, -1, SRC2_NONE, 0, 0, random_function()), 6'h3f, 8'b1000_0000);
      end
      cycles(60);

      // readers in warps 4 and 5 with three sources in three banks, issuing while the writebacks return
      // Bank 0 is read in every row, by the third source in row 0 and by the first in row 1.
      for (int i = 0; i < 80; i++) begin
        push(make_op(KIND_COMPUTE, 1'b0, 0, 1'b1, 3, 1'b1, 2, SRC2_REG, 0, 0, random_function()),
             6'h3f, 8'b0001_0000);
        push(make_op(KIND_COMPUTE, 1'b0, 0, 1'b1, 2, 1'b1, 1, SRC2_REG, 3, 0, random_function()),
             6'h3f, 8'b0010_0000);
      end
      wait_quiet(3000);
      $display("[%0d] writeback burst into a bank read in every cycle done", cycle);
      park_all(8'hff);
    endtask

    // writebacks into banks first and first + 1, both read in every row by warps 4 and 5
    // Row h of register r of warp w lies in bank (r + h + w) mod 4, so row 0 reads the
    // banks around first and row 1 the same banks moved up by one.
    task starved_banks(int first);
      int reads[2][3];
      for (int w = 4; w < 6; w++)
        for (int k = 0; k < 3; k++) reads[w - 4][k] = (first - 1 + k - w + 8) % 4;
      park_all(8'hff);
      park_all(8'h0f);
      for (int i = 0; i < 8; i++) begin
        push(compute_op(4 * i + (first - 6 + 8) % 4, -1, -1, SRC2_NONE, 0, 0, random_function()), 6'h3f,
             8'b0100_0000);
        push(compute_op(4 * i + (first - 7 + 8) % 4, -1, -1, SRC2_NONE, 0, 0, random_function()), 6'h3f,
             8'b1000_0000);
      end
      cycles(60);
      for (int i = 0; i < 80; i++) begin
        for (int w = 4; w < 6; w++)
          push(make_op(KIND_COMPUTE, 1'b0, 0, 1'b1, reads[w - 4][0], 1'b1, reads[w - 4][1], SRC2_REG,
                       reads[w - 4][2], 0, random_function()), 6'h3f, 8'(1 << w));
      end
      wait_quiet(3000);
      $display("[%0d] writebacks into banks %0d and %0d while both are read in every row done", cycle, first,
               (first + 1) % 4);
      park_all(8'hff);
    endtask

    task credit_timing();
      longint reference;
      longint delta;
      longint mark;
      longint waited = 0;
      set_kind(4, 8'h02);
      set_park(4, 8'hfd);
      push(make_op(KIND_COMPUTE, 1'b0, 0, 1'b0, 0, 1'b0, 0, SRC2_NONE, 0, 0, random_function()),
           6'b010000, 8'b0000_0010);
      push(load_op(0, 2, random_mask(), 19'($urandom)), 6'b010000, 8'b0000_0010);
      wait_quiet(500);
      reference = request_cycle[4][0] - operand_cycle[4][1][1];
      for (int i = 0; i < 7; i++)
        push(load_op(i % 8, 2, random_mask(), 19'($urandom)), 6'b010000, 8'b0000_0010);
      wait_quiet(1000);
      if (model.tokens_held(4, 2) != 8) fail("bench error: queue 2 of partition 4 does not hold 8 tokens");

      // a ninth load waits for a credit
      mark = request_cycle[4][0];
      push(load_op(1, 2, random_mask(), 19'($urandom)), 6'b010000, 8'b0000_0010);
      cycles(60);
      if (request_cycle[4][0] != mark) fail("a ninth load issued while its queue held all 8 tokens");
      set_park(4, 8'hf9);
      push(make_op(KIND_COMPUTE, 1'b0, 0, 1'b0, 0, 1'b0, 0, SRC2_POP, 0, 2, random_function()),
           6'b010000, 8'b0000_0100);
      while (request_cycle[4][0] == mark) begin
        @(posedge clk);
        if (++waited > 300) fail("the waiting load never issued after a pop freed a token");
      end
      delta = request_cycle[4][0] - operand_cycle[4][2][1];
      $display("[%0d] load followed the pop's row 1 by %0d cycles, a load right after a compute row by %0d",
               cycle, delta, reference);
      if (delta > reference + 2)
        fail($sformatf("the freed credit took %0d cycles more than the three that the pop loop allows",
                       delta - reference - 2));
      for (int i = 0; i < 8; i++)
        push(make_op(KIND_COMPUTE, 1'b0, 0, 1'b0, 0, 1'b0, 0, SRC2_POP, 0, 2, random_function()),
             6'b010000, 8'b0000_0100);
      wait_quiet(1000);
      set_park(4, 8'hff);
      set_kind(4, 8'h03);
    endtask

    // fields that an op does not use never make it wait
    task unused_fields();
      longint rows_before[6];
      for (int p = 0; p < 6; p++) begin
        lane_latency_min[p] = 150;
        lane_latency_max[p] = 150;
        lane_reorder[p] = 0;
        rows_before[p] = rows_at_port[p];
      end
      push(compute_op(9, -1, -1, SRC2_NONE, 0, 0, random_function()), 6'h3f, 8'hff);
      push(make_op(KIND_COMPUTE, 1'b0, 9, 1'b0, 9, 1'b0, 9, 2'd3, 9, 0, random_function()), 6'h3f, 8'hff);
      cycles(120);
      for (int p = 0; p < 6; p++)
        if (rows_at_port[p] - rows_before[p] != 32)
          fail($sformatf("partition %0d issued %0d of 32 rows before the writebacks, so an op waited on r9 that it does not use",
                         p, rows_at_port[p] - rows_before[p]));
      wait_quiet(1000);
      $display("[%0d] disabled sources, src2_sel 3 and dst without dst_en wait on no write", cycle);
    endtask

    // Writebacks one a cycle into banks that no op reads: every warp writes all 32
    // registers with ops that have no sources, and the lanes return the rows in
    // issue order. Row 1 of one warp's op and row 0 of the next warp's op share a
    // bank, so each bank takes two rows in a row. A bank that is not read drains
    // a write every cycle, so its two-row queue never fills and wb_ready stays high.
    task writeback_stream();
      for (int p = 0; p < 6; p++) begin
        lane_ready[p] = 100;
        lane_latency_min[p] = 40;
        lane_latency_max[p] = 40;
        lane_reorder[p] = 0;
      end
      park_all(8'h00);
      wb_rows_open = 0;
      watch_wb_open = 1;
      init_registers(6'h3f, 8'hff, 32);
      wait_quiet(5000);
      watch_wb_open = 0;
      if (wb_rows_open != 6 * 8 * 32 * 2)
        fail($sformatf("bench error: %0d writebacks in the stream, expected %0d", wb_rows_open, 6 * 8 * 32 * 2));
      $display("[%0d] %0d writebacks into unread banks, wb_ready high throughout", cycle, wb_rows_open);
      read_back_registers(32);
      wait_quiet(5000);
      park_all(8'hff);
    endtask

    // BUSY while the load of a lone unparked warp waits for its return, in every slot of every queue
    task busy_with_load();
      memory_latency_min = 300;
      memory_latency_max = 300;
      park_all(8'h7f);
      for (int q = 0; q < 4; q++)
        for (int slot = 0; slot < 8; slot++) begin
          push(load_op(3, q, random_mask(), 19'($urandom)), 6'h3f, 8'h80);
          cycles(200);
          for (int p = 0; p < 6; p++) axi_expect(ADDR_BUSY + 12'(4 * p), 32'h0000_0180, RESP_OKAY);
          push(make_op(KIND_COMPUTE, 1'b0, 0, 1'b0, 0, 1'b0, 0, SRC2_POP, 0, q, random_function()),
               6'h3f, 8'h80);
          wait_quiet(1000);
        end
      memory_latency_min = 2;
      memory_latency_max = 40;
      park_all(8'h00);
      $display("[%0d] BUSY shows a load waiting for its return in all 32 token slots", cycle);
    endtask

    task run_hazards();
      for (int p = 0; p < 6; p++) begin
        lane_latency_min[p] = 1;
        lane_latency_max[p] = 16;
        lane_reorder[p] = 1;
      end
      memory_latency_min = 2;
      memory_latency_max = 40;
      memory_reorder = 1;
      power_up(1'b0);
      kind_all(8'h03);
      park_all(8'h00);
      init_registers(6'h3f, 8'hff, 8);
      random_program(20, 4, 16, 4, 35, 45);
      drain_tokens(2);
      read_back_registers(4);
      wait_quiet(30000);
      check_status();

      // every register of every warp written, then read
      init_registers(6'h3f, 8'hff, 32);
      read_back_registers(32);
      wait_quiet(5000);

      unused_fields();
      busy_with_load();
      write_starvation();
      credit_timing();
      writeback_burst();
      starved_banks(1);
      starved_banks(3);
      same_pair_writes();
      writeback_stream();
      park_all(8'hff);
      check_status();
    endtask

    // instruction decode, register lengths and the TAP's own resets
    task run_tap();
      logic [3:0] bypass_codes[] = '{IR_EXTEST, IR_SAMPLE, IR_BYPASS, 4'b0011, 4'b0101, 4'b1010,
                                     4'b1110, 4'b0100, 4'b1011};
      logic [255:0] out;
      logic [3:0] captured;
      power_up(1'b0);
      check_idcode();

      // IDCODE is 32 bits long
      tap.dr_scan(36, {252'd0, 4'b1011}, out);
      if (out[31:0] !== IDCODE_VALUE || out[35:32] !== 4'b1011)
        fail($sformatf("IDCODE register does not look 32 bits long: %09h", out[35:0]));

      // bypass for every other code
      foreach (bypass_codes[i]) begin
        load_instruction(bypass_codes[i]);
        tap.dr_scan(8, {248'd0, 8'b1011_0101}, out);
        if (out[7:0] !== 8'b0110_1010)
          fail($sformatf("instruction %b does not act as a one-bit bypass: %b", bypass_codes[i], out[7:0]));
      end
      $display("[%0d] EXTEST, SAMPLE, BYPASS and unused codes act as bypass", cycle);

      // IDCODE instruction, then Test-Logic-Reset by tms from Shift-DR
      load_instruction(IR_IDCODE);
      check_idcode();
      load_instruction(IR_BYPASS);
      tap.enter_shift_dr();
      tap.reset_by_tms();
      check_idcode();
      $display("[%0d] five tck with tms high select IDCODE", cycle);

      // scans that stop in Pause-IR and Pause-DR halfway keep their bits
      load_instruction(IR_BYPASS);
      tap.ir_scan_paused(IR_IDCODE, captured);
      if (captured !== 4'b0001) fail($sformatf("IR captured %b in a paused scan, expected 0001", captured));
      tap.dr_scan_paused(36, 16, {252'd0, 4'b0110}, out);
      if (out[31:0] !== IDCODE_VALUE || out[35:32] !== 4'b0110)
        fail($sformatf("IDCODE read through Pause-DR gave %09h", out[35:0]));
      tap.dr_capture_only();
      check_idcode();

      // an IR scan that shifts nothing updates the captured 0001, which acts as bypass
      tap.ir_capture_only();
      tap.dr_scan(8, {248'd0, 8'b1100_1001}, out);
      if (out[7:0] !== 8'b1001_0010)
        fail($sformatf("IR updated straight from Capture-IR does not act as bypass: %b", out[7:0]));
      $display("[%0d] Pause-IR, Pause-DR and scans that skip Shift behave", cycle);

      // BIST_STATUS is 156 bits and clear after reset
      load_instruction(IR_BIST_STATUS);
      tap.dr_scan(160, {252'd0, 4'b1101}, out);
      if (out[155:0] !== '0 || out[159:156] !== 4'b1101)
        fail($sformatf("BIST_STATUS after reset: status %06b, length marker %b", out[5:0], out[159:156]));

      // a zero in BIST_START starts nothing
      load_instruction(IR_BIST_START);
      tap.dr_scan(1, '0, out);
      cycles(300);
      axi_expect(ADDR_BIST_STAT, 32'd0, RESP_OKAY);

      // trst_n alone returns to IDCODE and leaves the core alone
      load_instruction(IR_BYPASS);
      tap.hold_trst(25.0);
      check_idcode();
      check_reset_state(1'b0);
    endtask

    // loads for every queue of every partition from warp 0
    function void loads_per_queue(int count);
      for (int q = 0; q < 4; q++)
        for (int n = 0; n < count; n++)
          push(load_op(n % 8, q, random_mask(), 19'($urandom)), 6'h3f, 8'h01);
    endfunction

    function void pops_per_queue(int queue, int count);
      for (int n = 0; n < count; n++)
        push(make_op(KIND_COMPUTE, 1'b0, 0, 1'b0, 0, 1'b0, 0, SRC2_POP, 0, queue, random_function()),
             6'h3f, 8'h02);
    endfunction

    function longint requests_seen();
      longint total = 0;
      for (int p = 0; p < 6; p++) total += model.request_rows[p];
      return total;
    endfunction

    // every queue takes exactly 8 loads, then one for each pop
    task check_eight_credits();
      longint mark;
      loads_per_queue(8);
      wait_quiet(4000);
      for (int p = 0; p < 6; p++)
        for (int q = 0; q < 4; q++)
          if (model.tokens_held(p, q) != 8)
            fail($sformatf("partition %0d queue %0d holds %0d tokens after 8 loads", p, q,
                           model.tokens_held(p, q)));
      mark = requests_seen();
      loads_per_queue(1);
      cycles(80);
      if (requests_seen() != mark) fail("a load issued while its queue held 8 tokens");
      for (int q = 0; q < 4; q++) begin
        pops_per_queue(q, 1);
        cycles(60);
        if (requests_seen() != mark + 12 * (q + 1))
          fail($sformatf("a pop of queue %0d let %0d requests out, expected one load in each partition",
                         q, requests_seen() - mark - 12 * q));
      end
      $display("[%0d] every queue took 8 loads and one more for each pop", cycle);
      for (int q = 0; q < 4; q++) pops_per_queue(q, 8);
      wait_quiet(4000);
    endtask

    // loads and pops of queue 0 in partition 0 from the release on, with the shortest returns
    task early_credits();
      longint load_time[16];
      longint pop_time[16];
      longint last_request;
      longint last_pop;
      int loads = 0;
      int pops = 0;
      int waited = 0;
      longint reference;
      longint spacing;

      // ops wait in the parked warps until the first PARK write lands
      for (int n = 0; n < 16; n++) begin
        push(load_op(n % 4, 0, random_mask(), 19'($urandom)), 6'b000001, 8'b0000_0001);
        push(make_op(KIND_COMPUTE, 1'b0, 0, 1'b0, 0, 1'b0, 0, SRC2_POP, 0, 0, random_function()),
             6'b000001, 8'b0000_0010);
      end
      axi.post_write(ADDR_PARK, 32'h0000_00fc, 4'b0001);
      registers.write(ADDR_PARK, 32'h0000_00fc, 4'b0001);
      last_request = request_cycle[0][0];
      last_pop = operand_cycle[0][1][1];
      while (loads < 16 || pops < 16) begin
        @(posedge clk);
        if (request_cycle[0][0] != last_request) begin
          last_request = request_cycle[0][0];
          load_time[loads++] = last_request;
        end
        if (operand_cycle[0][1][1] != last_pop) begin
          last_pop = operand_cycle[0][1][1];
          pop_time[pops++] = last_pop;
        end
        if (++waited > 2000) begin
          fail($sformatf("loads and pops of queue 0 stopped after %0d loads and %0d pops", loads, pops));
          return;
        end
      end
      wait_quiet(500);

      // a load straight after a compute row, and 8 loads with every credit at hand, as references
      push(make_op(KIND_COMPUTE, 1'b0, 0, 1'b0, 0, 1'b0, 0, SRC2_NONE, 0, 0, random_function()),
           6'b000001, 8'b0000_0001);
      push(load_op(1, 1, random_mask(), 19'($urandom)), 6'b000001, 8'b0000_0001);
      wait_quiet(500);
      reference = request_cycle[0][0] - operand_cycle[0][0][1];
      for (int n = 0; n < 7; n++) push(load_op(n % 4, 1, random_mask(), 19'($urandom)), 6'b000001, 8'b0000_0001);
      last_request = request_cycle[0][0];
      spacing = 0;
      for (int n = 0; n < 7; n++) begin
        waited = 0;
        while (request_cycle[0][0] == last_request) begin
          @(posedge clk);
          if (++waited > 500) begin
            fail("reference loads of queue 1 stopped");
            return;
          end
        end
        if (n > 0 && request_cycle[0][0] - last_request > spacing) spacing = request_cycle[0][0] - last_request;
        last_request = request_cycle[0][0];
      end
      for (int n = 0; n < 8; n++)
        push(make_op(KIND_COMPUTE, 1'b0, 0, 1'b0, 0, 1'b0, 0, SRC2_POP, 0, 1, random_function()),
             6'b000001, 8'b0000_0010);
      wait_quiet(500);

      // no load waits for a credit while the queue holds fewer than 8 tokens
      for (int k = 1; k < 16; k++) begin
        longint bound = load_time[k - 1] + spacing;
        if (k >= 8 && pop_time[k - 8] + reference + 2 > bound) bound = pop_time[k - 8] + reference + 2;
        if (load_time[k] > bound)
          fail($sformatf("load %0d of queue 0 left in cycle %0d, later than cycle %0d that its credit allows",
                         k, load_time[k], bound));
      end
      $display("[%0d] 16 loads and pops of queue 0 from the release on, none held back without cause (loads %0d to %0d cycles after the release, one load every %0d cycles with all credits at hand)",
               cycle, load_time[0] - release_cycle, load_time[15] - release_cycle, spacing);
      set_park(0, 8'hff);
    endtask

    // queue 0 filled, emptied and filled again, so head and tail wrap
    task wrapped_queue();
      for (int round = 0; round < 3; round++) begin
        for (int n = 0; n < 8; n++)
          push(load_op(n, 0, random_mask(), 19'($urandom)), 6'h3f, 8'h01);
        wait_quiet(2000);
        pops_per_queue(0, 8);
        wait_quiet(2000);
      end
      $display("[%0d] queue 0 wrapped three times, every pop matched its own load", cycle);
    endtask

    task run_credits();
      memory_latency_min = 1;
      memory_latency_max = 1;
      power_up(1'b0);
      early_credits();

      memory_latency_min = 1;
      memory_latency_max = 12;
      memory_reorder = 1;
      kind_all(8'h01);
      park_all(8'h00);
      init_registers(6'h3f, 8'h03, 8);
      wait_quiet(2000);
      wrapped_queue();
      check_eight_credits();

      // reset with loads in flight, then the credits again
      memory_latency_min = 40;
      memory_latency_max = 80;
      loads_per_queue(3);
      cycles(40);
      wait_outstanding(0);
      apply_reset(16, 1'b1, 0);
      wait_ready();
      memory_latency_min = 1;
      memory_latency_max = 12;
      kind_all(8'h01);
      park_all(8'h00);
      init_registers(6'h3f, 8'h03, 8);
      wait_quiet(2000);
      check_eight_credits();
      park_all(8'hff);
      check_status();
    endtask

    // two sources of the sets, in different banks (numbers that differ mod 4)
    function void pick_sources(int firsts[$], int seconds[$], output int first, output int second);
      int others[$];
      first = firsts[$urandom_range(firsts.size() - 1, 0)];
      foreach (seconds[i]) if (seconds[i] % 4 != first % 4) others.push_back(seconds[i]);
      second = others[$urandom_range(others.size() - 1, 0)];
    endfunction

    // sustained mix whose pop rows read registers in two banks and write one
    task run_workload_pop_rows();
      int periods = 800;
      int pop_sources = 2;
      int pop_writes = 1;
      string lanes = "fixed";
      string regs = "spread";
      int lane_max = 64;
      int reorder = 0;
      string label;
      int stretches = 1;
      int stretch_min[3];
      int stretch_max[3];
      string stretch_label[3];
      real stretch_lowest[3];
      int warm_up = 3000;
      int slices = 6;
      int next_dst[8];
      int first_set[8][$];
      int second_set[8][$];
      int dst_set[8][$];
      longint start_rows[6];
      longint start_cycle;
      real rate;
      void'($value$plusargs("pop_sources=%d", pop_sources));
      void'($value$plusargs("pop_writes=%d", pop_writes));
      void'($value$plusargs("lanes=%s", lanes));
      void'($value$plusargs("regs=%s", regs));
      void'($value$plusargs("lane_max=%d", lane_max));
      void'($value$plusargs("reorder=%d", reorder));
      label = $sformatf("pop_rows_%0dr%0dw_%s", pop_sources, pop_writes, lanes);
      if (lanes == "random" && lane_max != 64) label = $sformatf("%s%0d", label, lane_max);
      if (reorder != 0) label = {label, "_reorder"};
      if (regs != "spread") label = {label, "_", regs};

      // lane latency of each measured stretch
      // With +lanes=stretches the latency changes twice in one run, the due rows always leave in random
      // order, and each stretch is measured after its own warm-up.
      stretch_min[0] = lanes == "random" ? 1 : 30;
      stretch_max[0] = lanes == "random" ? lane_max : 30;
      stretch_label[0] = label;
      if (lanes == "stretches") begin
        stretches = 3;
        reorder = 1;
        periods = 1900;
        slices = 4;
        stretch_min = '{1, 30, 1};
        stretch_max = '{1, 30, 64};
        stretch_label = '{"fixed1", "fixed30", "random64"};
        foreach (stretch_label[s]) begin
          stretch_label[s] = $sformatf("pop_rows_%0dr%0dw_%s_reorder", pop_sources, pop_writes, stretch_label[s]);
          if (regs != "spread") stretch_label[s] = {stretch_label[s], "_", regs};
        end
      end else if (lanes != "fixed" && lanes != "random") begin
        fail($sformatf("bench error: lanes=%s", lanes));
      end

      // Register allocations that the mix allows, per warp w: the first source from first_set, the
      // second from second_set in another bank, the destinations rotating over dst_set.
      //   spread: sources 0 to 15, destinations 16 to 31
      //   pair:   only registers whose bit 2 is 1 XOR the parity of w
      //   bank:   the first source's row 0 and the second source's row 1 in bank 0, so every row
      //           reads bank 0; destinations from 16 with a row in bank 0
      //   onepair: every destination and every first source of a compute warp has its row in macro
      //           pair 1 of bank 0 (one residue mod 4 a warp), so each op reads that pair in one row
      //           and each write puts a row there; second sources of the other residues, never
      //           written; access warps 0 and 1 load with register 3, warp 2 with 2, warp 3 with 0
      for (int w = 0; w < 8; w++) begin
        if (regs == "onepair") begin
          int access_first[4] = '{3, 3, 2, 0};
          int compute_first[4] = '{0, 2, 1, 1};
          if (w < 4) begin
            first_set[w].push_back(access_first[w]);
          end else begin
            first_set[w].push_back(compute_first[w - 4]);
            for (int r = compute_first[w - 4] + 4; r < 32; r += 4) dst_set[w].push_back(r);
            for (int r = 0; r < 32; r++) if (r % 4 != compute_first[w - 4] % 4) second_set[w].push_back(r);
          end
          continue;
        end
        for (int r = 0; r < 32; r++) begin
          bit keep = 1;
          if (regs == "pair") keep = r[2] == (1'b1 ^ (^w[2:0]));
          if (regs == "bank") keep = (r + w) % 4 == 0 || (r + w + 1) % 4 == 0;
          if (!keep) continue;
          if (r >= 16) dst_set[w].push_back(r);
          else if (regs != "bank" || (r + w) % 4 == 0) first_set[w].push_back(r);
          if (r < 16 && (regs != "bank" || (r + w + 1) % 4 == 0)) second_set[w].push_back(r);
        end
        if (regs != "spread" && regs != "pair" && regs != "bank" && regs != "onepair")
          fail($sformatf("bench error: regs=%s", regs));
      end
      for (int p = 0; p < 6; p++) begin
        lane_latency_min[p] = stretch_min[0];
        lane_latency_max[p] = stretch_max[0];
        lane_reorder[p] = reorder != 0;
      end
      memory_latency_min = 6;
      memory_latency_max = 12;
      power_up(1'b0);
      kind_all(8'h0f);
      park_all(8'h00);

      // every register once, then periods of 12 rows with loads four periods ahead of their pops
      init_registers(6'h3f, 8'hff, regs == "spread" ? 16 : 32);
      for (int w = 0; w < 8; w++) next_dst[w] = 0;
      for (int k = 0; k < periods + 4; k++) begin
        int queue = k % 4;
        if (k < periods)
          push(load_op(first_set[queue][$urandom_range(first_set[queue].size() - 1, 0)], queue, random_mask(),
                       19'($urandom)), 6'h3f, 8'(1 << queue));
        if (k >= 4) begin
          int warp = 4 + queue;
          int first;
          int second;
          pick_sources(first_set[warp], second_set[warp], first, second);
          push(make_op(KIND_COMPUTE, pop_writes != 0, dst_set[warp][next_dst[warp]], pop_sources >= 1, first,
                       pop_sources >= 2, second, SRC2_POP, 0, queue, random_function()),
               6'h3f, 8'(1 << warp));
          if (pop_writes != 0) next_dst[warp] = (next_dst[warp] + 1) % dst_set[warp].size();
        end
        if (k < periods)
          for (int warp = 4; warp < 8; warp++) begin
            int first;
            int second;
            pick_sources(first_set[warp], second_set[warp], first, second);
            push(compute_op(dst_set[warp][next_dst[warp]], first, second, SRC2_NONE, 0, 0, random_function()),
                 6'h3f, 8'(1 << warp));
            next_dst[warp] = (next_dst[warp] + 1) % dst_set[warp].size();
          end
      end
      $display("[%0d] %0d periods queued: pop rows with %0d register sources and %0d register writes, lanes %s (%0d to %0d cycles), L1 6 to 12 cycles",
               cycle, periods, pop_sources, pop_writes, lanes, stretch_min[0], stretch_max[0]);

      // each stretch: set the lane latency, warm up, then measure
      for (int s = 0; s < stretches; s++) begin
        if (s > 0) begin
          for (int p = 0; p < 6; p++) begin
            lane_latency_min[p] = stretch_min[s];
            lane_latency_max[p] = stretch_max[s];
          end
          warm_up = 1000;
          $display("[%0d] lanes now return rows after %0d to %0d cycles", cycle, stretch_min[s], stretch_max[s]);
        end
        cycles(warm_up);
        start_cycle = cycle;
        for (int p = 0; p < 6; p++) start_rows[p] = rows_at_port[p];
        for (int slice = 0; slice < slices; slice++) begin
          cycles(1000);
          $display("[%0d] partition 0 at %0.4f rows a cycle so far", cycle,
                   real'(rows_at_port[0] - start_rows[0]) / real'(cycle - start_cycle));
        end
        if (source_queue.size() == 0) fail("bench error: the program ran dry inside the window");
        stretch_lowest[s] = 2.0;
        for (int p = 0; p < 6; p++) begin
          rate = real'(rows_at_port[p] - start_rows[p]) / real'(cycle - start_cycle);
          $display("FIGURE %s_p%0d %0.4f", stretch_label[s], p, rate);
          if (rate < stretch_lowest[s]) stretch_lowest[s] = rate;
        end
        $display("FIGURE %s_lowest %0.4f", stretch_label[s], stretch_lowest[s]);
      end

      // finish the program and compare the counters
      wait_quiet(12000);
      park_all(8'hff);
      check_status();
      for (int s = 0; s < stretches; s++)
        if (stretch_lowest[s] < 0.99)
          fail($sformatf("lowest partition issued %0.4f rows a cycle (pops: sources %0d, writes %0d; lanes %0d to %0d cycles), the sustained mix needs 0.99",
                         stretch_lowest[s], pop_sources, pop_writes, stretch_min[s], stretch_max[s]));
    endtask

    // Update-DR of BIST_START acts on the falling edge of tck
    task update_edge_tck_stopped();
      logic [255:0] out;
      logic [31:0] status;
      longint fall_cycle = -1;
      int falls = op_ready_falls;
      tap.to_idle();
      load_instruction(IR_BIST_START);
      tap.dr_scan_halted(1, 256'd1, out);
      for (int n = 0; n < 1500; n++) begin
        @(posedge clk);
        if (fall_cycle < 0 && !op_ready) fall_cycle = cycle;
      end
      axi_value(ADDR_BIST_STAT, status);
      if (fall_cycle < 0) begin
        fail($sformatf("case A: no BIST in 1500 cycles with tck stopped low in Update-DR of BIST_START (op_ready stayed high, BIST_STAT %02h)",
                       status));
      end else begin
        $display("[%0d] case A: op_ready fell %0.1f cycles after the falling edge in Update-DR, tck stopped", cycle,
                 real'(fall_cycle) - (tap.update_time / period_ns));
        if ((real'(fall_cycle) - tap.update_time / period_ns) > 12.0)
          fail("case A: BIST started more than 12 cycles after the falling edge in Update-DR");
        if (status !== 32'h22) fail($sformatf("case A: BIST_STAT %02h with tck stopped, expected 22", status));
      end
      tap.resume_to_idle();
      cycles(1000);
      if (op_ready_falls - falls != 1)
        fail($sformatf("case A: %0d BIST runs for one start once tck ran again", op_ready_falls - falls));
      axi_expect(ADDR_BIST_STAT, 32'h22, RESP_OKAY);
      model.forget_registers();
    endtask

    // a start whose Update-DR falls shortly before rst_n rises
    task update_edge_at_release(int lead);
      logic [255:0] out;
      logic [31:0] status;
      realtime target;
      realtime released;
      longint low_run = 0;
      longint low_longest = 0;
      @(posedge clk);
      rst_n_next = 1'b0;
      source_queue.delete();
      bist_at_release = 1;
      cycles(2);
      fork
        tap.dr_scan(1, 256'd1, out);
        begin
          while (!tap.update_coming) @(posedge clk);
          target = tap.coming_time + 30.0 + real'(lead) * period_ns;
          while ($realtime + 1.5 * period_ns <= target) @(posedge clk);
          rst_n_next = 1'b1;
          @(negedge clk);
          released = $realtime;
        end
      join
      $display("[%0d] rst_n rose %0.2f cycles after the falling edge in Update-DR", cycle,
               (released - tap.update_time) / period_ns);
      for (int n = 0; n < 900; n++) begin
        @(posedge clk);
        if (cycle > release_cycle + 12) begin
          if (!op_ready) low_run++;
          else low_run = 0;
          if (low_run > low_longest) low_longest = low_run;
        end
      end
      bist_at_release = 0;
      axi_value(ADDR_BIST_STAT, status);
      $display("[%0d] case B, falling edge %0d cycles before the release: BIST_STAT %02h, op_ready low for %0d cycles after the reset",
               cycle, lead, status, low_longest);
      if (low_longest > 16)
        fail($sformatf("case B: start whose Update-DR fell %0d cycles before rst_n rose ran BIST after the reset (op_ready low %0d cycles, BIST_STAT %02h)",
                       lead, low_longest, status));
      else if (status !== 32'h10)
        fail($sformatf("case B: BIST_STAT %02h after a start %0d cycles before the release, expected 10",
                       status, lead));
      model.forget_registers();
      cycles(200);
    endtask

    // trst_n 5 ns after the falling edge in Update-DR
    task update_edge_trst();
      logic [255:0] out;
      logic [31:0] status;
      int falls;
      tap.to_idle();
      load_instruction(IR_BIST_START);
      falls = op_ready_falls;
      op_ready_low_longest = 0;
      fork
        tap.dr_scan(1, 256'd1, out);
        begin
          wait (tap.update_coming);
          wait (!tap.update_coming);
          #5.0;
          tap.hold_trst(25.0);
        end
      join
      cycles(1000);
      axi_value(ADDR_BIST_STAT, status);
      $display("[%0d] case C, trst_n 5 ns after the falling edge in Update-DR: %0d BIST runs, BIST_STAT %02h",
               cycle, op_ready_falls - falls, status);
      if (op_ready_falls - falls != 1 || status !== 32'h22)
        fail($sformatf("case C: a start that the core sees 3 cycles after the falling edge in Update-DR was lost to trst_n 5 ns after that edge (%0d runs, BIST_STAT %02h, expected one run and 22)",
                       op_ready_falls - falls, status));
      else if (op_ready_low_longest < 640)
        fail($sformatf("case C: op_ready low for only %0d cycles", op_ready_low_longest));
      model.forget_registers();
      check_idcode();
    endtask

    task run_tap_update_edge();
      int leads[] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 12, 20};
      power_up(1'b0);
      cycles(40);
      update_edge_tck_stopped();
      tap.to_idle();
      load_instruction(IR_BIST_START);
      foreach (leads[i]) update_edge_at_release(leads[i]);
      update_edge_trst();

      // instruction updates, watched by the probes where they are bound
      watch_instruction_edge = 1;
      load_instruction(IR_BYPASS);
      load_instruction(IR_IDCODE);
      check_idcode();
      watch_instruction_edge = 0;
    endtask

    // first reset from a random power-up state, rst_n and trst_n falling together before the first clk edge
    task run_powerup();
      int reset_cycles = 16;
      logic [31:0] status;
      void'($value$plusargs("reset_cycles=%d", reset_cycles));
      if ($test$plusargs("tck_stopped")) tap.tck_halt = 1;
      #0.05;
      rst_n <= 1'b1;
      tap.trst_n = 1'b1;
      #0.15;
      rst_n <= 1'b0;
      tap.trst_n = 1'b0;
      tap.tms = 1'b1;
      fork
        begin
          repeat (24) @(posedge clk);
          tap.trst_n = 1'b1;
        end
      join_none
      repeat (reset_cycles) @(posedge clk);
      rst_n_next = 1'b1;
      @(negedge clk);
      wait_ready();
      if (power_up_noise === '0 || power_up_noise === '1)
        fail("bench error: flops did not start at random values (build with --x-initial unique, run with +verilator+rand+reset+2)");
      axi_value(ADDR_BIST_STAT, status);
      $display("[%0d] power-up with rst_n low %0d cycles and tck %s: BIST_STAT %02h", cycle, reset_cycles,
               tap.tck_halt ? "stopped" : "running", status);
      if (status !== 32'h00)
        fail($sformatf("BIST_STAT %02h after the power-up reset with no TAP scan, expected 00", status));
    endtask

    // captures of BIST_STATUS with one status synchronizer a tck edge behind the others
    task poll_status(ref bit stop, ref int captures, ref int mixed_end, ref int mixed_start);
      logic [255:0] out;
      while (!stop) begin
        tap.dr_scan(7, '0, out);
        captures++;
        if (status_lag_end_edge != 0 && tap.capture_time > status_lag_end_edge - 1.0
            && tap.capture_time < status_lag_end_edge + 1.0) mixed_end++;
        if (status_lag_start_edge != 0 && tap.capture_time > status_lag_start_edge - 1.0
            && tap.capture_time < status_lag_start_edge + 1.0) mixed_start++;
        if (out[STAT_DONE] && (!out[2] || !out[6]))
          fail($sformatf("BIST_STATUS captured at %0.1f ns shows done 1 with fail %b and SRAM 0's fail bit %b (status %06b) after a run that failed on SRAM 0",
                         tap.capture_time, out[2], out[6], out[5:0]));
      end
    endtask

    task run_bist_status_coherent();
      logic [31:0] status;
      bit stop;
      int captures = 0;
      int mixed_end = 0;
      int mixed_start = 0;
      if (!status_lag_probe) begin
        fail("bench error: bist_status_coherent needs the probes of tb/isu_probes.sv");
        return;
      end
      power_up(1'b0);
      cycles(40);
      upset_srams = 150'd1;
      bist_by_axi(6'b000110, 1, 150'd1);
      tap.reset_by_tms();
      load_instruction(IR_BIST_STATUS);
      status_lag = 1;

      // sweep the start against the polls, so that some capture meets each lagged edge
      for (int offset = 0; offset < 14; offset++) begin
        stop = 0;
        status_lag_end_edge = 0;
        status_lag_start_edge = 0;
        fork
          poll_status(stop, captures, mixed_end, mixed_start);
          begin
            cycles(5 + 23 * offset);
            bist_expected = 1;
            axi_write(ADDR_BIST_CTRL, 32'd1, 4'b0001, RESP_OKAY);
            do axi_value(ADDR_BIST_STAT, status); while (!status[STAT_DONE] && !finished);
            bist_expected = 0;
            cycles(700);
            stop = 1;
          end
        join
        model.forget_registers();
        $display("[%0d] start offset %0d tck: %0d captures so far, %0d met the lagged fail bit and %0d the lagged done bit",
                 cycle, offset, captures, mixed_end, mixed_start);
      end
      status_lag = 0;
      if (mixed_end == 0 || mixed_start == 0)
        fail($sformatf("bench error: the lagged status edges met %0d and %0d captures, each needs one", mixed_end,
                       mixed_start));
      axi_expect(ADDR_BIST_STAT, 32'h06, RESP_OKAY);
    endtask

  endclass

  // run selection
  bench_steps steps;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    cycle_limit = 200000;
    trace = $test$plusargs("trace");
    keep_going = $test$plusargs("keep_going");
    failures = 0;
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    $display("angolar_isu_tb: test %s, clk period %0.3f ns", test_name, period_ns);
    steps = new;
    case (test_name)
      "workload": steps.run_workload();
      "pop_every": steps.run_pop_every();
      "idle": steps.run_idle();
      "reset": steps.run_reset();
      "tap_reset": steps.run_tap_reset();
      "axi": steps.run_axi();
      "bist": steps.run_bist();
      "bist_upset": steps.run_bist_upset();
      "park": steps.run_park();
      "backpressure": steps.run_backpressure();
      "hazards": steps.run_hazards();
      "credits": steps.run_credits();
      "tap": steps.run_tap();
      "tap_update_edge": steps.run_tap_update_edge();
      "powerup": steps.run_powerup();
      "workload_pop_rows": steps.run_workload_pop_rows();
      "bist_status_coherent": steps.run_bist_status_coherent();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (failures != 0) begin
      finished = 1;
      $display("BENCH FAIL %0d checks failed", failures);
      $finish;
    end
    if (!finished) begin
      finished = 1;
      $display("[%0d] longest op_ready stall with every selected warp holding room: %0d cycles (limit %0d), %0d ops withdrawn",
               cycle, op_stall_longest, OP_STALL_LIMIT, ops_withdrawn);
      $display("[%0d] %0d ops accepted, %0d rows checked", cycle, model.ops_accepted,
               model.rows_issued[0] + model.rows_issued[1] + model.rows_issued[2]
               + model.rows_issued[3] + model.rows_issued[4] + model.rows_issued[5]);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
