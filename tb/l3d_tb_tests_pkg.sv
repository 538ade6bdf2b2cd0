package l3d_tb_tests_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import l3d_tb_code_pkg::*;
  import l3d_tb_scoreboard_pkg::*;

  // Stuck cell of the fault runs: bank 3, macro 5, bit 13 (row bit 333, data bit 41 of word 5)
  localparam int FAULT_BANK = 3;
  localparam int FAULT_MACRO = 5;
  localparam int FAULT_BIT = 13;
  localparam bit FAULT_VALUE = 1'b1;
  localparam int FAULT_LINE_BIT = 64 * ((64 * FAULT_MACRO + FAULT_BIT) % 8) + (64 * FAULT_MACRO + FAULT_BIT) / 8;

  localparam int UNMAPPED [12] = '{'h00B, 'h00F, 'h014, 'h03F, 'h088, 'h0FF, 'h110, 'h1FF, 'h220, 'h3FF, 'h400, 'h7FF};
  // Aim of the scrub races, from reset on idle banks: a request that follows the enabling CTRL write
  // after SCRUB_FIRST_ISSUE + SCRUB_PERIOD * n idle cycles meets the scrub READ of line n in req_q.
  // The listing checks hold at any offset, so a change of this timing only blunts their aim. The
  // held-back write-back needs its scrub READ sent before the scrubber is turned off.
  localparam int SCRUB_FIRST_ISSUE = 2;
  localparam int SCRUB_PERIOD = 4;
  // A listing this many cycles after a scrub READ comes well after its write-back on an idle bank.
  localparam int SCRUB_LATE_LISTING = 24;
  // Gaps in a stream of demand reads that let a repair's READ and then its WRITE into a held bank
  localparam int HOLD_FIRST_GAP = 12;
  localparam int HOLD_SECOND_GAP = 30;
  // Demand reads of a poisoned line that cover a repair's READ, write-back and confirming READ
  localparam int SETTLE_STREAM = 60;
  localparam int MBIST_MIN_CYCLES = 4 * 10 * 256 + 256;
  localparam int MBIST_MAX_CYCLES = 11999;
  // Cycles from a read's req_q cycle to the read counters
  localparam int EVENT_DELAY = (LANES == 8) ? 5 : 6;
  // Handshakes that meet list writes: the free slots, the lines that configuration puts there, a
  // filler line for every other slot, the first shown line and its injected error
  localparam int MEETING_SLOT_LOW = 4;
  localparam int MEETING_SLOT_HIGH = 20;
  localparam int MEETING_SLOT_ONLY = 13;
  localparam int MEETING_TAKER_LOW = 'h7F6;
  localparam int MEETING_TAKER_HIGH = 'h7F7;
  localparam int MEETING_FILLER = 'h780;
  localparam int MEETING_FIRST_LINE = 'h640;
  localparam int MEETING_POSITION = 83;

  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_MANUAL = 3;

  localparam int ACCEPTED = 0;
  localparam int LOST = 1;
  localparam int IGNORED = 2;

  class slice_bench;

    virtual l3d_tb_port_if port;
    scoreboard board;

    // RUN SETTINGS
    string test_name;
    real period_ns;
    bit trace;

    // CYCLE AND RESET STATE
    longint cycle;                     // edge k starts cycle k
    longint judge_from;                // first cycle whose outputs are judged
    longint last_drive_cycle;
    bit reset_low;
    bit monitor_in_reset;
    longint fall_edge;                 // F, first edge that samples rst_n low
    longint release_edge;              // R, first edge that samples rst_n high
    longint dis_grace_until;           // a list or MBIST write may withdraw a request

    // DISABLE CHANNEL STATE
    int ready_mode;
    bit previous_dis_valid;
    bit [10:0] previous_dis_line;
    bit previous_handshake;
    int handshake_count;
    longint last_handshake_cycle;
    logic [287:0] ring_seen [4];

    // REGISTER STATE AS THE BENCH KEEPS IT
    bit [3:0] threshold;
    bit [63:0] inject_value;
    bit mbist_active;
    longint mbist_start_cycle;
    int unsigned fill_mbist_count;
    int unsigned fill_disabled_count;
    longint last_line_read_cycle;

    // RECENT FILLS, FOR RESET
    typedef struct {
      longint port_cycle;
      int line;
      row_t old_row;
      bit old_known;
    } fill_record_t;
    fill_record_t fill_log [$];

    // LIST MEETING STATE
    longint meeting_handshake;
    int unsigned meeting_fills;
    int unsigned meeting_drops;

    // FIGURES OF THE WORKLOAD
    int unsigned burst_first;
    int unsigned burst_last;

    // RING AND READY DRIVERS
    task drive_background();
      forever begin
        @(negedge port.clk);
        for (int index = 0; index < 9; index++) begin
          port.ring_in[32*index +: 32] = $urandom();
        end
        case (ready_mode)
          READY_ALWAYS: port.dis_ready = 1'b1;
          READY_NEVER: port.dis_ready = 1'b0;
          READY_RANDOM: port.dis_ready = $urandom_range(1);
          default: ;
        endcase
      end
    endtask

    // MONITOR
    // Outputs are sampled at the edge that ends the cycle, before the design updates them.
    task watch();
      forever begin
        @(posedge port.clk);
        monitor();
        board.list_cycle_end(cycle);
        cycle++;
      end
    endtask

    function bit in_reset_window(longint at_cycle);
      return (fall_edge >= 0) && (at_cycle >= fall_edge + 2) && (monitor_in_reset || at_cycle <= release_edge + 2);
    endfunction

    function void monitor();
      longint edge_index;
      bit handshake;
      edge_index = cycle + 1;

      // RESET EDGES
      if (port.rst_n !== 1'b1 && !monitor_in_reset) begin
        monitor_in_reset = 1'b1;
        fall_edge = edge_index;
        if (judge_from < 0) judge_from = edge_index + 2;
        board.reset_seen(edge_index);
      end else if (port.rst_n === 1'b1 && monitor_in_reset) begin
        monitor_in_reset = 1'b0;
        if (edge_index != release_edge) begin
          board.fail(cycle, $sformatf("bench: reset released at edge %0d, expected %0d", edge_index, release_edge));
        end
      end

      // REQUEST HOLD
      if (port.req_valid === 1'b1 && last_drive_cycle != cycle) begin
        board.fail(cycle, "bench: request left on the port without a driver call");
      end

      // RING
      ring_seen[cycle % 4] = port.ring_in;
      if (cycle >= 4 && port.ring_out !== ring_seen[(cycle - 2) % 4]) begin
        board.fail(cycle, $sformatf("ring_out %0h, expected ring_in of cycle %0d %0h", port.ring_out, cycle - 2, ring_seen[(cycle - 2) % 4]));
      end

      if (judge_from < 0 || cycle < judge_from) return;

      // RETURNS
      if (trace && port.ret_valid === 1'b1) begin
        $display("TRACE %0d return tag %0d status %0d data %0128h", cycle, port.ret_tag, port.ret_status, port.ret_data);
      end
      board.check_return(cycle, port.ret_valid, port.ret_tag, port.ret_status, port.ret_data);

      // DISABLE CHANNEL
      handshake = 1'b0;
      if (in_reset_window(cycle)) begin
        if (port.dis_valid !== 1'b0) board.fail(cycle, "dis_valid high during reset");
        previous_dis_valid = 1'b0;
        previous_handshake = 1'b0;
        return;
      end
      if (port.dis_valid === 1'b1) begin
        if (!board.eligible(int'(port.dis_line))) begin
          board.fail(cycle, $sformatf("disable request for line 0x%03h, which is listed or has not failed often enough", port.dis_line));
        end
        if (board.list_full() && cycle > dis_grace_until) board.fail(cycle, "disable request while the list is full");
        handshake = (port.dis_ready === 1'b1);
      end else if (port.dis_valid !== 1'b0) begin
        board.fail(cycle, "dis_valid unknown");
      end
      if (previous_dis_valid && !previous_handshake && cycle > dis_grace_until && !board.list_full()) begin
        if (port.dis_valid !== 1'b1 || port.dis_line !== previous_dis_line) begin
          board.fail(cycle, $sformatf("disable request of line 0x%03h withdrawn or changed before its handshake", previous_dis_line));
        end
      end
      if (handshake) begin
        board.list_handshake(cycle, port.dis_line);
        handshake_count++;
        last_handshake_cycle = cycle;
      end
      previous_dis_valid = (port.dis_valid === 1'b1);
      previous_dis_line = port.dis_line;
      previous_handshake = handshake;
    endfunction

    // REQUEST DRIVER
    function bit gets_return(bit [2:0] opcode);
      return opcode != OP_FILL;
    endfunction

    function bit is_mapped(int address);
      if (address <= 'h00A) return 1'b1;
      if (address >= 'h010 && address <= 'h013) return 1'b1;
      if (address >= 'h040 && address < 'h040 + 72) return 1'b1;
      if (address >= 'h100 && address < 'h110) return 1'b1;
      if (address >= 'h200 && address < 'h220) return 1'b1;
      return 1'b0;
    endfunction

    function int request_fate(longint port_cycle);
      if (reset_low) return (port_cycle >= fall_edge + 2) ? IGNORED : LOST;
      if (port_cycle <= release_edge) return IGNORED;
      return ACCEPTED;
    endfunction

    // One request in the next cycle; every cycle of a test passes through here or idle.
    task drive(bit [2:0] opcode, int line, line_t data, bit poison, output longint port_cycle,
               output int fate);
      @(negedge port.clk);
      if (LANES < 8 && gets_return(opcode) && last_line_read_cycle == cycle - 1) begin
        port.req_valid = 1'b0;
        @(negedge port.clk);
      end
      port.req_valid = 1'b1;
      port.req_opcode = opcode;
      port.req_line = line[10:0];
      port.req_tag = board.next_serial[7:0];
      port.req_data = data;
      port.req_poison = poison;
      port_cycle = cycle;
      last_drive_cycle = cycle;
      fate = request_fate(cycle);
      if (opcode == OP_READ || opcode == OP_EVICT) last_line_read_cycle = cycle;
      if (trace) $display("TRACE %0d request opcode %0d line 0x%03h tag %0d fate %0d", cycle, opcode, line, port.req_tag, fate);
    endtask

    task idle(int cycles = 1);
      repeat (cycles) begin
        @(negedge port.clk);
        port.req_valid = 1'b0;
        port.req_opcode = $urandom();
        port.req_line = $urandom();
        port.req_tag = $urandom();
        port.req_data = random_line();
        port.req_poison = $urandom();
      end
    endtask

    task send_read_line(bit [2:0] opcode, int line, bit must_repair, bit no_repair = 1'b0);
      longint port_cycle;
      int fate;
      drive(opcode, line, random_line(), $urandom(), port_cycle, fate);
      if (fate != ACCEPTED) return;
      if (mbist_active) begin
        board.expect_value(port_cycle, line, RET_REJECTED, '0, '1);
      end else if (!board.expect_line(port_cycle, line, must_repair, no_repair)) begin
        board.fail(port_cycle, $sformatf("bench: read of line 0x%03h, whose contents are unknown", line));
      end
    endtask

    task send_read(int line);
      send_read_line(OP_READ, line, 1'b0);
    endtask

    task send_evict(int line);
      send_read_line(OP_EVICT, line, 1'b0);
    endtask

    // A read that must find the maintenance write-back done
    task send_read_repaired(int line);
      send_read_line(OP_READ, line, 1'b1);
    endtask

    // A read that must find no write-back since the bench last wrote the line
    task send_read_unrepaired(int line);
      send_read_line(OP_READ, line, 1'b0, 1'b1);
    endtask

    task send_fill(int line, line_t data, bit poison = 1'b0);
      longint port_cycle;
      int fate;
      fill_record_t record;
      drive(OP_FILL, line, data, poison, port_cycle, fate);
      if (fate == IGNORED) return;
      if (mbist_active) begin
        fill_mbist_count++;
        return;
      end
      record.port_cycle = port_cycle;
      record.line = line;
      record.old_row = board.stored[line];
      record.old_known = board.known[line];
      if (board.fill(line, data, poison, {inject_value[12], inject_value[9:0]}, {inject_value[28], inject_value[25:16]})) begin
        fill_disabled_count++;
      end
      inject_value[12] = 1'b0;
      inject_value[28] = 1'b0;
      if (fate == LOST) begin
        board.make_uncertain(line, record.old_row, record.old_known);
      end else begin
        fill_log.push_back(record);
        if (fill_log.size() > 8) void'(fill_log.pop_front());
      end
    endtask

    task send_reserved(bit [2:0] opcode, int line, line_t data);
      longint port_cycle;
      int fate;
      drive(opcode, line, data, 1'b0, port_cycle, fate);
      if (fate == ACCEPTED) board.expect_value(port_cycle, line, RET_REJECTED, '0, '1);
    endtask

    task check_cfg(int address, bit [63:0] value, bit [63:0] mask = '1);
      longint port_cycle;
      int fate;
      drive(OP_CFG_READ, address, random_line(), 1'b0, port_cycle, fate);
      if (fate != ACCEPTED) return;
      if (is_mapped(address)) board.expect_value(port_cycle, address, RET_CFG_ACK, {448'd0, value & mask}, {{448{1'b1}}, mask});
      else board.expect_value(port_cycle, address, RET_REJECTED, '0, '1);
    endtask

    task capture_cfg(int address, output int unsigned serial);
      longint port_cycle;
      int fate;
      drive(OP_CFG_READ, address, random_line(), 1'b0, port_cycle, fate);
      serial = board.next_serial;
      if (fate == ACCEPTED) board.expect_capture(port_cycle, address);
    endtask

    task wait_capture(int unsigned serial, output bit [63:0] value, output bit [2:0] status);
      line_t full;
      for (int waited = 0; waited < 20 && !board.captured_value.exists(serial); waited++) idle(1);
      if (!board.captured_value.exists(serial)) begin
        board.fail(cycle, $sformatf("no answer to configuration read %0d", serial));
        value = '0;
        status = '0;
        return;
      end
      full = board.captured_value[serial];
      value = full[63:0];
      status = board.captured_status[serial];
      if (full[511:64] != '0) board.fail(cycle, $sformatf("configuration answer %0d has nonzero bits above 63", serial));
    endtask

    task read_cfg(int address, output bit [63:0] value);
      int unsigned serial;
      bit [2:0] status;
      capture_cfg(address, serial);
      wait_capture(serial, value, status);
      if (status != RET_CFG_ACK) board.fail(cycle, $sformatf("configuration read of 0x%03h answered status %0d", address, status));
    endtask

    task send_cfg_write(int address, bit [63:0] value);
      longint port_cycle;
      int fate;
      drive(OP_CFG_WRITE, address, {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                                    $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                                    $urandom(), $urandom(), value}, 1'b0, port_cycle, fate);
      if (fate != ACCEPTED) return;
      if (!is_mapped(address)) begin
        board.expect_value(port_cycle, address, RET_REJECTED, '0, '1);
        return;
      end
      board.expect_value(port_cycle, address, RET_CFG_ACK, '0, '1);
      if (address == REG_CTRL) begin
        threshold = value[11:8];
        if (value[0]) board.scrub_seen = 1'b1;
        if (threshold != 0 && threshold < board.threshold_floor) board.threshold_floor = threshold;
        dis_grace_until = port_cycle + 12;
      end else if (address == REG_INJECT) begin
        inject_value = value & 64'h13FF_13FF;
      end else if (address == REG_FIRST_UNCORR) begin
        board.first_uncorrectable_valid = 1'b0;
      end else if (address == REG_CNT_CORRECTED) begin
        board.status_count[CORRECTED] = 0;
      end else if (address == REG_CNT_UNCORR) begin
        board.status_count[UNCORRECTABLE] = 0;
      end else if (address == REG_CNT_POISONED) begin
        board.status_count[POISONED] = 0;
      end else if (address == REG_CNT_FILL_MBIST) begin
        fill_mbist_count = 0;
      end else if (address == REG_CNT_FILL_DISABLED) begin
        fill_disabled_count = 0;
      end else if (address == REG_MBIST_CTRL) begin
        if (value[0] && !mbist_active) begin
          mbist_active = 1'b1;
          mbist_start_cycle = port_cycle;
          dis_grace_until = port_cycle + 12;
        end
      end else if (address >= REG_DLIST && address < REG_DLIST + 32) begin
        board.list_valid[address - REG_DLIST] = value[31];
        board.list_line[address - REG_DLIST] = value[10:0];
        dis_grace_until = port_cycle + 12;
      end
    endtask

    // RESET
    // rst_n falls between edges, so the next edge is F.
    task reset_assert();
      longint fall;
      #(period_ns * 0.37);
      port.rst_n = 1'b0;
      reset_low = 1'b1;
      fall = cycle + 1;
      fall_edge = fall;
      foreach (fill_log[index]) begin
        if (fill_log[index].port_cycle >= fall - 6) begin
          board.make_uncertain(fill_log[index].line, fill_log[index].old_row, fill_log[index].old_known);
        end
      end
      fill_log.delete();
    endtask

    // rst_n rises after edge c, so R = c + 1 and the first request that counts is in cycle R + 1.
    task reset_release();
      @(negedge port.clk);
      port.req_valid = 1'b0;
      last_drive_cycle = cycle;
      port.rst_n = 1'b1;
      release_edge = cycle + 1;
      reset_low = 1'b0;
      if (mbist_active) board.forget_all();
      mbist_active = 1'b0;
      board.slice_reset();
      threshold = 4'd2;
      inject_value = '0;
      fill_mbist_count = 0;
      fill_disabled_count = 0;
    endtask

    // Ends in cycle R, so the caller's first request is the first one accepted.
    task power_on_reset();
      idle(6);
      reset_release();
      idle(1);
    endtask

    // COMMON TASKS
    function line_t random_line();
      line_t value;
      for (int index = 0; index < 16; index++) value[32*index +: 32] = $urandom();
      return value;
    endfunction

    function int line_in(int bank, int set);
      return set * 8 + bank;
    endfunction

    function bit [63:0] inject_word(bit [10:0] flip0, bit [10:0] flip1);
      bit [63:0] value;
      value = '0;
      value[9:0] = flip0[9:0];
      value[12] = flip0[10];
      value[25:16] = flip1[9:0];
      value[28] = flip1[10];
      return value;
    endfunction

    task inject(int position0, int position1 = -1);
      bit [10:0] flip0;
      bit [10:0] flip1;
      flip0 = (position0 >= 0) ? {1'b1, 10'(position0)} : 11'd0;
      flip1 = (position1 >= 0) ? {1'b1, 10'(position1)} : 11'd0;
      send_cfg_write(REG_INJECT, inject_word(flip0, flip1));
    endtask

    // Stuck cells, in the SRAM models and in the bench's copy of them; an empty list removes them
    function void plant_faults(stuck_cell_t cells [$]);
      if (cells.size() > l3d_fault_pkg::CELLS) begin
        board.fail(cycle, $sformatf("bench: %0d stuck cells planted, at most %0d", cells.size(), l3d_fault_pkg::CELLS));
      end
      for (int index = 0; index < l3d_fault_pkg::CELLS; index++) begin
        if (index < cells.size()) begin
          l3d_fault_pkg::fault_path[index] = $sformatf("l3d_slice_tb.dut.u_bank%0d.g_macro[%0d].u_sram.u_macro", cells[index].bank, cells[index].macro);
          l3d_fault_pkg::fault_bit[index] = cells[index].bit_index;
          l3d_fault_pkg::fault_value[index] = cells[index].value;
        end else begin
          l3d_fault_pkg::fault_path[index] = "";
        end
      end
      board.stuck_cells = cells;
    endfunction

    function void plant_fault(int bank, int macro, int bit_index, bit value);
      plant_faults('{'{bank, macro, bit_index, value}});
    endfunction

    function void remove_faults();
      stuck_cell_t none [$];
      plant_faults(none);
    endfunction

    // Data that reads CORRECTED (bit clear) or CLEAN (bit set) under the stuck-at-1 cell
    function line_t stuck_data(bit hit);
      line_t value;
      value = random_line();
      value[FAULT_LINE_BIT] = ~hit;
      return value;
    endfunction

    task wait_quiet();
      idle(LATENCY + 3);
    endtask

    task check_counters();
      wait_quiet();
      check_cfg(REG_CNT_CORRECTED, board.status_count[CORRECTED]);
      check_cfg(REG_CNT_UNCORR, board.status_count[UNCORRECTABLE]);
      check_cfg(REG_CNT_POISONED, board.status_count[POISONED]);
      check_cfg(REG_CNT_FILL_MBIST, fill_mbist_count);
      check_cfg(REG_CNT_FILL_DISABLED, fill_disabled_count);
    endtask

    task check_first_uncorrectable();
      wait_quiet();
      // The line field is left free while the register is not valid
      check_cfg(REG_FIRST_UNCORR, board.first_uncorrectable_valid ? {1'b1, 52'd0, board.first_uncorrectable_line} : 64'd0,
                board.first_uncorrectable_valid ? 64'hFFFF_FFFF_FFFF_FFFF : 64'hFFFF_FFFF_FFFF_F800);
    endtask

    // One slot against the bench's copy, taken once the read is driven, so that a handshake line
    // placed at the end of the last cycle is included
    task check_slot(int slot);
      longint port_cycle;
      int fate;
      bit [63:0] value;
      bit [63:0] mask;
      drive(OP_CFG_READ, REG_DLIST + slot, random_line(), 1'b0, port_cycle, fate);
      if (fate != ACCEPTED) return;
      // The line field of a free slot is left free
      value = board.list_valid[slot] ? {32'd0, 1'b1, 20'd0, board.list_line[slot]} : 64'd0;
      mask = board.list_valid[slot] ? 64'hFFFF_FFFF_FFFF_FFFF : 64'hFFFF_FFFF_FFFF_F800;
      board.expect_value(port_cycle, REG_DLIST + slot, RET_CFG_ACK, {448'd0, value}, {{448{1'b1}}, mask});
    endtask

    // Whole disabled list against the bench's copy
    task check_list();
      wait_quiet();
      for (int slot = 0; slot < LIST_SLOTS; slot++) check_slot(slot);
    endtask

    task read_history(output bit [63:0] entries [16]);
      int unsigned serials [16];
      bit [2:0] status;
      for (int index = 0; index < 16; index++) capture_cfg(REG_HISTORY + index, serials[index]);
      for (int index = 0; index < 16; index++) wait_capture(serials[index], entries[index], status);
    endtask

    // History entry of a line: exactly one, with these fields (-1 leaves a field free)
    task check_history(int line, int count, int written, int repair, int requesting);
      bit [63:0] entries [16];
      int found;
      int hits;
      read_history(entries);
      found = -1;
      hits = 0;
      for (int index = 0; index < 16; index++) begin
        if (entries[index][31] && entries[index][10:0] == line[10:0]) begin
          found = index;
          hits++;
        end
      end
      if (count == 0) begin
        if (hits != 0) board.fail(cycle, $sformatf("history holds line 0x%03h, which it must not", line));
        return;
      end
      if (hits != 1) begin
        board.fail(cycle, $sformatf("history holds line 0x%03h in %0d entries, expected one", line, hits));
        return;
      end
      if (count >= 0 && entries[found][19:16] != count[3:0]) begin
        board.fail(cycle, $sformatf("history entry of line 0x%03h: count %0d, expected %0d", line, entries[found][19:16], count));
      end
      if (written >= 0 && entries[found][20] != written[0]) begin
        board.fail(cycle, $sformatf("history entry of line 0x%03h: written %0d, expected %0d", line, entries[found][20], written));
      end
      if (repair >= 0 && entries[found][21] != repair[0]) begin
        board.fail(cycle, $sformatf("history entry of line 0x%03h: repair pending %0d, expected %0d", line, entries[found][21], repair));
      end
      if (requesting >= 0 && entries[found][22] != requesting[0]) begin
        board.fail(cycle, $sformatf("history entry of line 0x%03h: requesting %0d, expected %0d", line, entries[found][22], requesting));
      end
      if (entries[found][63:32] != '0 || entries[found][30:23] != '0 || entries[found][15:11] != '0) begin
        board.fail(cycle, $sformatf("history entry of line 0x%03h has reserved bits set: %0h", line, entries[found]));
      end
    endtask

    // While dis_ready is low, the request shown is the requesting history entry of lowest index.
    task check_lowest_request();
      bit [63:0] entries [16];
      int lowest;
      read_history(entries);
      lowest = -1;
      for (int index = 15; index >= 0; index--) begin
        if (entries[index][31] && entries[index][22]) lowest = index;
      end
      if (!previous_dis_valid) begin
        board.fail(cycle, "no disable request while the history has a requesting entry");
      end else if (lowest < 0) begin
        board.fail(cycle, $sformatf("disable request for line 0x%03h with no requesting history entry", previous_dis_line));
      end else if (entries[lowest][10:0] != previous_dis_line) begin
        board.fail(cycle, $sformatf("disable request for line 0x%03h, but history entry %0d (line 0x%03h) is the lowest requesting",
                                    previous_dis_line, lowest, entries[lowest][10:0]));
      end
    endtask

    task wait_request(int line, int limit, string what);
      for (int waited = 0; waited < limit; waited++) begin
        if (previous_dis_valid && previous_dis_line == line[10:0]) return;
        idle(1);
      end
      board.fail(cycle, $sformatf("%s: no disable request for line 0x%03h within %0d cycles", what, line, limit));
    endtask

    task wait_listed(int line, int limit, string what);
      for (int waited = 0; waited < limit; waited++) begin
        if (board.listed(line)) return;
        idle(1);
      end
      board.fail(cycle, $sformatf("%s: line 0x%03h not listed within %0d cycles", what, line, limit));
    endtask

    task fill_range(int first, int count, int flip_percent = 0, int poison_percent = 0);
      for (int line = first; line < first + count; line++) begin
        if ($urandom_range(99) < flip_percent) inject($urandom_range(575));
        send_fill(line % LINES, random_line(), $urandom_range(99) < poison_percent);
      end
    endtask

    // Random READ, EVICT and FILL, one a cycle, on the given lines
    task mixed_traffic(int cycles, int first, int count, int flip_percent);
      int line;
      int choice;
      for (int step = 0; step < cycles; step++) begin
        line = first + $urandom_range(count - 1);
        choice = $urandom_range(99);
        if (choice < 45) begin
          send_read(line);
        end else if (choice < 60) begin
          send_evict(line);
        end else begin
          if ($urandom_range(99) < flip_percent) begin
            inject($urandom_range(575));
            step++;
          end
          send_fill(line, random_line(), $urandom_range(99) < 5);
        end
      end
    endtask

    // TESTS

    task test_workload();
      longint probe_issue;
      int unsigned probe;
      int unsigned returns;
      longint span;
      ready_mode = READY_ALWAYS;
      power_on_reset();
      fill_range(0, LINES, 2, 5);
      mixed_traffic(2500, 0, LINES, 1);

      // Latency on an idle pipeline
      wait_quiet();
      probe = board.next_serial;
      send_read($urandom_range(LINES - 1));
      probe_issue = cycle;
      wait_quiet();
      if (!board.return_cycle.exists(probe)) board.fail(cycle, "latency probe read got no return");
      else $display("FIGURE read_latency_cycles %0d", board.return_cycle[probe] - probe_issue);

      // Back-to-back reads
      burst_first = board.next_serial;
      repeat (1200) send_read($urandom_range(LINES - 1));
      burst_last = board.next_serial - 1;
      mixed_traffic(1000, 0, LINES, 1);
      wait_quiet();
      if (!board.return_cycle.exists(burst_first) || !board.last_return_cycle.exists(burst_last)) begin
        board.fail(cycle, "read burst incomplete");
      end else begin
        returns = burst_last - burst_first + 1;
        span = board.last_return_cycle[burst_last] - board.return_cycle[burst_first] + 1;
        $display("FIGURE read_lines_per_kcycle %0d", (longint'(returns) * 1000) / span);
      end
      check_counters();
      check_first_uncorrectable();
      $display("FIGURE cycles %0d", cycle);
    endtask

    task test_mbist(bit with_fault);
      int unsigned polls [$];
      longint poll_cycles [$];
      int unsigned serial;
      bit [63:0] value;
      longint done_cycle;
      longint figure;
      int step;
      bit [63:0] running_mask;
      ready_mode = READY_ALWAYS;
      if (with_fault) plant_fault(FAULT_BANK, FAULT_MACRO, FAULT_BIT, FAULT_VALUE);
      power_on_reset();
      check_cfg(REG_MBIST_CTRL, 64'h0);
      check_cfg(REG_MBIST_CYCLES, 64'h0);
      fill_range(0, 64);
      inject(200);
      send_fill(9, random_line());

      // A repair in flight when MBIST starts must not write afterwards
      send_read(9);
      idle(7);
      send_read(10);
      send_cfg_write(REG_MBIST_CTRL, 64'h1);

      // Traffic while MBIST runs
      running_mask = with_fault ? 64'hFFFF_FFFF_FFFF_FFFB : 64'hFFFF_FFFF_FFFF_FFFF;
      for (step = 0; cycle - mbist_start_cycle < 10300; step++) begin
        case (step % 8)
          0: check_cfg(REG_MBIST_CTRL, 64'h1, running_mask);
          1: send_read($urandom_range(63));
          2: send_fill(100 + $urandom_range(63), random_line());
          3: send_evict($urandom_range(63));
          4: check_cfg(REG_STATUS, 64'h10, ~64'h40);
          5: check_cfg(REG_CTRL, 64'h200);
          6: if (step == 1006) send_cfg_write(REG_MBIST_CTRL, 64'h1);
             else send_reserved(3'd5 + 3'($urandom_range(2)), $urandom_range(LINES - 1), random_line());
          default: idle(1);
        endcase
      end

      // Poll every cycle until done
      done_cycle = -1;
      for (step = 0; step < 2500 && done_cycle < 0; step++) begin
        capture_cfg(REG_MBIST_CTRL, serial);
        polls.push_back(serial);
        poll_cycles.push_back(cycle);
        while (polls.size() > 0 && board.captured_value.exists(polls[0])) begin
          value = board.captured_value[polls[0]][63:0];
          if (value[1]) begin
            done_cycle = poll_cycles[0];
            break;
          end
          if ((value & running_mask) != 64'h1) board.fail(cycle, $sformatf("MBIST_CTRL read %0h while running", value));
          void'(polls.pop_front());
          void'(poll_cycles.pop_front());
        end
      end
      wait_quiet();
      mbist_active = 1'b0;
      board.mbist_finished();
      if (done_cycle < 0) begin
        board.fail(cycle, "MBIST did not finish");
        return;
      end
      figure = done_cycle - mbist_start_cycle;
      $display("FIGURE mbist_cycles %0d", figure);
      if (figure < MBIST_MIN_CYCLES || figure > MBIST_MAX_CYCLES) begin
        board.fail(cycle, $sformatf("MBIST took %0d cycles, outside %0d to %0d", figure, MBIST_MIN_CYCLES, MBIST_MAX_CYCLES));
      end
      read_cfg(REG_MBIST_CYCLES, value);
      $display("NOTE MBIST_CYCLES reads %0d", value);
      // Both count from the start's req_q cycle to the first req_q cycle that sees done.
      if (value != figure) begin
        board.fail(cycle, $sformatf("MBIST_CYCLES reads %0d, measured %0d", value, figure));
      end

      // Results
      check_cfg(REG_MBIST_CTRL, with_fault ? 64'h6 : 64'h2);
      check_cfg(REG_STATUS, with_fault ? 64'h60 : 64'h20);
      check_cfg(REG_MBIST_FAIL_LO, with_fault ? (64'h1 << (9 * FAULT_BANK + FAULT_MACRO)) : 64'h0);
      check_cfg(REG_MBIST_FAIL_HI, 64'h0);
      for (int macro = 0; macro < 72; macro++) begin
        // The stuck bit fails the first read of March C-, at address 0.
        check_cfg(REG_MBIST_MACRO + macro, (with_fault && macro == 9 * FAULT_BANK + FAULT_MACRO) ? 64'h100 : 64'h0);
      end
      check_counters();
      send_cfg_write(REG_CNT_FILL_MBIST, 64'h0);
      check_cfg(REG_CNT_FILL_MBIST, 64'h0);
      check_history(9, 1, -1, 0, 0);

      // Every line poisoned until filled
      for (int line = 0; line < LINES; line++) send_read(line);
      fill_range(0, 16);
      send_fill(line_in(FAULT_BANK, 20), stuck_data(1'b1));
      send_fill(line_in(FAULT_BANK, 21), stuck_data(1'b1));
      for (int line = 0; line < 16; line++) send_read(line);
      send_read(line_in(FAULT_BANK, 20));
      send_read(line_in(FAULT_BANK, 21));

      // A write replaces the row
      send_fill(40, '1);
      send_fill(40, '0);
      send_read(40);
      check_counters();

      // The results stay while demand reads pass through every bank. Each register is read just
      // behind a burst of reads of its bank, while the bank's address lines still carry those sets.
      for (int macro = 0; macro < 72; macro++) begin
        for (int step = 0; step < 6; step++) send_read(line_in(macro / 9, 1 + $urandom_range(254)));
        check_cfg(REG_MBIST_MACRO + macro, (with_fault && macro == 9 * FAULT_BANK + FAULT_MACRO) ? 64'h100 : 64'h0);
      end
      check_cfg(REG_MBIST_CTRL, with_fault ? 64'h6 : 64'h2);
      check_cfg(REG_MBIST_FAIL_LO, with_fault ? (64'h1 << (9 * FAULT_BANK + FAULT_MACRO)) : 64'h0);
      check_cfg(REG_MBIST_FAIL_HI, 64'h0);

      // Other cells: the top bit of a check-bit macro, four macros at once, and an edge bit stuck at 0.
      // The cell in macro 6 is an even column stuck at 1, which the last read element of the column
      // stripe fails up to address 255, so only a kept first address reads 0.
      if (with_fault) begin
        mbist_stuck_cells('{'{7, 8, 63, 1'b1}}, '{9 * FAULT_BANK + FAULT_MACRO});
        mbist_stuck_cells('{'{0, 0, 30, 1'b1}, '{1, 4, 45, 1'b0}, '{2, 7, 17, 1'b1}, '{5, 6, 2, 1'b1}}, '{71});
        mbist_stuck_cells('{'{6, 6, 0, 1'b0}}, '{0, 13, 25, 51});
      end
    endtask

    // MBIST with stuck cells fails those macros alone, each first at address 0
    task mbist_stuck_cells(stuck_cell_t cells [$], int failed_before [$]);
      int unsigned serial;
      bit [63:0] value_read;
      bit [2:0] status;
      bit [71:0] failing;
      // The last cells' repairs and disable requests settle before they move.
      idle(200);
      plant_faults(cells);
      failing = '0;
      foreach (cells[index]) failing[9 * cells[index].bank + cells[index].macro] = 1'b1;
      send_cfg_write(REG_MBIST_CTRL, 64'h1);

      // The start clears the last test's results for the very next request
      if (failed_before[0] < 64) begin
        check_cfg(REG_MBIST_FAIL_LO, 64'h0);
        check_cfg(REG_MBIST_FAIL_HI, 64'h0);
      end else begin
        check_cfg(REG_MBIST_FAIL_HI, 64'h0);
        check_cfg(REG_MBIST_FAIL_LO, 64'h0);
      end
      foreach (failed_before[index]) check_cfg(REG_MBIST_MACRO + failed_before[index], 64'h0);
      check_cfg(REG_MBIST_CTRL, 64'h1);
      idle(MBIST_MIN_CYCLES - 3 - failed_before.size());
      value_read = '0;
      for (int poll = 0; poll < 200 && !value_read[1]; poll++) begin
        capture_cfg(REG_MBIST_CTRL, serial);
        wait_capture(serial, value_read, status);
      end
      wait_quiet();
      mbist_active = 1'b0;
      board.mbist_finished();
      if (!value_read[1]) begin
        board.fail(cycle, $sformatf("MBIST with stuck cells in macros %0h did not finish", failing));
        return;
      end
      check_cfg(REG_MBIST_CTRL, 64'h6);
      check_cfg(REG_STATUS, 64'h60);
      check_cfg(REG_MBIST_FAIL_LO, failing[63:0]);
      check_cfg(REG_MBIST_FAIL_HI, {56'd0, failing[71:64]});
      for (int index = 0; index < 72; index++) begin
        check_cfg(REG_MBIST_MACRO + index, failing[index] ? 64'h100 : 64'h0);
      end
      foreach (cells[index]) begin
        for (int set = 0; set < 4; set++) send_read(line_in(cells[index].bank, set));
      end
      check_counters();
    endtask

    // A start after a failed test clears every result for the very next request
    task test_mbist_clear();
      stuck_cell_t cells [$];
      bit [71:0] failing;
      int unsigned serial;
      bit [63:0] value;
      bit [2:0] status;
      ready_mode = READY_ALWAYS;
      cells = '{'{FAULT_BANK, FAULT_MACRO, FAULT_BIT, FAULT_VALUE}, '{7, 8, 63, 1'b1}};
      failing = '0;
      foreach (cells[index]) failing[9 * cells[index].bank + cells[index].macro] = 1'b1;
      plant_faults(cells);
      power_on_reset();

      // Failing test
      send_cfg_write(REG_MBIST_CTRL, 64'h1);
      idle(MBIST_MIN_CYCLES);
      value = '0;
      for (int poll = 0; poll < 200 && !value[1]; poll++) begin
        capture_cfg(REG_MBIST_CTRL, serial);
        wait_capture(serial, value, status);
      end
      wait_quiet();
      mbist_active = 1'b0;
      board.mbist_finished();
      if (!value[1]) begin
        board.fail(cycle, $sformatf("MBIST with stuck cells in macros %0h did not finish", failing));
        return;
      end
      check_cfg(REG_MBIST_CTRL, 64'h6);
      check_cfg(REG_MBIST_FAIL_LO, failing[63:0]);
      check_cfg(REG_MBIST_FAIL_HI, {56'd0, failing[71:64]});
      for (int index = 0; index < 72; index++) begin
        check_cfg(REG_MBIST_MACRO + index, failing[index] ? 64'h100 : 64'h0);
      end

      // Next start, read back to back behind it. The cells are removed first so that the new
      // test cannot set a flag again while these reads pass.
      remove_faults();
      send_cfg_write(REG_MBIST_CTRL, 64'h1);
      check_cfg(REG_MBIST_MACRO + 71, 64'h0);
      check_cfg(REG_MBIST_FAIL_LO, 64'h0);
      check_cfg(REG_MBIST_MACRO + 9 * FAULT_BANK + FAULT_MACRO, 64'h0);
      check_cfg(REG_MBIST_FAIL_HI, 64'h0);
      check_cfg(REG_MBIST_CTRL, 64'h1);
      check_cfg(REG_STATUS, 64'h10);
      for (int index = 0; index < 72; index++) check_cfg(REG_MBIST_MACRO + index, 64'h0);
    endtask

    task test_ecc();
      int file;
      int fields;
      int line;
      line_t case_data [$];
      bit [21:0] case_flips [$];
      bit case_poison [$];
      string text;
      line_t data;
      line_t want;
      bit [10:0] flip0;
      bit [10:0] flip1;
      bit [3:0] poison;
      bit [3:0] want_status;
      line_t model_data;
      bit [15:0] word_status;
      bit [1:0] model_status;
      ready_mode = READY_ALWAYS;
      check_code_properties();
      power_on_reset();
      send_cfg_write(REG_CTRL, 64'h0);
      line = 0;

      // Cases of the reference model, checked against the bench's code first
      file = $fopen("tests/cases/ecc_cases.txt", "r");
      if (file == 0) begin
        board.fail(cycle, "cannot open tests/cases/ecc_cases.txt");
      end else begin
        while (!$feof(file)) begin
          text = "";
          void'($fgets(text, file));
          if (text.len() < 10 || text.substr(0, 0) == "#") continue;
          fields = $sscanf(text, "%h %h %h %h %h %h", data, flip0, flip1, poison, want_status, want);
          if (fields != 6) begin
            board.fail(cycle, $sformatf("ecc case %0d: cannot parse '%s'", case_data.size(), text));
            continue;
          end
          line_code::decode_line(line_code::apply_flips(line_code::encode_line(data, poison[0]), flip0, flip1),
                                 model_data, word_status);
          model_status = line_code::status_of(word_status, 0, 7);
          if (model_status != want_status[1:0] || model_data != want) begin
            board.fail(cycle, $sformatf("ecc case %0d: the bench's code gives status %0d, the case says %0d",
                                        case_data.size(), model_status, want_status));
          end
          case_data.push_back(data);
          case_flips.push_back({flip1, flip0});
          case_poison.push_back(poison[0]);
        end
        $fclose(file);
        $display("NOTE %0d cases from tests/cases/ecc_cases.txt", case_data.size());
        if (case_data.size() == 0) board.fail(cycle, "tests/cases/ecc_cases.txt holds no case");
      end
      foreach (case_data[index]) begin
        send_cfg_write(REG_INJECT, inject_word(case_flips[index][10:0], case_flips[index][21:11]));
        send_fill(line, case_data[index], case_poison[index]);
        send_read(line);
        line = (line + 1) % LINES;
      end

      // Every single cell, every adjacent pair, clean and poisoned
      for (int poisoned = 0; poisoned < 2; poisoned++) begin
        for (int position = 0; position < 576; position++) begin
          inject(position);
          send_fill(line, random_line(), poisoned[0]);
          send_read(line);
          line = (line + 1) % LINES;
          if (position < 575) begin
            inject(position, position + 1);
            send_fill(line, random_line(), poisoned[0]);
            send_read(line);
            line = (line + 1) % LINES;
          end
        end
      end

      // Two cells of one word, a flip that cancels, poison alone
      for (int index = 0; index < 64; index++) begin
        int position;
        position = $urandom_range(567);
        inject(position, position + 8);
        send_fill(line, random_line());
        send_read(line);
        line = (line + 1) % LINES;
      end
      inject(77, 77);
      send_fill(line, random_line());
      send_read(line);
      line = (line + 1) % LINES;
      send_fill(line, random_line(), 1'b1);
      send_read(line);

      // Every cell in every bank, so that each decoder sees each column
      for (int bank = 0; bank < 8; bank++) begin
        for (int position = 0; position < 576; position += 2) begin
          inject(position, position + 1);
          send_fill(line_in(bank, position / 2 % 256), random_line());
          send_read(line_in(bank, position / 2 % 256));
        end
      end

      // Three errors in one word whose syndrome is that word's poison pattern: a stuck cell on
      // data bit 0 and two flips. The line reads POISONED although no other word is poisoned.
      idle(150);
      for (int word = 0; word < 8; word++) begin
        int first;
        int second;
        first = -1;
        second = -1;
        for (int candidate = 1; candidate < 72 && first < 0; candidate++) begin
          for (int other = candidate + 1; other < 72 && first < 0; other++) begin
            if ((codeword_column(0) ^ codeword_column(candidate) ^ codeword_column(other)) == POISON[word]) begin
              first = candidate;
              second = other;
            end
          end
        end
        if (first < 0) board.fail(cycle, $sformatf("bench: no two columns complete the poison pattern of word %0d", word));
        plant_fault(word, 0, word, 1'b1);
        data = random_line();
        data[64 * word] = 1'b0;
        inject(8 * first + word, 8 * second + word);
        send_fill(line_in(word, 3), data);
        send_read(line_in(word, 3));
        // The board judges a return with the cells planted when it arrives.
        wait_quiet();
      end
      remove_faults();
      check_counters();
      check_first_uncorrectable();
    endtask

    // Column of codeword bit index in the check matrix
    function bit [7:0] codeword_column(int index);
      return (index < 64) ? line_code::columns[index] : 8'(1 << (index - 64));
    endfunction

    // Properties of the code itself, on the bench's functions
    function void check_code_properties();
      line_t data;
      line_t decoded;
      bit [15:0] word_status;
      bit [1:0] status;
      row_t row;
      if (!line_code::self_check()) board.fail(0, "bench code: columns or poison patterns do not follow the rule");
      data = random_line();
      for (int poisoned = 0; poisoned < 2; poisoned++) begin
        for (int first = 0; first < 576; first++) begin
          for (int length = 1; length <= 8 && first + length <= 576; length++) begin
            row = line_code::encode_line(data, poisoned[0]);
            for (int position = first; position < first + length; position++) row[position] = ~row[position];
            line_code::decode_line(row, decoded, word_status);
            status = line_code::status_of(word_status, 0, 7);
            if (!poisoned && (status != CORRECTED || decoded != data)) begin
              board.fail(0, $sformatf("bench code: burst of %0d at %0d not corrected", length, first));
            end
            if (poisoned && (status == CORRECTED || status == CLEAN)) begin
              board.fail(0, $sformatf("bench code: poisoned line with burst of %0d at %0d reads %0d", length, first, status));
            end
          end
        end
      end
    endfunction

    task test_history();
      int line_a;
      int line_b;
      int line_c;
      int line_d;
      int line_e;
      int line_f;
      int stuck [$];
      int reads;
      int handshakes_before;
      ready_mode = READY_ALWAYS;
      plant_fault(FAULT_BANK, FAULT_MACRO, FAULT_BIT, FAULT_VALUE);
      power_on_reset();
      for (int line = 0; line < 256; line++) send_fill(line, stuck_data(1'b0));

      // Corrected error and its repair
      line_a = line_in(1, 2);
      inject(100);
      send_fill(line_a, random_line());
      send_read(line_a);
      idle(80);
      send_read_repaired(line_a);
      check_history(line_a, 1, 1, 0, 0);

      // Stuck cell on a read-mostly line, scrubbing off: request held, then taken
      line_b = line_in(FAULT_BANK, 40);
      ready_mode = READY_NEVER;
      send_fill(line_b, stuck_data(1'b1));
      send_read(line_b);
      wait_request(line_b, 300, "stuck line, scrubbing off");
      check_history(line_b, 2, 0, 0, 1);
      check_lowest_request();
      idle(40);
      ready_mode = READY_ALWAYS;
      wait_listed(line_b, 5, "stuck line");
      check_list();
      check_history(line_b, 0, 0, 0, 0);

      // A listed line still reads, is left out of the history, and fills poisoned
      send_read(line_b);
      idle(60);
      check_history(line_b, 0, 0, 0, 0);
      send_fill(line_b, random_line());
      send_read(line_b);
      check_counters();

      // Stuck cell under a request every cycle to the other banks
      line_c = line_in(FAULT_BANK, 41);
      send_fill(line_c, stuck_data(1'b1));
      send_read(line_c);
      for (int step = 0; step < 400; step++) begin
        int bank;
        int line;
        bank = $urandom_range(6);
        if (bank >= FAULT_BANK) bank++;
        line = line_in(bank, $urandom_range(31));
        case ($urandom_range(2))
          0: send_read(line);
          1: send_evict(line);
          default: send_fill(line, random_line());
        endcase
      end
      if (!board.listed(line_c)) board.fail(cycle, "stuck line not retired while every cycle carried a request to another bank");

      // Reads of the bank hold a repair back, and two single gaps let its READ and its WRITE through.
      // A demand read after the WRITE then counts the repeat while the confirming read still waits.
      line_f = line_in(FAULT_BANK, 43);
      send_fill(line_f, stuck_data(1'b1));
      send_read(line_f);
      for (int step = 0; step < 72; step++) begin
        if (step == HOLD_FIRST_GAP || step == HOLD_SECOND_GAP) idle(1);
        send_read((step % 4 == 3) ? line_f : line_in(FAULT_BANK, 20 + step % 8));
      end
      if (LANES == 8 && !board.listed(line_f)) board.fail(cycle, "stuck line not retired by demand reads behind its write-back");
      wait_listed(line_f, 200, "stuck line behind demand reads");

      // Threshold 1 and threshold 0
      send_cfg_write(REG_CTRL, 64'h100);
      check_cfg(REG_CTRL, 64'h100);
      line_d = line_in(2, 7);
      inject(3);
      send_fill(line_d, random_line());
      send_read(line_d);
      wait_listed(line_d, 100, "threshold 1");
      send_cfg_write(REG_CTRL, 64'h000);
      line_e = line_in(FAULT_BANK, 42);
      send_fill(line_e, stuck_data(1'b1));
      send_read(line_e);
      idle(200);
      if (board.listed(line_e)) board.fail(cycle, "line requested with threshold 0");
      check_history(line_e, 2, -1, 0, 0);

      // A count stops at 15
      repeat (14) begin
        send_fill(line_e, stuck_data(1'b1));
        send_read(line_e);
      end
      idle(20);
      check_history(line_e, 15, 0, 0, 0);
      send_cfg_write(REG_CTRL, 64'h200);

      // Lines on the stuck cell until the list is full
      for (int set = 64; set < 104; set++) begin
        stuck.push_back(line_in(FAULT_BANK, set));
        send_fill(line_in(FAULT_BANK, set), stuck_data(1'b1));
      end
      for (int round = 0; round < 40 && !board.list_full(); round++) begin
        reads = 0;
        foreach (stuck[index]) begin
          if (!board.listed(stuck[index]) && reads < 6) begin
            send_read(stuck[index]);
            idle(1);
            reads++;
          end
        end
        idle(120);
      end
      if (!board.list_full()) board.fail(cycle, $sformatf("list holds %0d lines after the stuck lines, expected 32", board.list_count()));
      idle(20);
      check_cfg(REG_STATUS, 64'h1, 64'h1);
      check_list();

      // With the list full, more errors wait: the requesting entries and an overflow of the history
      foreach (stuck[index]) begin
        if (!board.listed(stuck[index])) begin
          send_read(stuck[index]);
          idle(1);
        end
      end
      for (int index = 0; index < 24; index++) begin
        inject(index * 8 + 1);
        send_fill(line_in(index % 8 == FAULT_BANK ? 0 : index % 8, 128 + index), random_line());
      end
      for (int index = 0; index < 24; index++) send_read(line_in(index % 8 == FAULT_BANK ? 0 : index % 8, 128 + index));
      idle(200);
      check_cfg(REG_STATUS, 64'h3, 64'h3);

      // A freed slot is taken by a waiting request, held first and then released
      ready_mode = READY_NEVER;
      handshakes_before = handshake_count;
      send_cfg_write(REG_DLIST + 5, 64'h0);
      for (int waited = 0; waited < 100 && !previous_dis_valid; waited++) idle(1);
      if (!previous_dis_valid) board.fail(cycle, "no disable request after a list slot was freed");
      check_lowest_request();
      idle(30);
      ready_mode = READY_ALWAYS;
      idle(5);
      if (handshake_count != handshakes_before + 1) board.fail(cycle, "freed list slot not taken");
      if (!board.list_valid[5]) board.fail(cycle, "freed list slot 5 was not the one filled");
      check_list();

      // Sticky bits clear by writing ones
      ready_mode = READY_NEVER;
      send_cfg_write(REG_DLIST + 6, 64'h0);
      send_cfg_write(REG_DLIST + 31, {32'd0, 1'b1, 20'd0, 11'h7FE});
      send_cfg_write(REG_STATUS, 64'h3);
      wait_quiet();
      check_cfg(REG_STATUS, 64'h0, 64'h3);
      check_list();
      send_cfg_write(REG_DLIST + 31, 64'h0);
      ready_mode = READY_ALWAYS;
      idle(20);
      check_list();
      check_counters();
    endtask

    // Maintenance READs that end a pending repair, and one that must not
    task test_settle();
      int line;
      int poisoned_line;
      int lines [$];
      bit [63:0] value;
      ready_mode = READY_ALWAYS;
      remove_faults();
      if (reset_low) power_on_reset();
      else quick_reset();

      // Repair READ finds CORRECTED while every demand read finds POISONED in another bank. The
      // repair stays pending, so the line is written back and confirmed.
      poisoned_line = line_in(6, 61);
      line = line_in(5, 60);
      send_fill(poisoned_line, random_line(), 1'b1);
      inject(83);
      send_fill(line, random_line());
      send_read(line);
      repeat (SETTLE_STREAM) send_read(poisoned_line);
      idle(20);
      send_read_repaired(line);
      check_history(line, 1, 1, 0, 0);

      // Repair READs that find poisoned lines end their repairs
      quick_reset();
      for (int index = 0; index < 16; index++) begin
        line = line_in(index % 8, 70 + index);
        lines.push_back(line);
        inject(36 * index + 5);
        send_fill(line, random_line());
        send_read(line);
        send_fill(line, random_line(), 1'b1);
      end
      idle(60);
      foreach (lines[index]) check_history(lines[index], 1, 1, 0, 0);
      foreach (lines[index]) send_read_unrepaired(lines[index]);

      // Every entry can be replaced, so one more corrected line takes an entry without overflow
      line = line_in(3, 90);
      inject(200);
      send_fill(line, random_line());
      send_read(line);
      idle(60);
      check_history(line, 1, 1, 0, 0);
      read_cfg(REG_STATUS, value);
      if (value[1]) board.fail(cycle, $sformatf("history_overflow set by line 0x%03h, with no repair pending in any entry", line));
      send_read_repaired(line);
      check_counters();
    endtask

    task test_races();
      int line;
      int hot [$];
      longint handshake_cycle;
      ready_mode = READY_RANDOM;
      power_on_reset();
      fill_range(0, LINES);
      send_cfg_write(REG_CTRL, 64'h201);

      // R1: a write replaces the row
      send_fill(17, '1);
      send_fill(17, '0);
      send_read(17);

      // R2: EVICT then FILL behind a corrected read does not count as a repeat
      line = line_in(2, 200);
      inject(5);
      send_fill(line, random_line());
      send_read(line);
      send_evict(line);
      send_fill(line, random_line());
      idle(100);
      send_read(line);
      check_history(line, 1, -1, -1, 0);

      // R2: reads during the repair write-back
      line = line_in(5, 200);
      inject(300);
      send_fill(line, random_line());
      repeat (14) begin
        send_read(line);
        idle(1);
      end
      idle(60);
      send_read_repaired(line);
      check_history(line, 1, 1, 0, 0);

      // R3: a FILL behind a corrected read wins over the repair, at every distance
      for (int distance = 1; distance <= 16; distance++) begin
        line = line_in(distance % 8, 210 + distance);
        inject(distance * 7);
        send_fill(line, random_line());
        send_read(line);
        if (distance > 1) idle(distance - 1);
        send_fill(line, random_line());
        idle(30);
        send_read(line);
      end

      // two repairs in one bank keep their own lines
      inject(11);
      send_fill(line_in(6, 230), random_line());
      inject(400);
      send_fill(line_in(6, 231), random_line());
      send_read(line_in(6, 230));
      send_read(line_in(6, 231));
      idle(100);
      send_read_repaired(line_in(6, 230));
      send_read_repaired(line_in(6, 231));

      // EVICTs cancel the write-back, the repair restarts without counting
      line = line_in(7, 232);
      inject(64);
      send_fill(line, random_line());
      send_read(line);
      repeat (15) begin
        idle(1);
        send_evict(line);
      end
      idle(100);
      send_read_repaired(line);
      check_history(line, 1, 1, 0, 0);

      // a FILL in the handshake cycle is written, one a cycle later is poisoned
      send_cfg_write(REG_CTRL, 64'h101);
      ready_mode = READY_MANUAL;
      port.dis_ready = 1'b0;
      line = line_in(4, 233);
      inject(9);
      send_fill(line, random_line());
      send_read(line);
      wait_request(line, 100, "threshold 1");
      send_fill(line, random_line());
      port.dis_ready = 1'b1;
      handshake_cycle = cycle;
      send_read(line);
      port.dis_ready = 1'b0;
      send_fill(line, random_line());
      send_read(line);
      idle(2);
      if (!board.listed(line) || last_handshake_cycle != handshake_cycle) begin
        board.fail(cycle, $sformatf("handshake of line 0x%03h expected in cycle %0d", line, handshake_cycle));
      end
      check_counters();

      // a listed line is left out of the history and never listed twice
      ready_mode = READY_ALWAYS;
      line = line_in(1, 234);
      inject(500);
      send_fill(line, random_line());
      send_read(line);
      wait_listed(line, 100, "threshold 1");
      repeat (3) begin
        send_read(line);
        idle(3);
      end
      idle(60);
      check_history(line, 0, 0, 0, 0);
      check_list();
      send_cfg_write(REG_CTRL, 64'h201);

      // R6: configuration and maintenance in the gaps between reads
      for (int step = 0; step < 100; step++) begin
        send_read($urandom_range(LINES - 1));
        check_cfg(REG_ID, {48'd0, 4'd1, 4'(LANES), 8'h3D});
        send_read($urandom_range(LINES - 1));
        idle(1);
        send_read($urandom_range(LINES - 1));
        send_fill($urandom_range(LINES - 1), random_line());
        send_evict($urandom_range(LINES - 1));
        send_cfg_write(REG_CTRL, 64'h201);
      end

      // Random traffic on a few lines of every bank, with injected errors and scrubbing
      ready_mode = READY_RANDOM;
      for (int bank = 0; bank < 8; bank++) begin
        hot.push_back(line_in(bank, 240));
        hot.push_back(line_in(bank, 241));
      end
      for (int step = 0; step < 2400; step++) begin
        line = hot[$urandom_range(hot.size() - 1)];
        case ($urandom_range(9))
          0, 1, 2, 3: send_read(line);
          4, 5: send_evict(line);
          6: begin
            case ($urandom_range(2))
              0: inject($urandom_range(575));
              1: inject($urandom_range(575), $urandom_range(575));
              default: begin
                int position;
                position = $urandom_range(567);
                inject(position, position + 8);
              end
            endcase
          end
          default: send_fill(line, random_line(), $urandom_range(9) == 0);
        endcase
      end
      send_cfg_write(REG_INJECT, 64'h0);
      idle(40);
      check_counters();
      races_maintenance();
    endtask

    task quick_reset();
      idle(8);
      reset_assert();
      idle(5);
      reset_release();
      idle(1);
    endtask

    // CFG_WRITE listing a line offset cycles after its scrub READ, from reset on idle banks
    // No write-back may be chosen after the listing's req_q cycle, and none can be chosen before the
    // READ's status arrives EVENT_DELAY cycles after the READ, so below that offset the line keeps its
    // double error. At offset 0 the READ is chosen in the listing's req_q cycle.
    task scrub_listing_uncorrectable(int line, int offset, bit written_back);
      int position;
      bit [63:0] value;
      quick_reset();
      position = $urandom_range(567);
      inject(position, position + 8);
      send_fill(line, random_line());
      send_cfg_write(REG_CTRL, 64'h201);
      idle(SCRUB_FIRST_ISSUE + SCRUB_PERIOD * line + offset);
      send_cfg_write(REG_DLIST, listing(line));
      idle(30);
      send_cfg_write(REG_CTRL, 64'h200);

      // Outcome
      if (written_back) send_read_repaired(line);
      else send_read_unrepaired(line);
      wait_quiet();
      read_cfg(REG_CNT_POISONED, value);
      if (value != 64'(written_back)) begin
        board.fail(cycle, $sformatf("line 0x%03h listed %0d cycles after its uncorrectable scrub READ: CNT_POISONED %0d, so %s",
                                    line, offset, value, written_back ? "its write-back did not happen" : "a write-back followed the listing"));
      end
      check_cfg(REG_CNT_UNCORR, 64'(!written_back));
      check_cfg(REG_FIRST_UNCORR, {1'b1, 52'd0, 11'(line)});
      check_history(line, 0, 0, 0, 0);
      check_slot(0);
    endtask

    // Sequences of every bank against the scrubber, listings, FILLs and one another, each from reset
    task races_maintenance();
      int line;
      int position;
      bit [63:0] value;
      ready_mode = READY_ALWAYS;
      quick_reset();

      // Scrub write-back: an uncorrectable line is stored poisoned, a corrected one clean
      for (line = 0; line < 16; line++) begin
        position = $urandom_range(567);
        if (line < 8) inject(position, position + 8);
        else inject(position);
        send_fill(line, random_line());
      end
      send_cfg_write(REG_CTRL, 64'h201);
      value = '0;
      for (int poll = 0; poll < 40 && value < 16; poll++) begin
        idle(4);
        read_cfg(REG_CNT_SCRUB, value);
      end
      send_cfg_write(REG_CTRL, 64'h200);
      if (value < 16) board.fail(cycle, $sformatf("scrubber read %0d lines from reset, expected 16", value));
      idle(40);
      for (line = 0; line < 16; line++) send_read_repaired(line);
      check_cfg(REG_FIRST_UNCORR, 64'h8000_0000_0000_0000);
      send_cfg_write(REG_FIRST_UNCORR, 64'h0);

      // A scrub write-back that demand reads of its bank hold back still comes
      for (int target = 0; target < 8; target++) begin
        quick_reset();
        position = $urandom_range(567);
        inject(position, position + 8);
        send_fill(target, random_line());
        send_cfg_write(REG_CTRL, 64'h201);
        idle(SCRUB_FIRST_ISSUE + SCRUB_PERIOD * target);
        send_cfg_write(REG_CTRL, 64'h200);
        // Below 8 lanes a READ of the bank on the port holds the scrub READ back, so leave the port empty.
        if (LANES < 8) idle(1);
        for (int step = 0; step < 24; step++) send_read(line_in(target, 1 + step % 8));
        idle(30);
        send_read_repaired(target);
      end

      // Demand reads hold a repair back while the scrubber reaches an uncorrectable line of the same
      // bank and waits. When the repair ends, the waiting line is the one that is scrubbed.
      for (int target = 0; target < 8; target++) begin
        quick_reset();
        position = $urandom_range(567);
        inject(position, position + 8);
        send_fill(target, random_line());
        inject($urandom_range(575));
        send_fill(line_in(target, 120), random_line());
        send_read(line_in(target, 120));
        send_cfg_write(REG_CTRL, 64'h201);
        for (int step = 0; step < 40; step++) send_read(line_in(target, 121 + step % 8));
        idle(60);
        send_cfg_write(REG_CTRL, 64'h200);
        idle(20);
        send_read_repaired(target);
        send_read_repaired(line_in(target, 120));
      end

      // A listing in any cycle around a scrub READ of a corrected line leaves no history entry. The
      // lines of set 1 are used, so that the line differs from the one each bank read last.
      fill_range(0, 8);
      for (int bank = 0; bank < 8; bank++) begin
        for (int offset = -2; offset <= 2; offset++) begin
          line = line_in(bank, 1);
          quick_reset();
          inject($urandom_range(575));
          send_fill(line, random_line());
          send_cfg_write(REG_CTRL, 64'h201);
          idle(SCRUB_FIRST_ISSUE + SCRUB_PERIOD * line + offset);
          send_cfg_write(REG_DLIST, {32'd0, 1'b1, 20'd0, 11'(line)});
          idle(30);
          send_cfg_write(REG_CTRL, 64'h200);
          check_history(line, 0, 0, 0, 0);
        end
      end

      // A listing of an uncorrectable line in any cycle from two before its scrub READ until the READ's
      // status arrives leaves the line as stored, and one long after the READ finds it poisoned.
      fill_range(0, 16);
      for (int bank = 0; bank < 8; bank++) begin
        for (int offset = -2; offset < EVENT_DELAY; offset++) scrub_listing_uncorrectable(line_in(bank, 1), offset, 1'b0);
        scrub_listing_uncorrectable(line_in(bank, 1), SCRUB_LATE_LISTING, 1'b1);
      end
      quick_reset();

      // Repairs in every bank at once, then again after a FILL of the line each bank repaired last
      for (int round = 0; round < 2; round++) begin
        for (int bank = 0; bank < 8; bank++) begin
          inject($urandom_range(575));
          send_fill(line_in(bank, 250 + round), random_line());
        end
        for (int bank = 0; bank < 8; bank++) send_read(line_in(bank, 250 + round));
        idle(120);
        for (int bank = 0; bank < 8; bank++) send_read_repaired(line_in(bank, 250 + round));
        for (int bank = 0; bank < 8; bank++) check_history(line_in(bank, 250 + round), 1, 1, 0, 0);
        for (int bank = 0; bank < 8; bank++) send_fill(line_in(bank, 250 + round), random_line());
      end
      check_cfg(REG_CNT_SCRUB, 64'h0);

      // A listing by configuration frees the entry of its line
      for (int bank = 0; bank < 8; bank++) begin
        send_cfg_write(REG_DLIST + bank, {32'd0, 1'b1, 20'd0, 11'(line_in(bank, 251))});
      end
      idle(4);
      for (int bank = 0; bank < 8; bank++) check_history(line_in(bank, 251), 0, 0, 0, 0);
      check_list();
      for (int bank = 0; bank < 8; bank++) send_cfg_write(REG_DLIST + bank, 64'h0);

      // A FILL at every distance behind a corrected read, in every bank, wins over the repair
      for (int bank = 0; bank < 8; bank++) begin
        for (int distance = 1; distance <= 24; distance++) begin
          line = line_in(bank, 200 + distance);
          inject($urandom_range(575));
          send_fill(line, random_line());
          send_read(line);
          if (distance > 1) idle(distance - 1);
          send_fill(line, random_line());
          idle(24);
          send_read(line);
        end
      end

      // Repairs in all banks while the demand stream holds one bank
      for (int busy = 0; busy < 8; busy++) begin
        for (int bank = 0; bank < 8; bank++) begin
          inject($urandom_range(575));
          send_fill(line_in(bank, 160 + busy), random_line());
        end
        for (int bank = 0; bank < 8; bank++) send_read(line_in(bank, 160 + busy));
        for (int step = 0; step < 100; step++) send_read(line_in(busy, 180 + step % 16));
        idle(80);
        for (int bank = 0; bank < 8; bank++) send_read_repaired(line_in(bank, 160 + busy));
      end

      // A scrub READ and a demand read of another bank find new corrected lines in one cycle
      for (int offset = -1; offset <= 1; offset++) begin
        quick_reset();
        inject($urandom_range(575));
        send_fill(0, random_line());
        inject($urandom_range(575));
        send_fill(line_in(1, 9), random_line());
        send_cfg_write(REG_CTRL, 64'h201);
        idle(SCRUB_FIRST_ISSUE + offset);
        send_read(line_in(1, 9));
        send_cfg_write(REG_CTRL, 64'h200);
        idle(60);
        send_read_repaired(0);
        send_read_repaired(line_in(1, 9));
        check_history(0, 1, 1, 0, 0);
        check_history(line_in(1, 9), 1, 1, 0, 0);
      end

      // A FILL behind the scrub READ of an uncorrectable line cancels its write-back
      for (int distance = 1; distance <= 4; distance++) begin
        quick_reset();
        position = $urandom_range(567);
        inject(position, position + 8);
        send_fill(2, random_line());
        send_cfg_write(REG_CTRL, 64'h201);
        idle(SCRUB_FIRST_ISSUE + SCRUB_PERIOD * 2);
        send_cfg_write(REG_CTRL, 64'h200);
        idle(distance - 1);
        send_fill(2, random_line());
        idle(20);
        send_read(2);
      end

      // Demand reads hold a scrub write-back of an uncorrectable line, and an EVICT then ends the scrub.
      // Below 8 lanes the write-back passes in a gap between the reads.
      quick_reset();
      position = $urandom_range(567);
      inject(position, position + 8);
      send_fill(3, random_line());
      send_cfg_write(REG_CTRL, 64'h201);
      idle(SCRUB_FIRST_ISSUE + SCRUB_PERIOD * 3);
      send_cfg_write(REG_CTRL, 64'h200);
      if (LANES < 8) idle(1);
      for (int step = 0; step < 24; step++) begin
        if (step == 12) send_evict(3);
        else send_read(line_in(3, 1 + step % 8));
      end
      idle(20);
      if (LANES == 8) send_read_unrepaired(3);
      else send_read(3);

      // The same hold, ended by the handshake of the line, which threshold 1 requested earlier
      quick_reset();
      fill_range(0, 8);
      ready_mode = READY_MANUAL;
      port.dis_ready = 1'b0;
      send_cfg_write(REG_CTRL, 64'h100);
      inject($urandom_range(575));
      send_fill(4, random_line());
      send_read(4);
      wait_request(4, 100, "threshold 1");
      position = $urandom_range(567);
      inject(position, position + 8);
      send_fill(4, random_line());
      send_cfg_write(REG_CTRL, 64'h101);
      idle(SCRUB_FIRST_ISSUE + SCRUB_PERIOD * 4);
      send_cfg_write(REG_CTRL, 64'h100);
      if (LANES < 8) idle(1);
      for (int step = 0; step < 24; step++) begin
        if (step == 12) port.dis_ready = 1'b1;
        send_read(line_in(4, 1 + step % 8));
        port.dis_ready = 1'b0;
      end
      idle(20);
      if (!board.listed(4)) board.fail(cycle, "line 0x004 not listed by its handshake");
      if (LANES == 8) send_read_unrepaired(4);
      else send_read(4);
      ready_mode = READY_ALWAYS;
      send_cfg_write(REG_CTRL, 64'h200);

      idle(40);
      check_counters();
    endtask

    // LIST MEETINGS
    function bit [63:0] listing(int line);
      return {32'd0, 1'b1, 20'd0, 11'(line)};
    endfunction

    // Every slot but the free ones holds a filler line, list_full and CNT_FILL_DISABLED are cleared,
    // and the line is shown after two counted corrected errors while dis_ready stays low.
    task start_meeting(int line, int free_slots [$]);
      bit free;
      for (int slot = 0; slot < LIST_SLOTS; slot++) begin
        free = 1'b0;
        foreach (free_slots[index]) begin
          if (free_slots[index] == slot) free = 1'b1;
        end
        send_cfg_write(REG_DLIST + slot, free ? 64'h0 : listing(MEETING_FILLER + slot));
      end
      send_cfg_write(REG_STATUS, 64'h1);
      send_cfg_write(REG_CNT_FILL_DISABLED, 64'h0);

      inject(MEETING_POSITION);
      send_fill(line, random_line());
      send_read(line);
      idle(60);
      inject(MEETING_POSITION);
      send_fill(line, random_line());
      send_read(line);
      wait_request(line, 60, "two corrected errors");
      meeting_fills = fill_disabled_count;
      meeting_drops = board.list_drops;
    endtask

    // Raises dis_ready in the cycle of the request just driven
    task hand_over();
      port.dis_ready = 1'b1;
      meeting_handshake = cycle;
    endtask

    // The outcome is given as the slot that ends up holding the line (-1 for none), whether the FILL
    // behind the handshake was stored poisoned and counted, and whether the handshake found the list
    // full. The bench's list model must agree before the slice is read.
    task finish_meeting(string name, int line, int slot, bit poisoned, bit dropped);
      bit in_place;
      wait_quiet();
      if (last_handshake_cycle != meeting_handshake) begin
        board.fail(cycle, $sformatf("%s: handshake expected in cycle %0d, last seen in %0d", name, meeting_handshake, last_handshake_cycle));
      end
      in_place = (slot >= 0) ? (board.list_valid[slot] && board.list_line[slot] == line[10:0]) : !board.listed(line);
      if (!in_place) board.fail(cycle, $sformatf("%s: the list model does not leave line 0x%03h where expected", name, line));
      if ((board.read_status(line, board.stored[line]) == POISONED) != poisoned || (fill_disabled_count != meeting_fills) != poisoned) begin
        board.fail(cycle, $sformatf("%s: the list model stores the FILL of line 0x%03h otherwise", name, line));
      end
      if ((board.list_drops != meeting_drops) != dropped) board.fail(cycle, $sformatf("%s: the list model drops the handshake otherwise", name));

      check_list();
      send_read(line);
      check_cfg(REG_CNT_FILL_DISABLED, fill_disabled_count);
      check_cfg(REG_STATUS, {63'd0, dropped}, 64'h1);
    endtask

    task test_list_full();
      int line;
      ready_mode = READY_MANUAL;
      port.dis_ready = 1'b0;
      power_on_reset();
      line = MEETING_FIRST_LINE;

      // A write in the handshake cycle takes the only free slot
      start_meeting(line, '{MEETING_SLOT_ONLY});
      send_cfg_write(REG_DLIST + MEETING_SLOT_ONLY, listing(MEETING_TAKER_HIGH));
      hand_over();
      send_fill(line, random_line());
      port.dis_ready = 1'b0;
      finish_meeting("write in the handshake cycle", line, -1, 1'b0, 1'b1);
      check_history(line, 0, 0, 0, 0);
      line += 9;

      // Writes in the cycle before and in the handshake cycle take both free slots
      start_meeting(line, '{MEETING_SLOT_LOW, MEETING_SLOT_HIGH});
      send_cfg_write(REG_DLIST + MEETING_SLOT_LOW, listing(MEETING_TAKER_LOW));
      send_cfg_write(REG_DLIST + MEETING_SLOT_HIGH, listing(MEETING_TAKER_HIGH));
      hand_over();
      send_fill(line, random_line());
      port.dis_ready = 1'b0;
      finish_meeting("writes before and in the handshake cycle", line, -1, 1'b0, 1'b1);
      check_history(line, 0, 0, 0, 0);
      line += 9;

      // Writes in the handshake cycle and the next take both free slots, so the line waits twice
      start_meeting(line, '{MEETING_SLOT_LOW, MEETING_SLOT_HIGH});
      send_cfg_write(REG_DLIST + MEETING_SLOT_LOW, listing(MEETING_TAKER_LOW));
      hand_over();
      send_cfg_write(REG_DLIST + MEETING_SLOT_HIGH, listing(MEETING_TAKER_HIGH));
      port.dis_ready = 1'b0;
      send_fill(line, random_line());
      finish_meeting("writes in and after the handshake cycle", line, -1, 1'b0, 1'b1);
      check_history(line, 0, 0, 0, 0);
      line += 9;

      // The waiting line takes the high slot a cycle late, before a write replaces it
      start_meeting(line, '{MEETING_SLOT_LOW, MEETING_SLOT_HIGH});
      send_cfg_write(REG_DLIST + MEETING_SLOT_LOW, listing(MEETING_TAKER_LOW));
      hand_over();
      send_fill(line, random_line());
      port.dis_ready = 1'b0;
      send_cfg_write(REG_DLIST + MEETING_SLOT_HIGH, listing(MEETING_TAKER_HIGH));
      finish_meeting("high slot replaced after the placement", line, -1, 1'b1, 1'b0);
      check_history(line, 0, 0, 0, 0);
      line += 9;

      // The same placement, read back in the first cycle that sees it
      start_meeting(line, '{MEETING_SLOT_LOW, MEETING_SLOT_HIGH});
      send_cfg_write(REG_DLIST + MEETING_SLOT_LOW, listing(MEETING_TAKER_LOW));
      hand_over();
      send_fill(line, random_line());
      port.dis_ready = 1'b0;
      check_slot(MEETING_SLOT_HIGH);
      finish_meeting("high slot a cycle late", line, MEETING_SLOT_HIGH, 1'b1, 1'b0);
      check_history(line, 0, 0, 0, 0);
      line += 9;

      // No write: the line takes the only free slot in the cycle after the handshake cycle
      start_meeting(line, '{MEETING_SLOT_ONLY});
      check_slot(MEETING_SLOT_ONLY);
      hand_over();
      send_fill(line, random_line());
      port.dis_ready = 1'b0;
      check_slot(MEETING_SLOT_ONLY);
      finish_meeting("only slot, no write", line, MEETING_SLOT_ONLY, 1'b1, 1'b0);
      check_history(line, 0, 0, 0, 0);
      line += 9;

      // A write a cycle after the placement replaces the line before the FILL reaches req_q
      start_meeting(line, '{MEETING_SLOT_ONLY});
      idle(1);
      hand_over();
      send_cfg_write(REG_DLIST + MEETING_SLOT_ONLY, listing(MEETING_TAKER_HIGH));
      port.dis_ready = 1'b0;
      send_fill(line, random_line());
      finish_meeting("only slot replaced after the placement", line, -1, 1'b0, 1'b0);
      check_history(line, 0, 0, 0, 0);
      line += 9;

      // A write in the cycle before the handshake cycle takes the only free slot
      start_meeting(line, '{MEETING_SLOT_ONLY});
      send_cfg_write(REG_DLIST + MEETING_SLOT_ONLY, listing(MEETING_TAKER_HIGH));
      idle(1);
      hand_over();
      send_fill(line, random_line());
      port.dis_ready = 1'b0;
      finish_meeting("write before the handshake cycle", line, -1, 1'b0, 1'b1);
      check_history(line, 0, 0, 0, 0);
      line += 9;

      // A corrected read EVENT_DELAY cycles ahead of the handshake has its result looked up in the
      // cycle that drops the placement. It is taken into a new entry, because the line was never listed.
      start_meeting(line, '{MEETING_SLOT_ONLY});
      send_read(line);
      idle(EVENT_DELAY - 1);
      send_cfg_write(REG_DLIST + MEETING_SLOT_ONLY, listing(MEETING_TAKER_HIGH));
      hand_over();
      send_fill(line, random_line());
      port.dis_ready = 1'b0;
      finish_meeting("corrected result in the dropping cycle", line, -1, 1'b0, 1'b1);
      check_history(line, 1, 1, 0, 0);
      line += 9;

      // The same for a placement that found no free slot at the handshake, which it drops in the
      // next cycle
      start_meeting(line, '{MEETING_SLOT_ONLY});
      send_read(line);
      idle(EVENT_DELAY - 1);
      send_cfg_write(REG_DLIST + MEETING_SLOT_ONLY, listing(MEETING_TAKER_HIGH));
      idle(1);
      hand_over();
      send_fill(line, random_line());
      port.dis_ready = 1'b0;
      finish_meeting("corrected result in the cycle after the handshake cycle", line, -1, 1'b0, 1'b1);
      check_history(line, 1, 1, 0, 0);
      check_counters();
    endtask

    // A handshake that finds the list full (slot -1) lists nothing, so the corrected reads of its line
    // count again. The first one after the handshake allocates an entry of count 1, and its repair
    // rewrites the line before the history is read; the line is read only after that check, because a
    // later corrected read would allocate the entry that the check looks for. A line that takes its
    // slot is listed from then on: the placement frees an entry made while the line waited and drops a
    // result that meets it, so no entry is left and no repair writes back.
    task finish_result_meeting(string name, int line, longint read_cycle, int lead, int slot);
      int errors_before;
      if (meeting_handshake - read_cycle != lead) begin
        board.fail(cycle, $sformatf("bench: %s: read in cycle %0d, %0d cycles before the handshake, expected %0d",
                                    name, read_cycle, meeting_handshake - read_cycle, lead));
      end
      if (slot < 0) idle(80);
      else wait_quiet();
      errors_before = board.errors;
      check_history(line, (slot < 0) ? 1 : 0, (slot < 0) ? 1 : 0, 0, 0);
      if (board.errors != errors_before) begin
        board.fail(cycle, $sformatf("%s: the corrected read of line 0x%03h in cycle %0d, %0d cycles before the handshake, %s",
                                    name, line, read_cycle, lead,
                                    (slot < 0) ? "left no history entry of count 1" : $sformatf("left a history entry after the line took slot %0d", slot)));
      end
      if (slot < 0) send_read_repaired(line);
      else send_read_unrepaired(line);
      finish_meeting(name, line, slot, 1'b0, slot < 0);
    endtask

    // The results at risk are those that reach the history while the handshake line waits for its
    // slot, from reads EVENT_DELAY + 1 cycles ahead of the handshake and, when the line waits twice,
    // EVENT_DELAY cycles ahead.
    task test_list_full_results();
      int line;
      longint read_cycle;
      ready_mode = READY_MANUAL;
      port.dis_ready = 1'b0;
      power_on_reset();
      line = MEETING_FIRST_LINE;

      // Control: a write in the cycle before the handshake cycle takes the only free slot
      start_meeting(line, '{MEETING_SLOT_ONLY});
      send_read_unrepaired(line);
      read_cycle = last_drive_cycle;
      idle(EVENT_DELAY - 1);
      send_cfg_write(REG_DLIST + MEETING_SLOT_ONLY, listing(MEETING_TAKER_HIGH));
      idle(1);
      hand_over();
      idle(1);
      port.dis_ready = 1'b0;
      finish_result_meeting("write before the handshake cycle", line, read_cycle, EVENT_DELAY + 1, -1);
      line += 9;

      // A write in the handshake cycle takes the only free slot
      start_meeting(line, '{MEETING_SLOT_ONLY});
      send_read_unrepaired(line);
      read_cycle = last_drive_cycle;
      idle(EVENT_DELAY);
      send_cfg_write(REG_DLIST + MEETING_SLOT_ONLY, listing(MEETING_TAKER_HIGH));
      hand_over();
      idle(1);
      port.dis_ready = 1'b0;
      finish_result_meeting("write in the handshake cycle", line, read_cycle, EVENT_DELAY + 1, -1);
      line += 9;

      // Writes in the cycle before and in the handshake cycle take both free slots
      start_meeting(line, '{MEETING_SLOT_LOW, MEETING_SLOT_HIGH});
      send_read_unrepaired(line);
      read_cycle = last_drive_cycle;
      idle(EVENT_DELAY - 1);
      send_cfg_write(REG_DLIST + MEETING_SLOT_LOW, listing(MEETING_TAKER_LOW));
      send_cfg_write(REG_DLIST + MEETING_SLOT_HIGH, listing(MEETING_TAKER_HIGH));
      hand_over();
      idle(1);
      port.dis_ready = 1'b0;
      finish_result_meeting("writes before and in the handshake cycle", line, read_cycle, EVENT_DELAY + 1, -1);
      line += 9;

      // Writes in the handshake cycle and the next take both free slots. At 8 lanes a second read of
      // the same error follows in the next cycle and must not count. Below 8 lanes two reads cannot be
      // adjacent, so the next case covers the later cycle alone.
      start_meeting(line, '{MEETING_SLOT_LOW, MEETING_SLOT_HIGH});
      send_read_unrepaired(line);
      read_cycle = last_drive_cycle;
      if (LANES == 8) send_read_unrepaired(line);
      idle((LANES == 8) ? EVENT_DELAY - 1 : EVENT_DELAY);
      send_cfg_write(REG_DLIST + MEETING_SLOT_LOW, listing(MEETING_TAKER_LOW));
      hand_over();
      send_cfg_write(REG_DLIST + MEETING_SLOT_HIGH, listing(MEETING_TAKER_HIGH));
      port.dis_ready = 1'b0;
      finish_result_meeting("writes in and after the handshake cycle", line, read_cycle, EVENT_DELAY + 1, -1);
      line += 9;

      // The same writes with one read a cycle later, whose result meets the second wait
      start_meeting(line, '{MEETING_SLOT_LOW, MEETING_SLOT_HIGH});
      send_read_unrepaired(line);
      read_cycle = last_drive_cycle;
      idle(EVENT_DELAY - 1);
      send_cfg_write(REG_DLIST + MEETING_SLOT_LOW, listing(MEETING_TAKER_LOW));
      hand_over();
      send_cfg_write(REG_DLIST + MEETING_SLOT_HIGH, listing(MEETING_TAKER_HIGH));
      port.dis_ready = 1'b0;
      finish_result_meeting("writes in and after the handshake cycle, later read", line, read_cycle, EVENT_DELAY, -1);
      line += 9;

      // A write in the handshake cycle takes the low slot, and the line takes the high slot a cycle late
      start_meeting(line, '{MEETING_SLOT_LOW, MEETING_SLOT_HIGH});
      send_read_unrepaired(line);
      read_cycle = last_drive_cycle;
      idle(EVENT_DELAY);
      send_cfg_write(REG_DLIST + MEETING_SLOT_LOW, listing(MEETING_TAKER_LOW));
      hand_over();
      idle(1);
      port.dis_ready = 1'b0;
      finish_result_meeting("high slot a cycle late", line, read_cycle, EVENT_DELAY + 1, MEETING_SLOT_HIGH);
      line += 9;

      // The same with the read a cycle later, whose result meets the placement
      start_meeting(line, '{MEETING_SLOT_LOW, MEETING_SLOT_HIGH});
      send_read_unrepaired(line);
      read_cycle = last_drive_cycle;
      idle(EVENT_DELAY - 1);
      send_cfg_write(REG_DLIST + MEETING_SLOT_LOW, listing(MEETING_TAKER_LOW));
      hand_over();
      idle(1);
      port.dis_ready = 1'b0;
      finish_result_meeting("high slot a cycle late, later read", line, read_cycle, EVENT_DELAY, MEETING_SLOT_HIGH);
      line += 9;

      // No write: the line takes the only free slot in the cycle after the handshake cycle
      start_meeting(line, '{MEETING_SLOT_ONLY});
      send_read_unrepaired(line);
      read_cycle = last_drive_cycle;
      idle(EVENT_DELAY + 1);
      hand_over();
      idle(1);
      port.dis_ready = 1'b0;
      finish_result_meeting("only slot, no write", line, read_cycle, EVENT_DELAY + 1, MEETING_SLOT_ONLY);
      check_counters();
    endtask

    // Scrub reads counted over a window: never more than one every interval + 1 cycles, and with
    // idle banks at least a quarter of that, since the scrubber waits only for a busy bank.
    task scrub_rate(bit [63:0] control, int window, int expected);
      bit [63:0] value;
      send_cfg_write(REG_CNT_SCRUB, 64'h0);
      send_cfg_write(REG_CTRL, control);
      idle(window);
      send_cfg_write(REG_CTRL, control & ~64'h1);
      wait_quiet();
      read_cfg(REG_CNT_SCRUB, value);
      if (value > expected + 2) begin
        board.fail(cycle, $sformatf("CNT_SCRUB %0d after %0d cycles with CTRL %0h, at most %0d allowed", value, window, control, expected + 2));
      end
      if (value < expected / 4) begin
        board.fail(cycle, $sformatf("CNT_SCRUB %0d after %0d idle cycles with CTRL %0h, expected about %0d", value, window, control, expected));
      end
      $display("NOTE %0d scrub reads in %0d cycles with CTRL %0h", value, window, control);
      send_cfg_write(REG_CTRL, 64'h200);
    endtask

    task test_config();
      int line;
      ready_mode = READY_ALWAYS;
      power_on_reset();

      // Reset values
      check_cfg(REG_ID, {48'd0, 4'd1, 4'(LANES), 8'h3D});
      check_cfg(REG_CTRL, 64'h200);
      check_cfg(REG_INJECT, 64'h0);
      check_cfg(REG_STATUS, 64'h0);
      check_cfg(REG_FIRST_UNCORR, 64'h0);
      for (int address = REG_CNT_CORRECTED; address <= REG_CNT_SCRUB; address++) check_cfg(address, 64'h0);
      check_cfg(REG_MBIST_CTRL, 64'h0);
      check_cfg(REG_MBIST_CYCLES, 64'h0);
      check_cfg(REG_MBIST_FAIL_LO, 64'h0);
      check_cfg(REG_MBIST_FAIL_HI, 64'h0);
      for (int macro = 0; macro < 72; macro++) check_cfg(REG_MBIST_MACRO + macro, 64'h0);
      for (int index = 0; index < 16; index++) check_cfg(REG_HISTORY + index, 64'h0);
      check_list();

      // Scrub reads on idle banks, one every interval + 1 cycles
      fill_range(0, LINES);
      scrub_rate(64'h0009_0201, 1000, 100);
      scrub_rate(64'h0000_0201, 200, 200);

      // CTRL fields
      send_cfg_write(REG_CTRL, '1);
      check_cfg(REG_CTRL, 64'hFFFF_0F01);
      send_cfg_write(REG_CTRL, 64'h0003_0500);
      check_cfg(REG_CTRL, 64'h0003_0500);
      send_cfg_write(REG_CTRL, 64'h200);
      check_cfg(REG_CTRL, 64'h200);

      // INJECT fields and their clearing by the next FILL
      fill_range(0, 64);
      send_cfg_write(REG_INJECT, '1);
      check_cfg(REG_INJECT, 64'h13FF_13FF);
      send_cfg_write(REG_INJECT, inject_word({1'b1, 10'd5}, {1'b1, 10'd300}));
      check_cfg(REG_INJECT, 64'h112C_1005);
      send_fill(64, random_line());
      check_cfg(REG_INJECT, 64'h012C_0005);
      send_read(64);
      send_fill(65, random_line());
      send_read(65);
      send_cfg_write(REG_INJECT, 64'h0);

      // First uncorrectable line, kept until written
      inject(3, 11);
      send_fill(66, random_line());
      send_read(66);
      check_first_uncorrectable();
      inject(20, 28);
      send_fill(67, random_line());
      send_read(67);
      check_first_uncorrectable();
      send_cfg_write(REG_FIRST_UNCORR, 64'h5);
      check_first_uncorrectable();
      send_read(67);
      check_first_uncorrectable();
      send_fill(68, random_line(), 1'b1);
      send_read(68);
      check_counters();

      // Counters clear on any write
      for (int address = REG_CNT_CORRECTED; address <= REG_CNT_POISONED; address++) begin
        send_cfg_write(address, 64'h1234);
      end
      check_counters();

      // List writes and FILLs to listed lines
      send_cfg_write(REG_DLIST + 4, {32'd0, 1'b1, 20'd0, 11'd70});
      send_cfg_write(REG_DLIST + 9, {32'd0, 1'b1, 20'd0, 11'd71});
      idle(4);
      check_list();
      send_fill(70, random_line());
      send_read(70);
      send_fill(72, random_line());
      send_read(72);
      check_counters();
      send_cfg_write(REG_DLIST + 4, 64'h0);
      idle(4);
      send_fill(70, random_line());
      send_read(70);
      check_list();
      send_cfg_write(REG_CNT_FILL_DISABLED, 64'h0);
      check_counters();

      // Every slot marks a FILL of its line from the next request on, and no line one bit away
      for (int slot = 0; slot < LIST_SLOTS; slot++) begin
        int listed_line;
        listed_line = {slot[0], 10'(100 + 29 * slot)};
        send_cfg_write(REG_DLIST + slot, {32'd0, 1'b1, 20'd0, 11'(listed_line)});
        send_fill(listed_line, random_line());
        send_read(listed_line);
        for (int bit_index = 0; bit_index < 11; bit_index++) begin
          send_fill(listed_line ^ (1 << bit_index), random_line());
          send_read(listed_line ^ (1 << bit_index));
        end
        send_cfg_write(REG_DLIST + slot, slot == 9 ? {32'd0, 1'b1, 20'd0, 11'd71} : 64'h0);
      end
      check_list();
      check_counters();

      // Read-only registers ignore writes
      send_cfg_write(REG_ID, '1);
      send_cfg_write(REG_STATUS, 64'h0);
      send_cfg_write(REG_MBIST_CYCLES, '1);
      send_cfg_write(REG_MBIST_FAIL_LO, '1);
      send_cfg_write(REG_MBIST_FAIL_HI, '1);
      send_cfg_write(REG_MBIST_MACRO + 3, '1);
      send_cfg_write(REG_HISTORY + 2, '1);
      send_cfg_write(REG_MBIST_CTRL, 64'h0);
      check_cfg(REG_ID, {48'd0, 4'd1, 4'(LANES), 8'h3D});
      check_cfg(REG_MBIST_CTRL, 64'h0);
      check_cfg(REG_MBIST_CYCLES, 64'h0);
      check_cfg(REG_MBIST_FAIL_LO, 64'h0);
      check_cfg(REG_MBIST_MACRO + 3, 64'h0);
      check_cfg(REG_HISTORY + 2, 64'h0);

      // Unmapped addresses and reserved opcodes
      foreach (UNMAPPED[index]) begin
        check_cfg(UNMAPPED[index], 64'h0);
        send_cfg_write(UNMAPPED[index], '1);
      end
      check_cfg(REG_CTRL, 64'h200);
      check_cfg(REG_INJECT, inject_value);
      check_list();
      for (int opcode = 5; opcode < 8; opcode++) begin
        send_reserved(3'(opcode), 0, random_line());
        send_reserved(3'(opcode), REG_CTRL, '1);
      end
      send_read(0);
      check_cfg(REG_CTRL, 64'h200);

      // History through the configuration port
      line = line_in(3, 9);
      inject(44);
      send_fill(line, random_line());
      send_read(line);
      idle(60);
      check_history(line, 1, 1, 0, 0);
      check_first_uncorrectable();
      check_counters();

      // A new interval applies to a scrubber that was enabled at a long one
      scrub_rate(64'h0009_0201, 1000, 100);

      // R1
      send_fill(80, '1);
      send_fill(80, '0);
      send_read(80);
    endtask

    task test_reset();
      int line;
      ready_mode = READY_ALWAYS;
      power_on_reset();
      fill_range(0, 512, 3, 5);
      send_cfg_write(REG_CTRL, 64'h0005_0301);
      send_cfg_write(REG_DLIST + 3, {32'd0, 1'b1, 20'd0, 11'h7F0});
      mixed_traffic(150, 0, 512, 0);

      // Reset alone, in mid-traffic
      reset_assert();
      mixed_traffic(7, 0, 512, 0);
      reset_release();
      send_read($urandom_range(511));
      send_read($urandom_range(511));
      idle(1);
      mixed_traffic(60, 0, 512, 0);
      wait_quiet();

      // State back to reset values, contents kept
      check_cfg(REG_ID, {48'd0, 4'd1, 4'(LANES), 8'h3D});
      check_cfg(REG_CTRL, 64'h200);
      check_cfg(REG_INJECT, 64'h0);
      check_cfg(REG_STATUS, 64'h0);
      check_cfg(REG_MBIST_CTRL, 64'h0);
      check_cfg(REG_MBIST_CYCLES, 64'h0);
      check_cfg(REG_MBIST_FAIL_LO, 64'h0);
      check_list();
      check_counters();
      for (line = 0; line < 512; line++) send_read(line);
      send_fill(11'h7F0, random_line());
      send_read(11'h7F0);

      // Pending injection and history cleared; a CFG_READ in the first cycle
      inject(33);
      line = line_in(6, 100);
      send_fill(line, random_line());
      send_read(line);
      idle(3);
      inject(34);
      idle(2);
      reset_assert();
      idle(5);
      reset_release();
      idle(1);
      check_cfg(REG_INJECT, 64'h0);
      send_fill(line_in(6, 101), random_line());
      send_read(line_in(6, 101));
      wait_quiet();
      for (int index = 0; index < 16; index++) check_cfg(REG_HISTORY + index, 64'h0);
      check_first_uncorrectable();
      check_counters();

      // Shortest reset at every point of the repairs and scrubs that corrected reads start: no state
      // of them is left, and every bank takes a new repair afterwards
      for (int delay = 0; delay < 16; delay++) begin
        send_cfg_write(REG_CTRL, 64'h0000_0201);
        for (int bank = 0; bank < 8; bank++) begin
          int position;
          position = $urandom_range(567);
          if (bank == 5) inject(position, position + 8);
          else inject(position);
          send_fill(line_in(bank, 110 + delay), random_line());
        end
        for (int bank = 0; bank < 8; bank++) send_read(line_in(bank, 110 + delay));
        idle(delay);
        reset_assert();
        idle(3);
        reset_release();
        idle(1);
        wait_quiet();
        for (int index = 0; index < 16; index++) check_cfg(REG_HISTORY + index, 64'h0);
        check_cfg(REG_STATUS, 64'h0);
        check_cfg(REG_CNT_SCRUB, 64'h0);
        check_first_uncorrectable();
        check_counters();
        for (int bank = 0; bank < 8; bank++) send_read(line_in(bank, 110 + delay));
        idle(80);
        for (int bank = 0; bank < 8; bank++) begin
          if (bank == 5) send_read(line_in(bank, 110 + delay));
          else send_read_repaired(line_in(bank, 110 + delay));
        end
      end

      // Reset while MBIST runs
      send_cfg_write(REG_MBIST_CTRL, 64'h1);
      for (int step = 0; step < 300; step++) begin
        if (step % 3 == 0) check_cfg(REG_MBIST_CTRL, 64'h1);
        else if (step % 3 == 1) send_read($urandom_range(511));
        else idle(1);
      end
      reset_assert();
      idle(4);
      reset_release();
      idle(1);
      check_cfg(REG_MBIST_CTRL, 64'h0);
      check_cfg(REG_STATUS, 64'h0);
      fill_range(0, 32);
      for (line = 0; line < 32; line++) send_read(line);
      check_counters();
    endtask

    function new(virtual l3d_tb_port_if port, real period_ns);
      this.port = port;
      this.period_ns = period_ns;
      cycle = 0;
      judge_from = -1;
      last_drive_cycle = -1;
      reset_low = 1'b1;
      monitor_in_reset = 1'b0;
      fall_edge = 1;
      release_edge = longint'(1) << 40;
      dis_grace_until = 0;
      ready_mode = READY_ALWAYS;
      previous_dis_valid = 1'b0;
      previous_dis_line = '0;
      previous_handshake = 1'b0;
      handshake_count = 0;
      last_handshake_cycle = -1;
      for (int index = 0; index < 4; index++) ring_seen[index] = '0;
      threshold = 4'd2;
      inject_value = '0;
      mbist_active = 1'b0;
      mbist_start_cycle = 0;
      fill_mbist_count = 0;
      fill_disabled_count = 0;
      last_line_read_cycle = -10;
      meeting_handshake = -1;
      meeting_fills = 0;
      meeting_drops = 0;
      burst_first = 0;
      burst_last = 0;
      board = new();
      board.initialise();
    endfunction

    task run_test(string name);
      case (name)
        "workload": test_workload();
        "mbist": test_mbist(1'b0);
        "mbist_fault": test_mbist(1'b1);
        "mbist_clear": test_mbist_clear();
        "ecc": test_ecc();
        "history": test_history();
        "settle": test_settle();
        "races": test_races();
        "config": test_config();
        "reset": test_reset();
        "list_full": begin
          test_list_full();
          wait_quiet();
          reset_assert();
          test_list_full_results();
        end
        default: board.fail(0, $sformatf("unknown test '%s'", name));
      endcase
    endtask

    // The run ends with its verdict as the last line. +then=NAME adds a second test, from a reset.
    task run(string test_name, longint max_cycles);
      string next_name;
      this.test_name = test_name;
      trace = $test$plusargs("trace");
      fork
        drive_background();
        watch();
        begin
          wait (cycle >= max_cycles);
          $display("BENCH FAIL watchdog: %s still running after %0d cycles", test_name, max_cycles);
          $finish;
        end
      join_none
      run_test(test_name);
      if ($value$plusargs("then=%s", next_name)) begin
        wait_quiet();
        run_test(next_name);
        test_name = {test_name, " then ", next_name};
      end
      wait_quiet();
      if (board.pending.size() != 0) begin
        board.fail(cycle, $sformatf("%0d returns still expected at the end", board.pending.size()));
      end
      $display("NOTE %s ends after %0d cycles: reads clean %0d, corrected %0d, uncorrectable %0d, poisoned %0d, %0d first seen after a write-back, %0d lines listed",
               test_name, cycle, board.line_reads[CLEAN], board.line_reads[CORRECTED], board.line_reads[UNCORRECTABLE],
               board.line_reads[POISONED], board.repaired_reads, handshake_count);
      if (board.errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors", board.errors);
      $finish;
    endtask

  endclass

endpackage
