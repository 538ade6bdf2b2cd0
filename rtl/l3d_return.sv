// Merge of the eight bank responses into the return register.
module l3d_return
  import l3d_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // BANK RESPONSES
  input  logic [7:0]           rsp_valid,
  input  logic [7:0][511:0]    rsp_data,
  input  logic [7:0][1:0]      rsp_status,

  // RETURN INFORMATION
  input  logic                 info_valid,
  input  logic [7:0]           info_tag,
  input  logic                 info_read,
  input  logic                 info_rejected,
  input  logic                 info_cfg_read,
  input  logic [63:0]          info_cfg_data,

  // LINE STATUS OF THE DEMAND EVENT DUE NOW
  output logic [1:0]           line_status,

  // RETURN PORT
  output logic                 ret_valid,
  output logic [511:0]         ret_data,
  output logic [7:0]           ret_tag,
  output logic [2:0]           ret_status
);

  // COLUMN MERGE
  // Banks j and j+4 face each other across the spine and merge at their column. Columns 0 and 1
  // form the west trunk and columns 3 and 2 the east trunk, which meet at the return register.
  // Each column is its own module so that synthesis keeps the chain and the placer puts each
  // merge at its column; a flat four-way merge in the spine's middle overflowed global routing.
  logic [3:0][511:0] trunk_data;
  logic [3:0][1:0]   trunk_status;

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [511:0] upstream_data;
    logic [1:0]   upstream_status;

    if (column == 0 || column == 3) begin : g_end
      assign upstream_data = '0;
      assign upstream_status = '0;
    end else begin : g_inner
      assign upstream_data = trunk_data[column == 1 ? 0 : 3];
      assign upstream_status = trunk_status[column == 1 ? 0 : 3];
    end

    l3d_return_column #(
      .FIRST(column == 0 || column == 3)
    ) u_column (
      .trunk_data(upstream_data),
      .trunk_status(upstream_status),
      .rsp_valid({rsp_valid[column+4], rsp_valid[column]}),
      .rsp_data({rsp_data[column+4], rsp_data[column]}),
      .rsp_status({rsp_status[column+4], rsp_status[column]}),
      .merged_data(trunk_data[column]),
      .merged_status(trunk_status[column])
    );
  end

  logic [511:0] bank_data;
  logic [1:0]   bank_status;
  logic [511:0] merged_data;

  assign bank_data = trunk_data[1] | trunk_data[2];
  assign bank_status = trunk_status[1] | trunk_status[2];
  assign merged_data = {bank_data[511:64], bank_data[63:0] | ({64{info_cfg_read}} & info_cfg_data)};

  // RETURN REGISTER
  logic         load;
  logic         second_beat;
  logic [2:0]   status;
  logic         ret_valid_q;
  logic [7:0]   ret_tag_q;
  logic [2:0]   ret_status_q;
  logic [511:0] ret_data_q;
  logic         ret_data_clk;

  always_comb begin
    if (info_read || second_beat) begin
      status = {1'b0, bank_status};
    end else if (info_rejected) begin
      status = RET_REJECTED;
    end else begin
      status = RET_CFG_ACK;
    end
  end

  assign load = info_valid || second_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid_q <= 1'b0;
      ret_tag_q <= '0;
      ret_status_q <= RET_CLEAN;
    end else begin
      ret_valid_q <= load;
      if (load) begin
        ret_status_q <= status;
      end
      if (info_valid) begin
        ret_tag_q <= info_tag;
      end
    end
  end

  l3d_clock_gate u_return_data_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(ret_data_clk)
  );

  always_ff @(posedge ret_data_clk) begin
    ret_data_q <= merged_data;
  end

  assign ret_valid = ret_valid_q;
  assign ret_data = ret_data_q;
  assign ret_tag = ret_tag_q;
  assign ret_status = ret_status_q;

  // SECOND BEAT
  if (DECODE_LANES < 8) begin : g_two_beats
    logic second_beat_q;

    // Beat 1 follows a demand read in the next cycle with the same tag. The spacing rule keeps
    // that cycle free of other returns.
    always_ff @(posedge clk) begin
      if (rst) begin
        second_beat_q <= 1'b0;
      end else begin
        second_beat_q <= info_valid && info_read;
      end
    end

    assign second_beat = second_beat_q;
    assign line_status = (ret_status_q[1:0] > bank_status) ? ret_status_q[1:0] : bank_status;
  end else begin : g_one_beat
    assign second_beat = 1'b0;
    assign line_status = bank_status;
  end

endmodule
