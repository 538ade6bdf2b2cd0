// Simulation model of the fakeram_256x64 macro in which a write replaces the row.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];
  logic [63:0] stored;
  string instance_path;

  // The key of a planted path is worked out once when the path changes, because parsing it on
  // every read of all 72 macros made the fault runs more than ten times slower.
  string fault_seen [l3d_fault_pkg::CELLS];
  bit fault_here [l3d_fault_pkg::CELLS];

  // A macro is known by its bank and macro numbers, read from its path. A netlist's path holds escaped
  // names, and a flattened one prefixes them, so the path itself cannot be compared.
  function automatic string macro_key(input string path);
    string key;
    int digits;
    key = "";
    foreach (path[i]) begin
      if (path.substr(i, i + 5) == "u_bank" || path.substr(i, i + 7) == "g_macro[") begin
        digits = (path[i] == "u") ? i + 6 : i + 8;
        key = {key, "/"};
        while (digits < path.len() && path[digits] >= "0" && path[digits] <= "9") begin
          key = {key, path.substr(digits, digits)};
          digits++;
        end
      end
    end
    return key;
  endfunction

  // The kit's model ORs a write into the row; this one replaces it, as the macro does.
  initial begin
    instance_path = macro_key($sformatf("%m"));
    for (int row = 0; row < 256; row++) begin
      mem[row] = 'x;
    end
    for (int index = 0; index < l3d_fault_pkg::CELLS; index++) begin
      fault_seen[index] = "";
      fault_here[index] = 1'b0;
    end
  end

  // STUCK CELLS
  function automatic logic [63:0] apply_fault(input logic [63:0] value);
    logic [63:0] result;
    result = value;
    for (int index = 0; index < l3d_fault_pkg::CELLS; index++) begin
      if (l3d_fault_pkg::fault_path[index] != fault_seen[index]) begin
        fault_seen[index] = l3d_fault_pkg::fault_path[index];
        fault_here[index] = (fault_seen[index] != "") && (macro_key(fault_seen[index]) == instance_path);
      end
      if (fault_here[index]) begin
        result[l3d_fault_pkg::fault_bit[index]] = l3d_fault_pkg::fault_value[index];
      end
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (ce_in) begin
      stored = mem[addr_in];
      rd_out <= apply_fault(stored);
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
