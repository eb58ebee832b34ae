// Probes at the partitions' clock gates and SRAMs

`timescale 1ns/1ps

package isu_probe_pkg;

  localparam int PARTITIONS = 6;
  localparam int BANKS = 4;
  localparam int WORDS = 64;
  localparam int MARCH_ACCESSES = 10 * WORDS;
  localparam int QUEUE_CYCLES = 8;

  typedef enum int {GATE_OTHER, GATE_ROOT, GATE_WARP, GATE_BANK_ENTRY} gate_kind_t;

  // The bench's clock and watches, copied here so that the probes need no
  // reference into the bench, which would make the simulator copy every
  // module that holds a probe.
  bit clock;
  longint cycle;
  bit idle_window;
  bit reset_window;
  bit bist_window;
  logic [149:0] upset_srams;

  // failures found by the probes, handed to the bench's own report
  string failures[$];

  // bank write queues, seen at the entry gates and the macro pins
  // Each queue is held in a class object, because the simulator mixed up the
  // queues of a two-dimensional array of queues.
  // Each queued write carries its bank row (pair, then macro row), taken from
  // the writeback pins in the order that the port accepted the rows, since rows
  // reach a bank's queue in that order. The writes at the macros are matched to
  // the entries by row, since a queue may drain either entry.
  class write_queue;
    longint entered[$];
    int row[$];
    int arriving[$];
  endclass

  write_queue queues[PARTITIONS][BANKS];
  bit entering[PARTITIONS][BANKS];
  bit writing[PARTITIONS][BANKS];
  int written_row[PARTITIONS][BANKS];
  int longest_wait;

  // BIST runs seen at the macro pins
  int march_checked;
  int march_accesses_extra;

  function automatic void report(string text);
    failures.push_back(text);
  endfunction

  // Instance paths are parsed in static methods, since the simulator would
  // otherwise copy a package function into every probe that calls it.
  class instance_path;

    // the number that follows name in path, or -1
    static function int index_after(string path, string name);
      int value;
      for (int i = 0; i + name.len() < path.len(); i++) begin
        if (path.substr(i, i + name.len() - 1) == name) begin
          value = 0;
          for (int j = i + name.len(); j < path.len() && path[j] >= "0" && path[j] <= "9"; j++)
            value = 10 * value + (path[j] - "0");
          return value;
        end
      end
      return -1;
    endfunction

    static function bit contains(string path, string name);
      for (int i = 0; i + name.len() <= path.len(); i++)
        if (path.substr(i, i + name.len() - 1) == name) return 1;
      return 0;
    endfunction

    // SRAM number 25p + k of the interface document
    static function int sram_index(string path);
      int partition = index_after(path, "u_partition");
      int local_index = -1;
      if (contains(path, "u_regfile.g_bank["))
        local_index = 4 * index_after(path, "g_bank[") + 2 * index_after(path, "g_pair[")
                      + index_after(path, "g_half[");
      else if (contains(path, "u_tokens.g_macro["))
        local_index = 16 + index_after(path, "g_macro[");
      else if (contains(path, "u_op_buffer"))
        local_index = 24;
      if (partition < 0 || local_index < 0) return -1;
      return 25 * partition + local_index;
    endfunction

    // root, warp and bank entry gates of a partition, with the warp or bank number
    static function gate_kind_t gate_kind(string path, output int partition, output int number);
      partition = index_after(path, "u_partition");
      number = -1;
      if (partition < 0) return GATE_OTHER;
      if (contains(path, "u_root_gate")) return GATE_ROOT;
      if (contains(path, "u_select.g_warp[") && contains(path, "u_warp_gate")) begin
        number = index_after(path, "u_select.g_warp[");
        return GATE_WARP;
      end
      if (contains(path, "u_regfile.g_bank[") && contains(path, "u_entry_gate")) begin
        number = index_after(path, "u_regfile.g_bank[");
        return GATE_BANK_ENTRY;
      end
      return GATE_OTHER;
    endfunction

  endclass

  // March C- on 64 words as the interface document lists its elements
  class march_order;
    int count;
    bit [WORDS-1:0] visited;

    function void restart();
      count = 0;
      visited = '0;
    endfunction

    static function string access(bit write);
      if (write) return "write";
      return "read";
    endfunction

    // check one access, whose data is 0 or 1 for a uniform word and 2 otherwise
    function string step(bit write, int address, int data);
      int element;
      int position;
      int expected_address;
      bit expected_write;
      int expected_data;

      if (count >= MARCH_ACCESSES) begin
        count++;
        return $sformatf("access %0d, after the %0d accesses of March C-", count, MARCH_ACCESSES);
      end

      // elements in any order: write 0 first, read 0 last
      if (count < WORDS || count >= MARCH_ACCESSES - WORDS) begin
        if (count == MARCH_ACCESSES - WORDS) visited = '0;
        expected_write = count < WORDS;
        if (write != expected_write || (write && data != 0) || visited[address]) begin
          count++;
          return $sformatf("access %0d is a %s of word %0d with data %0d, expected a %s of a word not yet visited%s",
                           count, access(write), address, data, access(expected_write),
                           expected_write ? " with data 0" : "");
        end
        visited[address] = 1'b1;
        count++;
        return "";
      end

      // read, then write the other background, word by word
      element = 1 + (count - WORDS) / (2 * WORDS);
      position = (count - WORDS) % (2 * WORDS);
      expected_address = element <= 2 ? position / 2 : WORDS - 1 - position / 2;
      expected_write = position % 2 == 1;
      expected_data = (element == 1 || element == 3) ? 1 : 0;
      count++;
      if (write != expected_write || address != expected_address || (write && data != expected_data))
        return $sformatf("access %0d is a %s of word %0d with data %0d, element %0d expects a %s of word %0d%s",
                         count, access(write), address, data, element,
                         access(expected_write), expected_address,
                         expected_write ? $sformatf(" with data %0d", expected_data) : "");
      return "";
    endfunction
  endclass

endpackage

// Probe of one clock gate cell
module isu_gate_probe (
  input wire enable
);

  import isu_probe_pkg::*;

  gate_kind_t kind;
  int partition;
  int number;
  string path;

  initial begin
    path = $sformatf("%m");
    path = path.substr(0, path.len() - 9);
    kind = instance_path::gate_kind(path, partition, number);
  end

  always @(posedge clock) begin
    if (reset_window && partition >= 0 && enable !== 1'b1)
      report($sformatf("clock gate %s closed while its partition is in reset", path));
    if (kind == GATE_BANK_ENTRY && enable === 1'b1) entering[partition][number] = 1'b1;
    if (idle_window && enable !== 1'b0) begin
      if (kind == GATE_ROOT)
        report($sformatf("root clock gate of partition %0d open with every warp parked and idle", partition));
      if (kind == GATE_WARP)
        report($sformatf("clock gate of warp %0d of partition %0d open with the warp parked and idle",
                         number, partition));
    end
  end

endmodule

// Probe of one 64x256 SRAM
module isu_sram_probe (
  input logic ce,
  input logic we,
  input logic [5:0] address,
  input logic [255:0] data,
  ref logic [255:0] mem [64]
);

  import isu_probe_pkg::*;

  int sram;
  int partition;
  int bank;
  march_order march;
  bit window;
  bit upset;

  initial begin
    sram = instance_path::sram_index($sformatf("%m"));
    partition = sram / 25;
    bank = (sram % 25) / 4;
    march = new;
    march.restart();
    window = 0;
    upset = 0;
  end

  function automatic int uniform(logic [255:0] word);
    if (word === '0) return 0;
    if (word === '1) return 1;
    return 2;
  endfunction

  always @(posedge clock) begin
    string error;

    // no enable while the partition is idle
    if (idle_window && ce !== 1'b0)
      report($sformatf("SRAM %0d enabled with every warp parked and idle", sram));

    // writes of the bank's queue, with the pair and row
    if (ce === 1'b1 && we === 1'b1) begin
      writing[partition][bank] = 1'b1;
      written_row[partition][bank] = 64 * ((sram % 25 % 4) / 2) + int'(address);
    end

    // every access of a BIST run in March C- order, 640 in all
    if (bist_window) begin
      if (!window) march.restart();
      window = 1;
      if (ce !== 1'b0) begin
        error = march.step(we === 1'b1, int'(address), uniform(data));
        if (error != "") report($sformatf("SRAM %0d in BIST: %s", sram, error));
      end
    end else if (window) begin
      window = 0;
      if (march.count != MARCH_ACCESSES)
        report($sformatf("SRAM %0d saw %0d accesses in a BIST run, March C- on 64 words makes %0d", sram,
                         march.count, MARCH_ACCESSES));
      march_checked++;
    end

    // a selected SRAM loses bit 0 of word 0 after each write of ones there
    upset = ce === 1'b1 && we === 1'b1 && address == 6'd0 && data === '1
            && upset_srams[sram];
  end

  always @(negedge clock) begin
    if (upset) mem[0][0] = 1'b0;
  end

endmodule

// Probe of one 64x64 register file
module isu_regfile_probe (
  input logic read,
  input logic write,
  input logic [5:0] read_address,
  input logic [5:0] write_address,
  input logic [63:0] data,
  input logic [63:0] mask,
  ref logic [63:0] mem [64]
);

  import isu_probe_pkg::*;

  int sram;
  march_order march;
  bit window;
  bit upset;

  initial begin
    sram = instance_path::sram_index($sformatf("%m"));
    march = new;
    march.restart();
    window = 0;
    upset = 0;
  end

  always @(posedge clock) begin
    string error;
    int value;

    if (idle_window && (read !== 1'b0 || write !== 1'b0))
      report($sformatf("SRAM %0d enabled with every warp parked and idle", sram));

    if (bist_window) begin
      if (!window) march.restart();
      window = 1;
      if (read === 1'b1 && write === 1'b1) begin
        report($sformatf("SRAM %0d in BIST: read and write in one cycle", sram));
      end else if (read !== 1'b0 || write !== 1'b0) begin
        value = mask !== '1 ? 2 : data === '0 ? 0 : data === '1 ? 1 : 2;
        error = march.step(write === 1'b1, int'(write === 1'b1 ? write_address : read_address), value);
        if (error != "") report($sformatf("SRAM %0d in BIST: %s", sram, error));
      end
    end else if (window) begin
      window = 0;
      if (march.count != MARCH_ACCESSES)
        report($sformatf("SRAM %0d saw %0d accesses in a BIST run, March C- on 64 words makes %0d", sram,
                         march.count, MARCH_ACCESSES));
      march_checked++;
    end

    upset = write === 1'b1 && write_address == 6'd0 && data === '1 && mask === '1
            && upset_srams[sram];
  end

  always @(negedge clock) begin
    if (upset) mem[0][0] = 1'b0;
  end

endmodule

// Bank queue ages and the probes' reports, in the bench's scope
module isu_probe_checks;

  import isu_probe_pkg::*;

  bit quiet;
  bit march_closed;
  int accepted_bank[PARTITIONS];
  int accepted_row[PARTITIONS];
  int wait_cycles;

  write_queue queue;

  initial begin
    for (int p = 0; p < PARTITIONS; p++)
      for (int b = 0; b < BANKS; b++) queues[p][b] = new;
    longest_wait = 0;
    march_checked = 0;
    march_closed = 0;
    idle_window = 0;
    reset_window = 0;
    bist_window = 0;
    upset_srams = '0;
  end

  assign clock = angolar_isu_tb.clk;

  // Rows that the writeback port takes at this edge, with their bank and bank
  // row as the partition document gives them: row h of register r of warp w in
  // bank (r + h + w) mod 4, macro row 16(w mod 4) + 2(r/4) + h, macro pair
  // (w0 + w1 + w2 + h) mod 2. The lanes drive away from the edge, and the port's
  // ready is read before the edge updates it.
  always @(posedge clock) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      accepted_bank[p] = -1;
      if (angolar_isu_tb.wb_valid[p] === 1'b1 && angolar_isu_tb.wb_ready[p] === 1'b1) begin
        automatic int w = int'(angolar_isu_tb.wb_warp[p]);
        automatic int r = int'(angolar_isu_tb.wb_reg[p]);
        automatic int h = int'(angolar_isu_tb.wb_row[p]);
        automatic int pair = ((w & 1) + ((w >> 1) & 1) + ((w >> 2) & 1) + h) % 2;
        accepted_bank[p] = (r + h + w) % 4;
        accepted_row[p] = 64 * pair + 16 * (w % 4) + 2 * (r / 4) + h;
      end
    end
  end

  always @(negedge clock) begin
    cycle = angolar_isu_tb.cycle;

    // Forget the queues from the fall of rst_n until the cluster is ready,
    // because the reset opens every entry gate and empties the queues.
    quiet = !angolar_isu_tb.rst_n || !angolar_isu_tb.checks_live || cycle < angolar_isu_tb.release_cycle + 12;

    // match the writes at the macros to the queued entries by bank row
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        // the queues may be read before the initial block has made them
        if (queues[p][b] == null) queues[p][b] = new;
        queue = queues[p][b];
        if (quiet) begin
          queue.entered.delete();
          queue.row.delete();
          queue.arriving.delete();
        end else begin
          if (writing[p][b] && !bist_window) begin
            automatic int found = -1;
            foreach (queue.row[i]) if (found < 0 && queue.row[i] == written_row[p][b]) found = i;
            // A write into an empty queue's bank is a BIST access, since BIST
            // runs only on an idle partition.
            if (found < 0 && queue.row.size() != 0) begin
              report($sformatf("bank %0d of partition %0d wrote pair %0d row %0d, which no queued write holds", b, p,
                               written_row[p][b] / 64, written_row[p][b] % 64));
            end else if (found >= 0) begin
              wait_cycles = int'(cycle - queue.entered[found]);
              queue.entered.delete(found);
              queue.row.delete(found);
              if (wait_cycles > longest_wait) begin
                longest_wait = wait_cycles;
                $display("[%0d] longest wait of a queued bank write so far: %0d cycles", cycle, longest_wait);
              end
            end
          end
          if (entering[p][b]) begin
            if (queue.arriving.size() == 0) begin
              report($sformatf("bank %0d of partition %0d queued a write that the writeback port did not take", b, p));
            end else begin
              queue.entered.push_back(cycle);
              queue.row.push_back(queue.arriving.pop_front());
            end
          end
          if (queue.entered.size() > 2)
            report($sformatf("bank %0d of partition %0d holds %0d queued writes, its queue has 2 entries", b, p,
                             queue.entered.size()));
          foreach (queue.entered[i]) begin
            if (cycle - queue.entered[i] >= QUEUE_CYCLES) begin
              report($sformatf("bank %0d of partition %0d has not written a queued write by its eighth cycle in the queue (entered in cycle %0d)",
                               b, p, queue.entered[i]));
              queue.entered.delete(i);
              queue.row.delete(i);
              break;
            end
          end
        end
        // the row that the writeback port took at the last edge, for its bank
        if (!quiet && accepted_bank[p] == b) queue.arriving.push_back(accepted_row[p]);
        entering[p][b] = 0;
        writing[p][b] = 0;
      end

    end

    // report progress once the probes have closed a watched window
    if (march_closed) begin
      $display("[%0d] March C- order and count checked at the pins of %0d SRAMs", cycle, march_checked);
      march_checked = 0;
    end
    march_closed = bist_window && !angolar_isu_tb.bist_expected;
    if (idle_window && !angolar_isu_tb.watch_idle)
      $display("[%0d] root and warp clock gates closed and SRAM enables low through the idle window", cycle);

    // take the bench's watches for the next edge
    // The reset reaches the partitions' logic 6 cycles after rst_n falls, so
    // every gate there must be open from the eighth cycle on.
    idle_window = angolar_isu_tb.watch_idle;
    reset_window = !angolar_isu_tb.rst_n && angolar_isu_tb.in_reset
                   && cycle - angolar_isu_tb.reset_start_cycle >= 8;
    bist_window = angolar_isu_tb.bist_expected;
    upset_srams = angolar_isu_tb.upset_srams;

    while (failures.size() != 0) angolar_isu_tb.fail(failures.pop_front());
  end

endmodule

bind ICGx2_ASAP7_75t_R isu_gate_probe u_probe (.enable(ENA));
bind fakeram7_64x256 isu_sram_probe u_probe (
  .ce(ce_in),
  .we(we_in),
  .address(addr_in),
  .data(wd_in),
  .mem(mem)
);
bind fakeregfile_64x64 isu_regfile_probe u_probe (
  .read(ren_in),
  .write(wen_in),
  .read_address(raddr_in),
  .write_address(waddr_in),
  .data(wdata_in),
  .mask(wmask_in),
  .mem(mem)
);
bind angolar_isu_tb isu_probe_checks u_probe_checks ();

// TAP status synchronizers and instruction register
// Bound into the TAP module and named through it, so that a bench of a netlist
// in which the TAP is flattened builds, with this probe left out.
module isu_tap_probe (
  input logic tck
);

  import isu_probe_pkg::*;

  logic running_before;
  logic done_before;
  logic fail_before;
  logic [3:0] instruction_before;
  logic [3:0] state_before;

  initial angolar_isu_tb.status_lag_probe = 1;

  // Hold the fail bit's synchronizer one tck edge behind the done bit's as
  // done rises, and the done bit's behind the running bit's at a new start.
  // The second force takes the new value, so that the release leaves it
  // whichever way a simulator treats a released variable.
  always @(posedge tck) begin
    running_before = isu_tap.g_status_sync[0].u_sync.q;
    done_before = isu_tap.g_status_sync[1].u_sync.q;
    fail_before = isu_tap.g_status_sync[2].u_sync.q;
    #0.1;
    if (angolar_isu_tb.status_lag && !done_before
        && isu_tap.g_status_sync[1].u_sync.q
        && isu_tap.g_status_sync[2].u_sync.q !== fail_before) begin
      force isu_tap.g_status_sync[2].u_sync.q = fail_before;
      angolar_isu_tb.status_lag_end_edge = $realtime - 0.1 + 20.0;
      @(posedge tck);
      #0.1;
      force isu_tap.g_status_sync[2].u_sync.q = !fail_before;
      @(posedge tck);
      #0.1;
      release isu_tap.g_status_sync[2].u_sync.q;
    end else if (angolar_isu_tb.status_lag && !running_before && done_before
                 && isu_tap.g_status_sync[0].u_sync.q
                 && !isu_tap.g_status_sync[1].u_sync.q) begin
      force isu_tap.g_status_sync[1].u_sync.q = 1'b1;
      angolar_isu_tb.status_lag_start_edge = $realtime - 0.1 + 20.0;
      @(posedge tck);
      #0.1;
      force isu_tap.g_status_sync[1].u_sync.q = 1'b0;
      @(posedge tck);
      #0.1;
      release isu_tap.g_status_sync[1].u_sync.q;
    end
  end

  // IEEE 1149.1 loads the instruction in Update-IR on the falling edge of tck
  always @(posedge tck) begin
    instruction_before = isu_tap.instruction;
    state_before = isu_tap.state;
    #0.1;
    if (angolar_isu_tb.watch_instruction_edge && angolar_isu_tb.trst_n && state_before != 4'd0
        && isu_tap.instruction !== instruction_before)
      failures.push_back($sformatf("instruction register changed from %b to %b on a rising tck edge, leaving TAP state %0d",
                                   instruction_before, isu_tap.instruction,
                                   state_before));
  end

endmodule

bind isu_tap isu_tap_probe u_tap_probe (.tck(tck));
