// One column's two banks merged into the return trunk that passes the column.
module l3d_return_column #(
  parameter bit FIRST = 1'b0  // no trunk arrives at the first column of a chain
) (
  input  logic [511:0] trunk_data,
  input  logic [1:0]   trunk_status,
  input  logic [1:0]   rsp_valid,
  input  logic [1:0][511:0] rsp_data,
  input  logic [1:0][1:0]   rsp_status,
  output logic [511:0] merged_data,
  output logic [1:0]   merged_status
);

  logic [511:0] pair_data;
  logic [1:0]   pair_status;

  assign pair_data = ({512{rsp_valid[0]}} & rsp_data[0]) | ({512{rsp_valid[1]}} & rsp_data[1]);
  assign pair_status = ({2{rsp_valid[0]}} & rsp_status[0]) | ({2{rsp_valid[1]}} & rsp_status[1]);

  if (FIRST) begin : g_first
    assign merged_data = pair_data;
    assign merged_status = pair_status;
  end else begin : g_trunk
    assign merged_data = trunk_data | pair_data;
    assign merged_status = trunk_status | pair_status;
  end

endmodule
