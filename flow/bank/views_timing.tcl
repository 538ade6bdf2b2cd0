# One corner a session: with several loaded, the fast view takes the slow clock to output.
source [file join [file dirname [info script]] .. views cell_libraries.tcl]
read_liberty $library/fakeram_256x64.lib

read_db $::env(BANK_ODB)
read_sdc $::env(L3D_CONSTRAINTS)/l3d_bank_views.sdc

# PARASITICS
# A routed bank is read with its extracted parasitics, and a bank with a tree has its clocks
# propagated, so the arcs carry the tree's insertion delay. A placed one has ideal clocks.
if {[info exists ::env(BANK_SPEF)] && $::env(BANK_SPEF) ne ""} {
  read_spef $::env(BANK_SPEF)
  set_propagated_clock [all_clocks]
} else {
  if {[llength [get_cells -quiet clkbuf_*]] > 0} {
    set_propagated_clock [all_clocks]
  }

  # The clocks are propagated ahead of the estimate, and the tree is estimated on M5 as the bank's
  # clock tree stage does. The view of the bank with its tree then gives 282 ps of insertion at SS,
  # against 281 ps from the routed bank (bank-route-2). Estimated before the clocks were propagated
  # and with the platform's clock wire, it gave 180 ps.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
# The top balances its registers against the mean arrival at the bank's registers.
source /opt/signoff/sdc.tcl
set insertion_file [open [file rootname $::env(BANK_LIB)].insertion w]
puts $insertion_file [format %.1f [mean_clock_arrival clk]]
close $insertion_file

write_timing_model -library_name l3d_bank_$corner -cell_name l3d_bank $::env(BANK_LIB)
