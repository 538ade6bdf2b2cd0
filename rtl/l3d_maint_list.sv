// Disabled-line list with its disable request channel.
module l3d_maint_list (
  input  logic                  clk,
  input  logic                  rst,

  // oldest requesting history entry
  input  logic                  request_valid,
  input  logic [10:0]           request_line,
  output logic                  request_ready,  // the next valid request is taken, from registers alone

  // disable channel
  output logic                  dis_valid,
  output logic [10:0]           dis_line,
  input  logic                  dis_ready,

  // line listed by the last handshake, in effect from the end of this cycle
  output logic                  listing_valid,
  output logic [10:0]           listing_line,

  // handshake line placed in its slot at the last edge
  output logic                  placed_valid,
  output logic [10:0]           placed_line,

  // configuration write, and the listing it made at the last edge
  input  logic                  list_write,
  input  logic [4:0]            list_write_index,
  input  logic                  list_write_valid,
  input  logic [10:0]           list_write_line,
  input  logic                  config_listed_valid,
  input  logic [10:0]           config_listed_line,

  // lookups
  input  logic [10:0]           req_line,
  output logic                  req_listed,
  input  logic [10:0]           event_line,
  output logic                  event_listed,
  input  logic [10:0]           scrub_line,
  output logic                  scrub_listed,

  output logic [31:0]           list_valid,
  output logic [32*11-1:0]      list_line,
  output logic                  list_full_event
);

  localparam int ENTRIES = 32;

  logic [ENTRIES-1:0]           valid_q;
  logic [ENTRIES-1:0][10:0]     line_q;
  logic                         dis_valid_q;
  logic [10:0]                  dis_line_q;
  logic                         add_pending_q;  // handshake seen, the line is listed from the next edge
  logic                         holding_q;      // listed line still waiting for its slot
  logic                         add_done_q;
  logic                         duplicate_q;    // dis_line_q was listed by configuration meanwhile
  logic                         has_free_q;
  logic [ENTRIES-1:0]           first_free_q;
  logic                         full_event_q;
  logic                         placed_q;

  // CONFIGURATION WRITE
  logic [ENTRIES-1:0]           write_select;
  logic                         config_listing;

  always_comb begin
    write_select = '0;
    if (list_write) begin
      write_select[list_write_index] = 1'b1;
    end
  end

  assign config_listing = list_write & list_write_valid;

  // LOOKUPS
  // A line handed over but not yet in a slot counts as listed for a FILL from the cycle after the
  // handshake cycle, while a slot is free. A cycle with a FILL in req_q has no configuration write,
  // and a waiting line with a free slot is placed in it, so the FILL's lookup is exact. Results and
  // the scrubber see only the slots, because a configuration write can still take the last free slot
  // from a waiting line; its placement is reported a cycle later instead.
  logic [ENTRIES-1:0]           req_match;
  logic [ENTRIES-1:0]           event_match;
  logic [ENTRIES-1:0]           scrub_match;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      req_match[i] = valid_q[i] & (line_q[i] == req_line);
      event_match[i] = valid_q[i] & (line_q[i] == event_line);
      scrub_match[i] = valid_q[i] & (line_q[i] == scrub_line);
    end
  end

  assign req_listed = (|req_match) | (holding_q & has_free_q & (dis_line_q == req_line));
  assign event_listed = |event_match;
  assign scrub_listed = |scrub_match;

  // FREE SLOT
  // The lowest free slot is found a cycle ahead. The handshake takes the lowest slot free in its own
  // cycle. A waiting line takes the lowest as this cycle's configuration write leaves them, so that
  // in a cycle without a write it is placed whenever a slot is free. When configuration takes the
  // slot in the meantime, the line waits a cycle for the next one. The choice goes by dis_valid_q, not
  // by the handshake: nothing is placed while a request is shown, and dis_ready at the end of the
  // increment missed setup by 63 ps on the routed top.
  logic [ENTRIES-1:0]           taken_next;
  logic                         placing;
  logic                         duplicate;
  logic                         slot_ready;
  logic                         add;
  logic                         dropped;
  logic                         handshake;
  logic                         raise;

  assign placing = add_pending_q | holding_q;
  assign duplicate = duplicate_q | (config_listing & (list_write_line == dis_line_q));
  assign taken_next = (valid_q & ~write_select) | (write_select & {ENTRIES{list_write_valid}});
  assign slot_ready = |(first_free_q & ~valid_q & ~write_select);
  assign add = placing & ~duplicate & slot_ready;
  assign dropped = placing & ~duplicate & ~has_free_q;

  // DISABLE CHANNEL
  assign handshake = dis_valid_q & dis_ready;
  assign request_ready = ~dis_valid_q & ~add_pending_q & ~holding_q & ~add_done_q & has_free_q;
  assign raise = request_ready & request_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      dis_valid_q <= 1'b0;
      dis_line_q <= '0;
      add_pending_q <= 1'b0;
      holding_q <= 1'b0;
      add_done_q <= 1'b0;
      duplicate_q <= 1'b0;
      has_free_q <= 1'b0;
      first_free_q <= '0;
      full_event_q <= 1'b0;
      placed_q <= 1'b0;
    end else begin
      add_pending_q <= handshake;
      holding_q <= placing & ~duplicate & ~add & ~dropped;
      add_done_q <= placing;
      placed_q <= add;
      has_free_q <= ~(&taken_next);
      first_free_q <= dis_valid_q ? (~valid_q & (valid_q + 1'b1)) : (~taken_next & (taken_next + 1'b1));
      full_event_q <= dropped | (~dis_valid_q & ~placing & request_valid & ~has_free_q);
      if (handshake) begin
        dis_valid_q <= 1'b0;
      end else if (raise) begin
        dis_valid_q <= 1'b1;
        dis_line_q <= request_line;
      end
      // The history drops the entry of a line listed by configuration a cycle late, so a request raised
      // meanwhile is checked against that line too.
      if (raise) begin
        duplicate_q <= (config_listing & (list_write_line == request_line)) | (config_listed_valid & (config_listed_line == request_line));
      end else if (dis_valid_q | placing) begin
        duplicate_q <= duplicate;
      end
    end
  end

  // LIST ENTRIES
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      line_q <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (write_select[i]) begin
          valid_q[i] <= list_write_valid;
          line_q[i] <= list_write_line;
        end else if (add & first_free_q[i]) begin
          valid_q[i] <= 1'b1;
          line_q[i] <= dis_line_q;
        end
      end
    end
  end

  // OUTPUTS
  assign dis_valid = dis_valid_q;
  assign dis_line = dis_line_q;
  assign listing_valid = add_pending_q;
  assign listing_line = dis_line_q;
  assign placed_valid = placed_q;
  assign placed_line = dis_line_q;
  assign list_valid = valid_q;
  assign list_line = line_q;
  assign list_full_event = full_event_q;

endmodule
