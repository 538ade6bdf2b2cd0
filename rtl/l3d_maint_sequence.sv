// Repair or scrub sequence of one bank and its registered slot candidate.
module l3d_maint_sequence #(
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  mbist,

  // slot
  input  logic                  issue,
  output logic                  candidate_valid,
  output logic                  candidate_sequence,  // WRITE or READ of a sequence in progress
  output logic                  candidate_repair,    // first READ of a queued repair
  output logic [1:0]            candidate_op,
  output logic [7:0]            candidate_set,

  // work waiting for an idle bank
  input  logic                  offer_ready,         // a repair of this bank is offered, not yet checked
  input  logic                  offer_valid,         // and it is still queued
  input  logic [7:0]            offer_set,
  input  logic                  offer_listing,       // the offered line is listed at the end of this cycle
  input  logic                  scrub_valid,
  input  logic [7:0]            scrub_set,

  // guard
  input  logic                  demand_valid,        // FILL or EVICT to this bank in req_q
  input  logic [7:0]            demand_set,
  input  logic                  listing_valid,
  input  logic [10:0]           listing_line,
  input  logic                  config_listing_valid,
  input  logic [10:0]           config_listing_line,
  input  logic                  placed_valid,
  input  logic [10:0]           placed_line,

  // READ result, and whether the history keeps a repair of the line
  input  logic                  result_valid,
  input  logic [1:0]            result_status,
  input  logic                  result_keep,
  input  logic                  live,

  output logic                  started,             // a new repair was issued in the last cycle
  output logic                  idle,
  output logic                  listed,              // line put in a slot since its READ was chosen, up to the last edge
  output logic                  ended                // and listed or handed over
);

  import l3d_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    READ_READY,
    READ_WAIT,
    WRITE_READY
  } state_t;

  state_t                       state_q;
  state_t                       state_n;
  state_t                       state_hold;          // next state when nothing is issued
  state_t                       state_issue;         // next state when the candidate is issued
  logic                         repair_q;            // 1 repair, 0 scrub
  logic                         repair_hold;
  logic [7:0]                   set_q;
  logic                         stale_q;             // FILL or EVICT of the line since the READ
  logic                         listed_q;            // line listed or handed over since the READ was chosen
  logic                         slotted_q;           // line put in a slot since the READ was chosen

  logic                         candidate_valid_q;
  logic                         candidate_sequence_q;
  logic                         candidate_repair_q;
  logic [1:0]                   candidate_op_q;
  logic [7:0]                   candidate_set_q;
  logic                         candidate_listed_q;  // the candidate's line was just listed
  logic                         listing_hit_q;
  logic                         started_q;

  // GUARD
  // A listing reaches the state machine a cycle late through listing_hit_q, and in that cycle the
  // candidate register is masked, so no op of the line is chosen after its listing took effect. The
  // handshake ends the sequence, but its result counts unless the line has taken a slot, since a
  // configuration write can still leave the handed-over line without one.
  logic                         demand_hit;
  logic [7:0]                   watched_set;
  logic                         slot_hit;
  logic                         listing_hit;
  logic                         stale;

  // An idle bank watches the line of its candidate.
  assign watched_set = (state_q == IDLE) ? candidate_set_q : set_q;
  assign demand_hit = demand_valid & (demand_set == set_q);
  assign slot_hit = (config_listing_valid & (config_listing_line == {watched_set, BANK})) | (placed_valid & (placed_line == {watched_set, BANK}));
  assign listing_hit = slot_hit | (listing_valid & (listing_line == {watched_set, BANK}));
  assign stale = stale_q | demand_hit;

  // NEXT STATE WITHOUT AN ISSUE
  // The sequence is a repair exactly while the history keeps a pending repair of its line, so a scrub
  // READ that finds a correctable line turns into a repair and restarts like one after a cancel.
  always_comb begin
    state_hold = state_q;
    repair_hold = repair_q;
    case (state_q)
      IDLE: begin
        state_hold = IDLE;
      end
      READ_READY: begin
        if (listing_hit_q | (repair_q & ~live)) begin
          state_hold = IDLE;
        end
      end
      READ_WAIT: begin
        if (result_valid) begin
          repair_hold = result_keep;
          if (listed_q | (result_status == ST_CLEAN) | (result_status == ST_POISONED)) begin
            state_hold = IDLE;
          end else if ((result_status == ST_CORRECTED) & ~result_keep) begin
            state_hold = IDLE;
          end else if (stale & result_keep) begin
            state_hold = READ_READY;
          end else if (stale) begin
            state_hold = IDLE;
          end else begin
            state_hold = WRITE_READY;
          end
        end
      end
      WRITE_READY: begin
        if (listing_hit_q | (repair_q & ~live)) begin
          state_hold = IDLE;
        end else if (demand_hit & repair_q) begin
          state_hold = READ_READY;
        end else if (demand_hit) begin
          state_hold = IDLE;
        end
      end
    endcase
  end

  // NEXT STATE WITH AN ISSUE
  always_comb begin
    state_issue = READ_WAIT;
    if ((state_q == WRITE_READY) & repair_q & ~listing_hit_q) begin
      state_issue = READ_READY;
    end else if (state_q == WRITE_READY) begin
      state_issue = IDLE;
    end
  end

  always_comb begin
    if (mbist) begin
      state_n = IDLE;
    end else if (issue) begin
      state_n = state_issue;
    end else begin
      state_n = state_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      repair_q <= 1'b0;
      set_q <= '0;
      stale_q <= 1'b0;
      listed_q <= 1'b0;
      slotted_q <= 1'b0;
      listing_hit_q <= 1'b0;
      started_q <= 1'b0;
    end else begin
      state_q <= state_n;
      listing_hit_q <= listing_hit;
      started_q <= issue & candidate_repair_q;
      if (issue & (state_q == IDLE)) begin
        repair_q <= candidate_repair_q;
        set_q <= candidate_set_q;
      end else begin
        repair_q <= repair_hold;
      end
      if (issue & (state_q != WRITE_READY)) begin
        stale_q <= 1'b0;
        listed_q <= listing_hit;
        slotted_q <= slot_hit;
      end else begin
        stale_q <= stale;
        listed_q <= listed_q | listing_hit;
        slotted_q <= slotted_q | slot_hit;
      end
    end
  end

  // SLOT CANDIDATE
  // Built from the next state so that a cancel in this cycle is never followed by a stale WRITE. A bank
  // that issues now offers nothing next cycle, because its state has not caught up yet, and a bank
  // that just went idle waits a cycle before it takes new work.
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid_q <= 1'b0;
      candidate_sequence_q <= 1'b0;
      candidate_repair_q <= 1'b0;
      candidate_op_q <= MNT_READ;
      candidate_set_q <= '0;
      candidate_listed_q <= 1'b0;
    end else begin
      candidate_listed_q <= listing_hit | (offer_ready & offer_listing);
      candidate_valid_q <= 1'b0;
      candidate_sequence_q <= 1'b0;
      candidate_repair_q <= 1'b0;
      candidate_op_q <= MNT_READ;
      candidate_set_q <= set_q;
      if (state_q == IDLE) begin
        candidate_set_q <= offer_ready ? offer_set : scrub_set;
      end
      case (state_hold)
        WRITE_READY: begin
          candidate_valid_q <= ~issue & ~mbist;
          candidate_sequence_q <= 1'b1;
          candidate_op_q <= MNT_WRITE;
        end
        READ_READY: begin
          candidate_valid_q <= ~issue & ~mbist;
          candidate_sequence_q <= 1'b1;
        end
        IDLE: begin
          candidate_valid_q <= (offer_valid | (scrub_valid & ~offer_ready)) & (state_q == IDLE) & ~issue & ~mbist;
          candidate_repair_q <= offer_valid;
        end
        default: begin
          candidate_valid_q <= 1'b0;
        end
      endcase
    end
  end

  // OUTPUTS
  assign candidate_valid = candidate_valid_q & ~candidate_listed_q;
  assign candidate_sequence = candidate_sequence_q;
  assign candidate_repair = candidate_repair_q;
  assign candidate_op = candidate_op_q;
  assign candidate_set = candidate_set_q;
  assign started = started_q;
  assign idle = state_q == IDLE;
  assign listed = slotted_q;
  assign ended = listed_q;

endmodule
