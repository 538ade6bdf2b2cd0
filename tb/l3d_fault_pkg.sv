// Bench settings that plant stuck cells in the SRAM models.
package l3d_fault_pkg;

  localparam int CELLS = 4;

  // Cell i is in the macro at fault_path[i] (empty for none)
  string fault_path [CELLS];
  int fault_bit [CELLS];
  bit fault_value [CELLS];

endpackage
