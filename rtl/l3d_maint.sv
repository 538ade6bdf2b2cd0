// Maintenance unit: error history, repair and scrub sequences, slot choice and the disabled list.
module l3d_maint (
  input  logic                  clk,
  input  logic                  rst,

  // demand request in its req_q cycle
  input  logic                  req_valid,
  input  logic                  req_fill,
  input  logic                  req_evict,
  input  logic [10:0]           req_line,
  output logic                  req_listed,
  input  logic [7:0]            next_read_banks,     // READ or EVICT on the request port, below 8 lanes

  // maintenance op of this req_q cycle
  output logic                  mnt_valid,
  output logic [2:0]            mnt_bank,
  output logic [1:0]            mnt_op,
  output logic [7:0]            mnt_set,

  // results, EVENT_DELAY cycles after the access's req_q cycle
  input  logic                  dem_event_valid,
  input  logic                  dem_event_write,
  input  logic [10:0]           dem_event_line,
  input  logic [1:0]            dem_event_status,
  input  logic [7:0]            bank_mnt_done,
  input  logic [15:0]           bank_mnt_status,

  // MBIST
  input  logic                  mbist_start,
  input  logic                  mbist_running,

  // control
  input  logic                  scrub_enable,
  input  logic [15:0]           scrub_interval,
  input  logic [3:0]            threshold,

  // disable channel
  output logic                  dis_valid,
  output logic [10:0]           dis_line,
  input  logic                  dis_ready,

  // configuration write of a list entry
  input  logic                  list_write,
  input  logic [4:0]            list_write_index,
  input  logic                  list_write_valid,
  input  logic [10:0]           list_write_line,

  // state for configuration reads
  output logic [15:0]           history_valid,
  output logic [16*11-1:0]      history_line,
  output logic [16*4-1:0]       history_count,
  output logic [15:0]           history_written,
  output logic [15:0]           history_repair,
  output logic [15:0]           history_requesting,
  output logic [31:0]           list_valid,
  output logic [32*11-1:0]      list_line,

  // statistics
  output logic                  list_full_event,
  output logic                  history_overflow_event,
  output logic                  scrub_read_event,
  output logic                  scrub_uncorrectable_event,
  output logic [10:0]           scrub_uncorrectable_line
);

  import l3d_pkg::*;

  logic                         paused;
  logic                         mbist_start_q;

  // The start arrives late from the configuration decode, so it only masks the op sent to steering
  // and the scrub issue. A sequence that takes an op in the start cycle is sent back to idle by the
  // pause in the next one, before any of its state is used.
  always_ff @(posedge clk) begin
    if (rst) begin
      mbist_start_q <= 1'b0;
    end else begin
      mbist_start_q <= mbist_start;
    end
  end

  assign paused = mbist_running | mbist_start_q;

  // OPERATION DELAY LINE
  // Carries each issued op to the cycle in which its bank reports, so that READ results and the
  // WRITE events join the demand events in bank-access order.
  logic [EVENT_DELAY-1:0]       op_valid_q;
  logic [EVENT_DELAY-1:0][1:0]  op_code_q;
  logic [EVENT_DELAY-1:0][2:0]  op_bank_q;
  logic [EVENT_DELAY-1:0][7:0]  op_set_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid_q <= '0;
      op_code_q <= '0;
      op_bank_q <= '0;
      op_set_q <= '0;
    end else begin
      op_valid_q <= {op_valid_q[EVENT_DELAY-2:0], mnt_valid};
      op_code_q <= {op_code_q[EVENT_DELAY-2:0], mnt_op};
      op_bank_q <= {op_bank_q[EVENT_DELAY-2:0], mnt_bank};
      op_set_q <= {op_set_q[EVENT_DELAY-2:0], mnt_set};
    end
  end

  // MAINTENANCE RESULT
  logic                         report_valid;
  logic                         report_write;
  logic [2:0]                   report_bank;
  logic [10:0]                  report_line;
  logic [1:0]                   report_status;

  assign report_valid = op_valid_q[EVENT_DELAY-1] & ~paused;
  assign report_write = op_code_q[EVENT_DELAY-1] == MNT_WRITE;
  assign report_bank = op_bank_q[EVENT_DELAY-1];
  assign report_line = {op_set_q[EVENT_DELAY-1], report_bank};

  // A READ whose bank gives no status is taken as CLEAN, which ends its sequence.
  assign report_status = bank_mnt_done[report_bank] ? bank_mnt_status[2*report_bank +: 2] : ST_CLEAN;

  // EVENT STAGE
  logic [1:0]                   event_valid_q;
  logic [1:0]                   event_write_q;
  logic [1:0][10:0]             event_line_q;
  logic [1:0][1:0]              event_status_q;
  logic [1:0]                   event_listed;
  logic [7:0]                   sequence_listed;
  logic [7:0]                   sequence_ended;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid_q <= '0;
      event_write_q <= '0;
      event_line_q <= '0;
      event_status_q <= '0;
    end else begin
      event_valid_q[0] <= dem_event_valid & ~paused;
      event_write_q[0] <= dem_event_write;
      event_line_q[0] <= dem_event_line;
      event_status_q[0] <= dem_event_status;
      event_valid_q[1] <= report_valid;
      event_write_q[1] <= report_write;
      event_line_q[1] <= report_line;
      event_status_q[1] <= report_status;
    end
  end

  // Taken from the event stage, so the bank status mux stays off the path to the error capture.
  assign scrub_uncorrectable_event = event_valid_q[1] & ~event_write_q[1] & (event_status_q[1] == ST_UNCORRECTABLE) & ~paused;
  assign scrub_uncorrectable_line = event_line_q[1];

  // LIST LOOKUPS
  // The demand result and the scrubber each have a lookup of their own. The line of a maintenance
  // READ is watched by its own bank sequence from the cycle it was chosen.
  logic [10:0]                  scrub_line;
  logic                         scrub_listed;

  assign event_listed[1] = sequence_listed[event_line_q[1][2:0]];

  // DISABLED LIST
  logic                         request_valid;
  logic [10:0]                  request_line;
  logic                         request_ready;
  logic                         listing_valid;
  logic [10:0]                  listing_line;
  logic                         placed_valid;
  logic [10:0]                  placed_line;
  logic                         config_listing_valid;
  logic                         config_listed_q;
  logic [10:0]                  config_listed_line_q;

  assign config_listing_valid = list_write & list_write_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_listed_q <= 1'b0;
      config_listed_line_q <= '0;
    end else begin
      config_listed_q <= config_listing_valid;
      config_listed_line_q <= list_write_line;
    end
  end

  l3d_maint_list u_list (
    .clk(clk),
    .rst(rst),
    .request_valid(request_valid),
    .request_line(request_line),
    .request_ready(request_ready),
    .dis_valid(dis_valid),
    .dis_line(dis_line),
    .dis_ready(dis_ready),
    .listing_valid(listing_valid),
    .listing_line(listing_line),
    .placed_valid(placed_valid),
    .placed_line(placed_line),
    .list_write(list_write),
    .list_write_index(list_write_index),
    .list_write_valid(list_write_valid),
    .list_write_line(list_write_line),
    .config_listed_valid(config_listed_q),
    .config_listed_line(config_listed_line_q),
    .req_line(req_line),
    .req_listed(req_listed),
    .event_line(event_line_q[0]),
    .event_listed(event_listed[0]),
    .scrub_line(scrub_line),
    .scrub_listed(scrub_listed),
    .list_valid(list_valid),
    .list_line(list_line),
    .list_full_event(list_full_event)
  );

  // HISTORY
  logic                         result_valid;
  logic [2:0]                   result_bank;
  logic [1:0]                   result_status;
  logic                         result_keep;
  logic [7:0]                   bank_idle;
  logic                         offer_pending;
  logic                         offer_valid;
  logic [10:0]                  offer_line;
  logic                         offer_listing;
  logic [7:0]                   sequence_live;
  logic [7:0]                   issue;
  logic [7:0]                   candidate_repair;
  logic [7:0]                   sequence_started;

  // The history learns of a started repair a cycle late, from a register in the sequence. Its bank
  // is busy by then, so the entry cannot be offered again in between. One started in an MBIST start
  // cycle is cleared by the start a cycle later.

  l3d_maint_history u_history (
    .clk(clk),
    .rst(rst),
    .threshold(threshold),
    .paused(paused),
    .mbist_started(mbist_start_q),
    .event_valid(event_valid_q),
    .event_write(event_write_q),
    .event_line(event_line_q),
    .event_status(event_status_q),
    .event_listed(event_listed),
    .event_ended(sequence_ended[event_line_q[1][2:0]]),
    .result_valid(result_valid),
    .result_bank(result_bank),
    .result_status(result_status),
    .result_keep(result_keep),
    .listing_valid(listing_valid),
    .listing_line(listing_line),
    .config_listing_valid(config_listing_valid),
    .config_listing_line(list_write_line),
    .config_listed_valid(config_listed_q),
    .config_listed_line(config_listed_line_q),
    .placed_valid(placed_valid),
    .placed_line(placed_line),
    .bank_idle(bank_idle),
    .started(|sequence_started),
    .offer_pending(offer_pending),
    .offer_valid(offer_valid),
    .offer_line(offer_line),
    .offer_listing(offer_listing),
    .sequence_live(sequence_live),
    .request_valid(request_valid),
    .request_line(request_line),
    .request_ready(request_ready),
    .history_valid(history_valid),
    .history_line(history_line),
    .history_count(history_count),
    .history_written(history_written),
    .history_repair(history_repair),
    .history_requesting(history_requesting),
    .overflow_event(history_overflow_event)
  );

  // SCRUBBER
  logic                         scrub_ready;
  logic                         issue_scrub;
  logic [7:0]                   issue_class_scrub;

  assign issue_scrub = (|(issue & issue_class_scrub)) & ~mbist_start;

  l3d_maint_scrub u_scrub (
    .clk(clk),
    .rst(rst),
    .enable(scrub_enable),
    .interval(scrub_interval),
    .paused(paused),
    .listed(scrub_listed),
    .listing(listing_valid | config_listing_valid | placed_valid),
    .issue(issue_scrub),
    .line(scrub_line),
    .ready(scrub_ready),
    .read_event(scrub_read_event)
  );

  // BANK SEQUENCES
  logic                         guard_valid;
  logic [7:0]                   candidate_valid;
  logic [7:0]                   candidate_sequence;
  logic [7:0][1:0]              candidate_op;
  logic [7:0][7:0]              candidate_set;

  assign guard_valid = req_valid & (req_fill | req_evict);

  for (genvar b = 0; b < 8; b++) begin : g_bank
    l3d_maint_sequence #(
      .BANK(3'(b))
    ) u_sequence (
      .clk(clk),
      .rst(rst),
      .mbist(paused),
      .issue(issue[b]),
      .candidate_valid(candidate_valid[b]),
      .candidate_sequence(candidate_sequence[b]),
      .candidate_repair(candidate_repair[b]),
      .candidate_op(candidate_op[b]),
      .candidate_set(candidate_set[b]),
      .offer_ready(offer_pending & (offer_line[2:0] == 3'(b))),
      .offer_valid(offer_valid & (offer_line[2:0] == 3'(b))),
      .offer_set(offer_line[10:3]),
      .offer_listing(offer_listing),
      .scrub_valid(scrub_ready & (scrub_line[2:0] == 3'(b))),
      .scrub_set(scrub_line[10:3]),
      .demand_valid(guard_valid & (req_line[2:0] == 3'(b))),
      .demand_set(req_line[10:3]),
      .listing_valid(listing_valid),
      .listing_line(listing_line),
      .config_listing_valid(config_listing_valid),
      .config_listing_line(list_write_line),
      .placed_valid(placed_valid),
      .placed_line(placed_line),
      .result_valid(result_valid & (result_bank == 3'(b))),
      .result_status(result_status),
      .result_keep(result_keep),
      .live(sequence_live[b]),
      .started(sequence_started[b]),
      .idle(bank_idle[b]),
      .listed(sequence_listed[b]),
      .ended(sequence_ended[b])
    );
  end

  // READ SPACING
  logic [7:0]                   previous_read_banks;

  if (DECODE_LANES < 8) begin : g_read_spacing
    logic [7:0]                 read_banks_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        read_banks_q <= '0;
      end else begin
        for (int b = 0; b < 8; b++) begin
          read_banks_q[b] <= req_valid & ~req_fill & (req_line[2:0] == 3'(b));
        end
      end
    end

    assign previous_read_banks = read_banks_q;
  end else begin : g_no_read_spacing
    assign previous_read_banks = '0;
  end

  // SLOT
  logic                         slot_valid;

  l3d_maint_slot u_slot (
    .block(paused),
    .demand_valid(req_valid),
    .demand_bank(req_line[2:0]),
    .previous_read_banks(previous_read_banks),
    .next_read_banks(next_read_banks),
    .candidate_valid(candidate_valid),
    .candidate_sequence(candidate_sequence),
    .candidate_repair(candidate_repair),
    .candidate_op(candidate_op),
    .candidate_set(candidate_set),
    .issue(issue),
    .issue_class_scrub(issue_class_scrub),
    .mnt_valid(slot_valid),
    .mnt_bank(mnt_bank),
    .mnt_op(mnt_op),
    .mnt_set(mnt_set)
  );

  assign mnt_valid = slot_valid & ~mbist_start;

endmodule
