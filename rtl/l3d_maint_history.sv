// Sixteen-entry corrected-error history that queues repairs and asks for disables.
module l3d_maint_history (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [3:0]            threshold,
  input  logic                  paused,         // MBIST running, or started in the last cycle
  input  logic                  mbist_started,  // MBIST started in the last cycle

  // events in bank-access order, index 0 demand, index 1 maintenance
  input  logic [1:0]            event_valid,
  input  logic [1:0]            event_write,
  input  logic [1:0][10:0]      event_line,
  input  logic [1:0][1:0]       event_status,
  input  logic [1:0]            event_listed,
  input  logic                  event_ended,    // the maintenance READ's sequence has ended

  // maintenance READ result with the history's verdict, two cycles later
  output logic                  result_valid,
  output logic [2:0]            result_bank,
  output logic [1:0]            result_status,
  output logic                  result_keep,    // the line keeps a pending repair

  // listings that take effect at the end of this cycle, and those of the last one
  input  logic                  listing_valid,  // the shown request is handed over
  input  logic [10:0]           listing_line,
  input  logic                  config_listing_valid,
  input  logic [10:0]           config_listing_line,
  input  logic                  config_listed_valid,
  input  logic [10:0]           config_listed_line,
  input  logic                  placed_valid,   // the handed-over line took its slot
  input  logic [10:0]           placed_line,

  // bank sequences
  input  logic [7:0]            bank_idle,
  input  logic                  started,        // the repair offered two cycles ago was issued in the last one
  output logic                  offer_pending,  // an offer was picked, before the check that it is still queued
  output logic                  offer_valid,
  output logic [10:0]           offer_line,
  output logic                  offer_listing,  // the offered line is listed at the end of this cycle
  output logic [7:0]            sequence_live,  // the bank's sequence still owns a pending repair

  // disable requests
  output logic                  request_valid,
  output logic [10:0]           request_line,
  input  logic                  request_ready,  // the list takes a valid request in this cycle

  output logic [15:0]           history_valid,
  output logic [16*11-1:0]      history_line,
  output logic [16*4-1:0]       history_count,
  output logic [15:0]           history_written,
  output logic [15:0]           history_repair,
  output logic [15:0]           history_requesting,
  output logic                  overflow_event
);

  import l3d_pkg::*;

  localparam int ENTRIES = 16;

  typedef logic [ENTRIES-1:0] entries_t;

  entries_t                     valid_q;
  logic [ENTRIES-1:0][10:0]     line_q;
  logic [ENTRIES-1:0][3:0]      count_q;
  entries_t                     written_q;
  entries_t                     repair_q;
  entries_t                     requesting_q;
  entries_t                     running_q;      // repair owned by the sequence of its bank
  entries_t                     shown_q;        // entry on the disable channel until it is listed
  entries_t                     victim_mask_q;  // entries at or after the replacement pointer
  logic                         overflow_q;

  function automatic entries_t lowest(input entries_t vector);
    entries_t result;
    for (int i = 0; i < ENTRIES; i++) begin
      result[i] = vector[i] & ~(|(vector & ((ENTRIES)'(1) << i) - 1'b1));
    end
    return result;
  endfunction

  function automatic entries_t highest(input entries_t vector);
    entries_t result;
    for (int i = 0; i < ENTRIES; i++) begin
      result[i] = vector[i] & ~(|(vector & ~(((ENTRIES)'(2) << i) - 1'b1)));
    end
    return result;
  endfunction

  // Entries above the selected one.
  function automatic entries_t above(input entries_t select);
    entries_t result;
    result[0] = 1'b0;
    for (int i = 1; i < ENTRIES; i++) begin
      result[i] = result[i-1] | select[i-1];
    end
    return result;
  endfunction

  function automatic logic [10:0] line_of(input entries_t select, input logic [ENTRIES-1:0][10:0] lines);
    logic [10:0] result;
    result = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      result = result | ({11{select[i]}} & lines[i]);
    end
    return result;
  endfunction

  function automatic logic being_listed(input logic [10:0] line, input logic handshake_valid, input logic [10:0] handshake_line, input logic config_valid, input logic [10:0] config_line);
    return (handshake_valid & (handshake_line == line)) | (config_valid & (config_line == line));
  endfunction

  // BANK OF EACH ENTRY
  logic [7:0][ENTRIES-1:0]      in_bank;
  entries_t                     bank_free;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      assign in_bank[b][i] = line_q[i][2:0] == 3'(b);
    end
    assign sequence_live[b] = |(running_q & in_bank[b]);
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_free
    assign bank_free[i] = bank_idle[line_q[i][2:0]];
  end

  // MATCH STAGE
  // Line compares are registered, and the entries changed at the next edge are forwarded. Events stop
  // here while MBIST runs; one already past is cleared with the repairs a cycle after the start.
  logic [1:0][ENTRIES-1:0]      match;
  logic [1:0][1:0]              follows;
  logic [1:0]                   match_valid_q;
  logic [1:0]                   match_write_q;
  logic [1:0][10:0]             match_line_q;
  logic [1:0][1:0]              match_status_q;
  logic [1:0]                   match_listed_q;
  logic                         match_ended_q;
  logic [1:0][ENTRIES-1:0]      match_q;
  logic [1:0][1:0]              follows_q;
  logic [1:0][ENTRIES-1:0]      target_q;       // entry each event of the last update went to
  entries_t                     placed_q;       // entries allocated at the last edge

  for (genvar k = 0; k < 2; k++) begin : g_match
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
      assign match[k][i] = event_valid[k] & valid_q[i] & (line_q[i] == event_line[k]);
    end
    for (genvar j = 0; j < 2; j++) begin : g_follow
      assign follows[k][j] = match_valid_q[j] & (match_line_q[j] == event_line[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid_q <= '0;
      match_write_q <= '0;
      match_line_q <= '0;
      match_status_q <= '0;
      match_listed_q <= '0;
      match_ended_q <= 1'b0;
      match_q <= '0;
      follows_q <= '0;
    end else begin
      match_valid_q <= event_valid & {2{~paused}};
      match_write_q <= event_write;
      match_line_q <= event_line;
      match_status_q <= event_status;
      match_q <= match;
      match_ended_q <= event_ended;
      follows_q <= follows;
      for (int k = 0; k < 2; k++) begin
        match_listed_q[k] <= event_listed[k] | (config_listing_valid & (config_listing_line == event_line[k])) | (placed_valid & (placed_line == event_line[k]));
      end
    end
  end

  // UPDATE STAGE
  // A configuration listing frees entries a cycle late, from a register, because the write arrives
  // late in its cycle; an entry of the line made meanwhile is freed then. A placement is known a cycle
  // late too, so it frees the entries of its line and drops the events still in this stage.
  logic [1:0]                   listed;
  logic [1:0][ENTRIES-1:0]      hit;
  logic [1:0]                   corrected;
  logic [1:0]                   write;
  logic [1:0]                   found;
  logic [1:0]                   allocate;
  logic                         maint_read;
  logic                         maint_settled;

  for (genvar k = 0; k < 2; k++) begin : g_hit
    assign listed[k] = match_listed_q[k] | (placed_valid & (placed_line == match_line_q[k]));
    assign hit[k] = ((match_q[k] & ~placed_q) | (follows_q[k][0] ? target_q[0] : '0) | (follows_q[k][1] ? target_q[1] : '0)) & valid_q & {ENTRIES{match_valid_q[k]}};
    assign corrected[k] = match_valid_q[k] & ~match_write_q[k] & (match_status_q[k] == ST_CORRECTED) & ~listed[k];
    assign write[k] = match_valid_q[k] & match_write_q[k];
    assign found[k] = |hit[k];
    assign allocate[k] = corrected[k] & ~found[k];
  end

  assign maint_read = match_valid_q[1] & ~match_write_q[1];
  assign maint_settled = maint_read & ((match_status_q[1] == ST_CLEAN) | (match_status_q[1] == ST_POISONED));

  // REPLACEMENT
  // The first allocation takes the next replaceable entry at or after the pointer. A second one in the
  // same cycle takes the replaceable entry that the pointer would reach last, so both picks are single
  // priority searches. Entries the events may hit are left alone.
  entries_t                     replaceable;
  entries_t                     first;
  entries_t                     last;
  entries_t                     victim_0;
  entries_t                     victim_1;
  logic [1:0]                   placed;

  assign replaceable = (~valid_q | (~repair_q & ~requesting_q)) & ~match_q[0] & ~match_q[1] & ~target_q[0] & ~target_q[1];
  assign first = (|(replaceable & victim_mask_q)) ? lowest(replaceable & victim_mask_q) : lowest(replaceable);
  assign last = (|(replaceable & ~victim_mask_q)) ? highest(replaceable & ~victim_mask_q) : highest(replaceable);
  assign placed[0] = allocate[0] & (|first);
  assign placed[1] = allocate[1] & (allocate[0] ? (|(last & ~first)) : (|first));
  assign victim_0 = allocate[0] ? first : '0;
  assign victim_1 = allocate[1] ? (allocate[0] ? (last & ~first) : first) : '0;

  // ENTRY UPDATE
  logic [ENTRIES-1:0][3:0]      next_count;
  entries_t                     over;
  entries_t                     repeat_hit;
  entries_t                     freed;
  entries_t                     shielded;
  entries_t                     repair_after_event;
  entries_t                     requesting_after_event;
  entries_t                     bound;
  entries_t                     request_select_q;
  entries_t                     offer_start_q;
  entries_t                     started_select_q;
  logic                         allocate_requesting;

  assign allocate_requesting = threshold == 4'd1;

  // The list takes the request on the same condition, so the two ends of the spine never wait on
  // each other within a cycle.
  logic                         request_taken;

  assign request_taken = request_ready & request_valid;

  // A configuration listing leaves the shown entry alone, so the handshake still frees the right one.
  assign shielded = shown_q | (request_taken ? request_select_q : '0);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      next_count[i] = (count_q[i] == 4'd15) ? count_q[i] : count_q[i] + 4'd1;
      over[i] = (threshold != 4'd0) & (next_count[i] >= threshold);
      repeat_hit[i] = ((hit[0][i] & corrected[0]) | (hit[1][i] & corrected[1])) & written_q[i];
      freed[i] = valid_q[i] & ((listing_valid & shown_q[i]) | (config_listed_valid & ~shielded[i] & (line_q[i] == config_listed_line)) | (placed_valid & (line_q[i] == placed_line)));
      repair_after_event[i] = repair_q[i];
      requesting_after_event[i] = requesting_q[i];
      if (repeat_hit[i] & ~requesting_q[i]) begin
        requesting_after_event[i] = over[i];
        repair_after_event[i] = ~over[i] & (threshold != 4'd0);
      end
      if (hit[1][i] & maint_settled) begin
        repair_after_event[i] = 1'b0;
      end
    end
  end

  // Every maintenance READ belongs to the sequence of its bank, which owns the repair of its line.
  assign bound = (started ? started_select_q : '0) | ((maint_read & ~listed[1] & ~match_ended_q) ? hit[1] : '0) | running_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      line_q <= '0;
      count_q <= '0;
      written_q <= '0;
      repair_q <= '0;
      requesting_q <= '0;
      running_q <= '0;
      shown_q <= '0;
      victim_mask_q <= '0;
      target_q <= '0;
      placed_q <= '0;
      overflow_q <= 1'b0;
    end else begin
      overflow_q <= (allocate[0] & ~placed[0]) | (allocate[1] & ~placed[1]);
      target_q[0] <= hit[0] | victim_0;
      target_q[1] <= hit[1] | victim_1;
      placed_q <= victim_0 | victim_1;
      if (placed[0] | (placed[1] & ~allocate[0])) begin
        victim_mask_q <= above(first);
      end
      if (request_taken) begin
        shown_q <= request_select_q;
      end else if (listing_valid) begin
        shown_q <= '0;
      end
      for (int i = 0; i < ENTRIES; i++) begin
        if (victim_0[i] | victim_1[i]) begin
          valid_q[i] <= 1'b1;
          line_q[i] <= victim_1[i] ? match_line_q[1] : match_line_q[0];
          count_q[i] <= 4'd1;
          written_q[i] <= 1'b0;
          repair_q[i] <= ~allocate_requesting;
          requesting_q[i] <= allocate_requesting;
          running_q[i] <= victim_1[i] & ~allocate_requesting & ~match_ended_q;
        end else if (freed[i]) begin
          valid_q[i] <= 1'b0;
          count_q[i] <= '0;
          written_q[i] <= 1'b0;
          repair_q[i] <= 1'b0;
          requesting_q[i] <= 1'b0;
          running_q[i] <= 1'b0;
        end else begin
          if (repeat_hit[i]) begin
            count_q[i] <= next_count[i];
          end
          if ((hit[0][i] & write[0]) | (hit[1][i] & write[1])) begin
            written_q[i] <= 1'b1;
          end else if (repeat_hit[i]) begin
            written_q[i] <= 1'b0;
          end
          repair_q[i] <= repair_after_event[i];
          requesting_q[i] <= requesting_after_event[i];
          running_q[i] <= bound[i] & repair_after_event[i];
        end
        if (mbist_started) begin
          repair_q[i] <= 1'b0;
          running_q[i] <= 1'b0;
        end
      end
    end
  end

  // RESULT FOR THE SEQUENCES
  logic                         result_valid_q;
  logic [2:0]                   result_bank_q;
  logic [1:0]                   result_status_q;
  logic                         result_keep_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid_q <= 1'b0;
      result_bank_q <= '0;
      result_status_q <= '0;
      result_keep_q <= 1'b0;
    end else begin
      result_valid_q <= maint_read;
      result_bank_q <= match_line_q[1][2:0];
      result_status_q <= match_status_q[1];
      result_keep_q <= ~listed[1] & ((|(hit[1] & repair_after_event)) | (placed[1] & ~allocate_requesting));
    end
  end

  assign result_valid = result_valid_q;
  assign result_bank = result_bank_q;
  assign result_status = result_status_q;
  assign result_keep = result_keep_q;

  // REPAIR OFFER
  // One queued repair whose bank is idle is picked round robin, then offered a cycle later after a
  // check that it is still queued.
  entries_t                     eligible;
  entries_t                     offer_select_q;
  entries_t                     offer_mask_q;
  logic                         offer_valid_q;

  assign eligible = valid_q & repair_q & ~running_q & bank_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_select_q <= '0;
      offer_valid_q <= 1'b0;
      offer_mask_q <= '0;
      offer_start_q <= '0;
      started_select_q <= '0;
    end else begin
      offer_select_q <= (|(eligible & offer_mask_q)) ? lowest(eligible & offer_mask_q) : lowest(eligible);
      offer_valid_q <= |eligible;
      offer_start_q <= offer_select_q;
      started_select_q <= offer_start_q;
      if (offer_valid_q) begin
        offer_mask_q <= above(offer_select_q);
      end
    end
  end

  assign offer_line = line_of(offer_select_q, line_q);
  assign offer_pending = offer_valid_q;
  assign offer_valid = offer_valid_q & (|(offer_select_q & valid_q & repair_q & ~running_q));
  assign offer_listing = being_listed(offer_line, listing_valid, listing_line, config_listing_valid, config_listing_line) | (config_listed_valid & (config_listed_line == offer_line)) | (placed_valid & (placed_line == offer_line));

  // DISABLE REQUEST
  // The line is registered with its entry. A requesting entry is never replaced at the next edge,
  // so the copy matches the entry for as long as the request is valid.
  logic                         request_valid_q;
  entries_t                     request_next;
  logic [10:0]                  request_line_q;

  assign request_next = lowest(valid_q & requesting_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      request_select_q <= '0;
      request_valid_q <= 1'b0;
      request_line_q <= '0;
    end else begin
      request_select_q <= request_next;
      request_valid_q <= |(valid_q & requesting_q);
      request_line_q <= line_of(request_next, line_q);
    end
  end

  assign request_line = request_line_q;
  assign request_valid = request_valid_q & (|(request_select_q & valid_q & requesting_q & ~shown_q));

  // OUTPUTS
  assign history_valid = valid_q;
  assign history_line = line_q;
  assign history_count = count_q;
  assign history_written = written_q;
  assign history_repair = repair_q;
  assign history_requesting = requesting_q;
  assign overflow_event = overflow_q;

endmodule
