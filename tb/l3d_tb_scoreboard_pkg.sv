package l3d_tb_scoreboard_pkg;

  import l3d_tb_code_pkg::*;

  localparam int LINES = 2048;
  localparam int LIST_SLOTS = 32;
  localparam int LATENCY = 7;
  localparam int LANES = l3d_pkg::DECODE_LANES;
  localparam int MAX_REPORTED = 40;

  // OPCODES AND RETURN STATUS
  localparam bit [2:0] OP_READ = 3'd0;
  localparam bit [2:0] OP_EVICT = 3'd1;
  localparam bit [2:0] OP_FILL = 3'd2;
  localparam bit [2:0] OP_CFG_READ = 3'd3;
  localparam bit [2:0] OP_CFG_WRITE = 3'd4;
  localparam bit [2:0] RET_CFG_ACK = 3'd4;
  localparam bit [2:0] RET_REJECTED = 3'd5;

  // REGISTER MAP
  localparam int REG_ID = 'h000;
  localparam int REG_CTRL = 'h001;
  localparam int REG_INJECT = 'h002;
  localparam int REG_STATUS = 'h003;
  localparam int REG_FIRST_UNCORR = 'h004;
  localparam int REG_CNT_CORRECTED = 'h005;
  localparam int REG_CNT_UNCORR = 'h006;
  localparam int REG_CNT_POISONED = 'h007;
  localparam int REG_CNT_FILL_MBIST = 'h008;
  localparam int REG_CNT_FILL_DISABLED = 'h009;
  localparam int REG_CNT_SCRUB = 'h00A;
  localparam int REG_MBIST_CTRL = 'h010;
  localparam int REG_MBIST_CYCLES = 'h011;
  localparam int REG_MBIST_FAIL_LO = 'h012;
  localparam int REG_MBIST_FAIL_HI = 'h013;
  localparam int REG_MBIST_MACRO = 'h040;
  localparam int REG_HISTORY = 'h100;
  localparam int REG_DLIST = 'h200;

  localparam int KIND_LINE = 0;
  localparam int KIND_VALUE = 1;
  localparam int KIND_CAPTURE = 2;

  typedef struct {
    int bank;
    int macro;
    int bit_index;
    bit value;
  } stuck_cell_t;

  class expected_return;
    int unsigned serial;
    longint issued;
    longint due;
    bit optional;
    int kind;
    bit [7:0] tag;
    bit [2:0] status;
    line_t value;
    line_t mask;
    int line;
    int unsigned generation;
    int count;
    row_t rows [4];
    bit is_repair [4];
    bit is_alternate [4];
    int first_word;
    int last_word;
    bit last_beat;
  endclass

  class scoreboard;

    // ERRORS
    int errors;

    function void fail(longint cycle, string message);
      errors++;
      if (errors <= MAX_REPORTED) $display("ERROR cycle %0d: %s", cycle, message);
      if (errors == MAX_REPORTED) $display("ERROR further errors are counted, not printed");
    endfunction

    // LINE MEMORY
    row_t stored [LINES];
    bit known [LINES];
    bit may_repair [LINES];            // a write-back may have landed unseen
    bit alternate_valid [LINES];
    row_t alternate [LINES];           // contents before a write that reset may have cut
    int unsigned generation [LINES];   // counts writes by the bench
    bit repaired_seen [LINES];
    int corrupt_writes [LINES];        // writes that read back CORRECTED
    bit scrub_seen;

    // STUCK CELLS
    stuck_cell_t stuck_cells [$];

    // DISABLED LIST
    // The list is kept as the request driven in the current cycle sees it, so a snapshot taken at
    // the end of cycle t holds the slots as they are in cycle t + 2.
    bit list_valid [LIST_SLOTS];
    bit [10:0] list_line [LIST_SLOTS];
    int threshold_floor;               // lowest nonzero threshold since reset
    bit [LIST_SLOTS-1:0] list_snapshot [4];
    bit waiting_valid;                 // a handshake line still to be placed
    bit [10:0] waiting_line;
    longint waiting_cycle;             // cycle whose end places it
    int unsigned list_drops;           // handshakes that found the list full

    // OBSERVED DEMAND RESULTS
    int unsigned status_count [4];     // since the counters were last cleared
    int unsigned line_reads [4];
    int unsigned repaired_reads;
    bit first_uncorrectable_valid;
    bit [10:0] first_uncorrectable_line;

    expected_return pending [$];
    int unsigned next_serial;
    line_t captured_value [int unsigned];
    bit [2:0] captured_status [int unsigned];
    longint return_cycle [int unsigned];
    longint last_return_cycle [int unsigned];

    function void clear_observations();
      for (int index = 0; index < 4; index++) status_count[index] = 0;
      first_uncorrectable_valid = 1'b0;
      first_uncorrectable_line = '0;
    endfunction

    function void initialise();
      line_code::build();
      errors = 0;
      for (int line = 0; line < LINES; line++) begin
        stored[line] = '0;
        known[line] = 1'b0;
        may_repair[line] = 1'b0;
        alternate_valid[line] = 1'b0;
        alternate[line] = '0;
        generation[line] = 0;
        repaired_seen[line] = 1'b0;
        corrupt_writes[line] = 0;
      end
      for (int slot = 0; slot < LIST_SLOTS; slot++) begin
        list_valid[slot] = 1'b0;
        list_line[slot] = '0;
      end
      for (int index = 0; index < 4; index++) list_snapshot[index] = '0;
      waiting_valid = 1'b0;
      waiting_line = '0;
      waiting_cycle = 0;
      list_drops = 0;
      scrub_seen = 1'b0;
      stuck_cells.delete();
      threshold_floor = 2;
      next_serial = 0;
      pending.delete();
      captured_value.delete();
      captured_status.delete();
      return_cycle.delete();
      last_return_cycle.delete();
      clear_observations();
      for (int index = 0; index < 4; index++) line_reads[index] = 0;
      repaired_reads = 0;
    endfunction

    // The macro model forces each stuck bit on every read of its macro.
    function row_t as_read(int line, row_t row);
      row_t result;
      result = row;
      foreach (stuck_cells[index]) begin
        if ((line % 8) == stuck_cells[index].bank) begin
          result[64*stuck_cells[index].macro + stuck_cells[index].bit_index] = stuck_cells[index].value;
        end
      end
      return result;
    endfunction

    function bit on_stuck_bank(int line);
      foreach (stuck_cells[index]) begin
        if ((line % 8) == stuck_cells[index].bank) return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit [1:0] read_status(int line, row_t row);
      line_t data;
      bit [15:0] word_status;
      line_code::decode_line(as_read(line, row), data, word_status);
      return line_code::status_of(word_status, 0, 7);
    endfunction

    // DISABLED LIST
    function bit listed(int line);
      for (int slot = 0; slot < LIST_SLOTS; slot++) begin
        if (list_valid[slot] && list_line[slot] == line[10:0]) return 1'b1;
      end
      return 1'b0;
    endfunction

    function int list_count();
      int count = 0;
      for (int slot = 0; slot < LIST_SLOTS; slot++) count += int'(list_valid[slot]);
      return count;
    endfunction

    function bit list_full();
      return list_count() == LIST_SLOTS;
    endfunction

    function bit [LIST_SLOTS-1:0] list_taken();
      bit [LIST_SLOTS-1:0] taken;
      for (int slot = 0; slot < LIST_SLOTS; slot++) taken[slot] = list_valid[slot];
      return taken;
    endfunction

    function int lowest_free(bit [LIST_SLOTS-1:0] taken);
      for (int slot = 0; slot < LIST_SLOTS; slot++) begin
        if (!taken[slot]) return slot;
      end
      return -1;
    endfunction

    // HANDSHAKE PLACEMENT
    // The line goes to the lowest slot that was free in the handshake cycle. A configuration write
    // that lists another line in that slot first moves the placement a cycle later, to the lowest slot
    // free in that cycle, and with no free slot the handshake adds nothing.
    function void place_waiting(bit [LIST_SLOTS-1:0] taken_before);
      int slot;
      slot = lowest_free(taken_before);
      if (slot < 0) begin
        waiting_valid = 1'b0;
        list_drops++;
      end else if (list_valid[slot]) begin
        waiting_cycle++;
      end else begin
        list_valid[slot] = 1'b1;
        list_line[slot] = waiting_line;
        waiting_valid = 1'b0;
      end
    endfunction

    // Called from the monitor of the handshake cycle, after the request of that cycle was driven
    function void list_handshake(longint cycle, bit [10:0] line);
      if (listed(line)) return;
      waiting_valid = 1'b1;
      waiting_line = line;
      waiting_cycle = cycle + 1;
      place_waiting(list_snapshot[(cycle + 2) % 4]);
    endfunction

    // Called at the end of every cycle, after its monitor
    function void list_cycle_end(longint cycle);
      if (waiting_valid && waiting_cycle == cycle + 1) begin
        if (listed(waiting_line)) waiting_valid = 1'b0;
        else place_waiting(list_snapshot[(cycle + 3) % 4]);
      end
      list_snapshot[cycle % 4] = list_taken();
    endfunction

    // A FILL driven now reaches req_q in the waiting line's placement cycle, which no configuration
    // write shares, so the line is placed exactly when a slot is free.
    function bit marks_fill(int line);
      if (listed(line)) return 1'b1;
      return waiting_valid && waiting_line == line[10:0] && lowest_free(list_taken()) >= 0;
    endfunction

    // A line may be requested only after enough corrupt writes, or when it sits on the stuck cell.
    function bit eligible(int line);
      if (listed(line)) return 1'b0;
      if (on_stuck_bank(line) && corrupt_writes[line] >= 1) return 1'b1;
      return corrupt_writes[line] >= threshold_floor;
    endfunction

    // MEMORY UPDATES
    function bit fill(int line, line_t data, bit poison, bit [10:0] flip0, bit [10:0] flip1);
      bit on_list;
      row_t row;
      on_list = marks_fill(line);
      row = line_code::apply_flips(line_code::encode_line(data, poison || on_list), flip0, flip1);
      stored[line] = row;
      known[line] = 1'b1;
      generation[line]++;
      repaired_seen[line] = 1'b0;
      alternate_valid[line] = 1'b0;
      if (read_status(line, row) == CORRECTED) corrupt_writes[line]++;
      return on_list;
    endfunction

    // A write that reset may or may not have let through
    function void make_uncertain(int line, row_t old_row, bit old_known);
      if (!old_known) begin
        known[line] = 1'b0;
      end else if (old_row != stored[line]) begin
        alternate_valid[line] = 1'b1;
        alternate[line] = old_row;
      end
    endfunction

    function void mbist_finished();
      row_t poisoned;
      poisoned = line_code::encode_line('0, 1'b1);
      for (int line = 0; line < LINES; line++) begin
        stored[line] = poisoned;
        known[line] = 1'b1;
        may_repair[line] = 1'b0;
        alternate_valid[line] = 1'b0;
        generation[line]++;
        repaired_seen[line] = 1'b0;
      end
    endfunction

    function void forget_all();
      for (int line = 0; line < LINES; line++) begin
        known[line] = 1'b0;
        alternate_valid[line] = 1'b0;
        generation[line]++;
      end
    endfunction

    // Reset clears the history, the list and the maintenance state, and keeps the rows.
    function void slice_reset();
      for (int slot = 0; slot < LIST_SLOTS; slot++) begin
        list_valid[slot] = 1'b0;
        list_line[slot] = '0;
      end
      waiting_valid = 1'b0;
      for (int line = 0; line < LINES; line++) begin
        corrupt_writes[line] = (known[line] && read_status(line, stored[line]) == CORRECTED) ? 1 : 0;
      end
      threshold_floor = 2;
      clear_observations();
    endfunction

    // EXPECTATIONS
    function void add_candidate(expected_return entry, row_t row, bit is_repair, bit is_alternate);
      for (int index = 0; index < entry.count; index++) begin
        if (entry.rows[index] == row) return;
      end
      entry.rows[entry.count] = row;
      entry.is_repair[entry.count] = is_repair;
      entry.is_alternate[entry.count] = is_alternate;
      entry.count++;
    endfunction

    function expected_return new_entry(longint cycle, int delay);
      expected_return entry;
      entry = new();
      entry.serial = next_serial;
      entry.issued = cycle;
      entry.due = cycle + delay;
      entry.optional = 1'b0;
      entry.tag = next_serial[7:0];
      entry.count = 0;
      entry.line = 0;
      entry.first_word = 0;
      entry.last_word = 7;
      entry.last_beat = 1'b1;
      entry.value = '0;
      entry.mask = '1;
      entry.status = '0;
      return entry;
    endfunction

    function void expect_value(longint cycle, int address, bit [2:0] status, line_t value, line_t mask);
      expected_return entry;
      entry = new_entry(cycle, LATENCY);
      entry.kind = KIND_VALUE;
      entry.line = address;
      entry.status = status;
      entry.value = value;
      entry.mask = mask;
      pending.push_back(entry);
      next_serial++;
    endfunction

    function void expect_capture(longint cycle, int address);
      expected_return entry;
      entry = new_entry(cycle, LATENCY);
      entry.kind = KIND_CAPTURE;
      entry.line = address;
      pending.push_back(entry);
      next_serial++;
    endfunction

    // A read may meet the line before or after a maintenance write-back, which the bench cannot time.
    // A test that has held the write-back off or cancelled it asks for the stored row alone.
    function bit expect_line(longint cycle, int line, bit must_repair, bit no_repair = 1'b0);
      expected_return entry;
      bit allow_repair;
      int beats;
      if (!known[line]) return 1'b0;
      allow_repair = (may_repair[line] || scrub_seen || must_repair) && !no_repair;
      beats = (LANES < 8) ? 2 : 1;
      for (int beat = 0; beat < beats; beat++) begin
        entry = new_entry(cycle, LATENCY + beat);
        entry.kind = KIND_LINE;
        entry.line = line;
        entry.generation = generation[line];
        if (beats == 2) begin
          entry.first_word = (beat == 0) ? 0 : LANES;
          entry.last_word = (beat == 0) ? LANES - 1 : 7;
          entry.last_beat = (beat == 1);
        end
        if (!must_repair) add_candidate(entry, stored[line], 1'b0, 1'b0);
        if (allow_repair) add_candidate(entry, line_code::repaired(as_read(line, stored[line])), 1'b1, 1'b0);
        if (alternate_valid[line]) begin
          add_candidate(entry, alternate[line], 1'b0, 1'b1);
          if (allow_repair) add_candidate(entry, line_code::repaired(as_read(line, alternate[line])), 1'b1, 1'b1);
        end
        pending.push_back(entry);
      end
      next_serial++;
      return 1'b1;
    endfunction

    function void expected_read(int line, row_t row, int first, int last, output line_t data,
                                output bit [1:0] status, output bit [1:0] line_status);
      line_t decoded;
      bit [15:0] word_status;
      line_code::decode_line(as_read(line, row), decoded, word_status);
      data = '0;
      for (int word = first; word <= last; word++) data[64*word +: 64] = decoded[64*word +: 64];
      status = line_code::status_of(word_status, first, last);
      line_status = line_code::status_of(word_status, 0, 7);
    endfunction

    // RETURN CHECK
    // Both beats of a two-beat read come from one read of the row, so the candidates that beat 0
    // matched are kept for beat 1, and the line status and the write-back are judged on the rows
    // that match both.
    bit [3:0] first_beat_hits [int unsigned];

    function void check_line(longint cycle, expected_return entry, logic [2:0] status, logic [511:0] data);
      line_t want_data;
      bit [1:0] want_status;
      bit [1:0] line_status;
      bit [3:0] hits;
      bit plain_hit;
      int matched;
      int line;
      bit current_matches;
      line = entry.line;
      hits = '0;
      for (int index = 0; index < entry.count; index++) begin
        expected_read(line, entry.rows[index], entry.first_word, entry.last_word, want_data, want_status, line_status);
        if (status === {1'b0, want_status} && data === want_data) hits[index] = 1'b1;
      end
      if (hits == '0) begin
        expected_read(line, entry.rows[0], entry.first_word, entry.last_word, want_data, want_status, line_status);
        fail(cycle, $sformatf("read of line 0x%03h (tag %0d, request cycle %0d, %0d candidate rows): expected status %0d data %0128h, got status %0d data %0128h",
                              line, entry.tag, entry.issued, entry.count, want_status, want_data, status, data));
        if (first_beat_hits.exists(entry.serial)) first_beat_hits.delete(entry.serial);
        return;
      end

      // Beat 0 only narrows the candidates
      if (!entry.last_beat) begin
        first_beat_hits[entry.serial] = hits;
        return;
      end
      if (first_beat_hits.exists(entry.serial)) begin
        if ((hits & first_beat_hits[entry.serial]) == '0) begin
          fail(cycle, $sformatf("read of line 0x%03h (tag %0d, request cycle %0d): its two beats match different contents",
                                line, entry.tag, entry.issued));
        end else begin
          hits &= first_beat_hits[entry.serial];
        end
        first_beat_hits.delete(entry.serial);
      end

      matched = -1;
      current_matches = 1'b0;
      plain_hit = 1'b0;
      for (int index = 0; index < entry.count; index++) begin
        if (!hits[index]) continue;
        if (matched < 0) matched = index;
        if (entry.rows[index] == stored[line]) current_matches = 1'b1;
        if (!entry.is_repair[index]) plain_hit = 1'b1;
      end

      // Once a read has seen the write-back, later reads of the same contents must see it too.
      if (entry.generation == generation[line] && repaired_seen[line] && !current_matches) begin
        fail(cycle, $sformatf("read of line 0x%03h (tag %0d) returned the contents from before a write-back that an earlier read already saw",
                              line, entry.tag));
      end

      expected_read(line, entry.rows[matched], 0, 7, want_data, want_status, line_status);
      status_count[line_status]++;
      line_reads[line_status]++;
      if (line_status == UNCORRECTABLE && !first_uncorrectable_valid) begin
        first_uncorrectable_valid = 1'b1;
        first_uncorrectable_line = line[10:0];
      end
      if (line_status == CORRECTED) may_repair[line] = 1'b1;
      if (entry.generation != generation[line]) return;

      // A read that both contents explain decides nothing.
      if (entry.is_repair[matched] && !plain_hit) begin
        if (stored[line] != entry.rows[matched]) repaired_reads++;
        stored[line] = entry.rows[matched];
        repaired_seen[line] = 1'b1;
        alternate_valid[line] = 1'b0;
      end else if (entry.is_alternate[matched]) begin
        stored[line] = alternate[line];
        alternate_valid[line] = 1'b0;
      end
    endfunction

    // Called once a cycle with the return port as it stood in that cycle
    function void check_return(longint cycle, logic valid, logic [7:0] tag, logic [2:0] status,
                                         logic [511:0] data);
      expected_return entry;
      while (pending.size() > 0 && pending[0].due < cycle) begin
        entry = pending.pop_front();
        if (!entry.optional) fail(cycle, $sformatf("return of tag %0d due in cycle %0d was skipped", entry.tag, entry.due));
      end
      if (pending.size() == 0 || pending[0].due != cycle) begin
        if (valid !== 1'b0) fail(cycle, $sformatf("unexpected return: valid %b tag %0d status %0d", valid, tag, status));
        return;
      end
      entry = pending.pop_front();
      if (valid !== 1'b1) begin
        if (!entry.optional) begin
          fail(cycle, $sformatf("missing return of tag %0d (request cycle %0d, line or address 0x%03h)",
                                entry.tag, entry.issued, entry.line));
        end
        return;
      end
      if (!return_cycle.exists(entry.serial)) return_cycle[entry.serial] = cycle;
      last_return_cycle[entry.serial] = cycle;
      if (tag !== entry.tag) begin
        fail(cycle, $sformatf("return tag %0d, expected %0d (request cycle %0d)", tag, entry.tag, entry.issued));
        return;
      end
      case (entry.kind)
        KIND_LINE: check_line(cycle, entry, status, data);
        KIND_CAPTURE: begin
          captured_value[entry.serial] = data;
          captured_status[entry.serial] = status;
        end
        default: begin
          if (status !== entry.status || (data & entry.mask) !== entry.value) begin
            fail(cycle, $sformatf("tag %0d (request cycle %0d, address or line 0x%03h): expected status %0d value %0h under mask %0h, got status %0d value %0h%s",
                                  entry.tag, entry.issued, entry.line, entry.status, entry.value[63:0], entry.mask[63:0], status, data[63:0],
                                  (data[511:64] !== '0) ? " with bits above 63 set" : ""));
          end
        end
      endcase
    endfunction

    // Reset edge F: later returns are lost, those of F and F+1 may still leave.
    function void reset_seen(longint fall_edge);
      expected_return kept [$];
      foreach (pending[index]) begin
        if (pending[index].due < fall_edge + 2) begin
          pending[index].optional = 1'b1;
          kept.push_back(pending[index]);
        end
      end
      pending = kept;
    endfunction

  endclass

endpackage
