source [file join [file dirname [info script]] cell_libraries.tcl]
read_liberty $library/fakeram_256x64.lib

# NETLISTS AND PARASITICS
# Both levels flat, the bank's netlist in all eight instances. The top's parasitics come first, so
# that each bank's port nets are added to the top's.
read_verilog $::env(VIEW_BANK_NETLIST)
read_verilog $::env(VIEW_SLICE_NETLIST)
link_design l3d_slice
read_spef $::env(VIEW_SLICE_SPEF)
set banks [lsort [lmap bank [get_cells u_bank*] { get_full_name $bank }]]
if {[llength $banks] != 8} {
  error "[llength $banks] bank instances linked, 8 expected"
}
foreach bank $banks {
  if {![get_property [get_cells $bank] is_hierarchical]} {
    error "$bank is not linked to the bank's netlist"
  }
  read_spef -path $bank $::env(VIEW_BANK_SPEF)
}

# CLOCK
# The port is driven as in the sign-off constraints, with no margin or derate, so the figures
# are the nominal arrival of the rising edge.
create_clock -name clk -period 1000 [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_propagated_clock [get_clocks clk]

# SINKS
# Every register clock pin is put in a group: the top's flops, each bank's flops, and the SRAMs.
set groups [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell eq "fakeram_256x64"} {
    set group sram
  } elseif {[regexp {^(u_bank\d)/} $name -> bank]} {
    set group $bank
  } else {
    set group top
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "no clock arrival at $name"
  }
  dict lappend groups $group $arrival
}
if {![dict exists $groups top] || ![dict exists $groups sram]} {
  error "no top registers or no SRAM clock pins found"
}

# REPORT
set report [open $::env(VIEW_REPORT) w]
puts $report "clock insertion at $tag, rising edge at clk, ps"
puts $report [format "%-10s %7s %8s %8s %8s %8s" group sinks earliest mean latest spread]
set all {}
foreach group [concat top $banks sram] {
  set times [dict get $groups $group]
  set all [concat $all $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $report [format "%-10s %7d %8.1f %8.1f %8.1f %8.1f" $group [llength $times] $low $mean $high [expr {$high - $low}]]
}
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
set low [tcl::mathfunc::min {*}$all]
set high [tcl::mathfunc::max {*}$all]
puts $report [format "%-10s %7d %8.1f %8.1f %8.1f %8.1f" all [llength $all] $low $mean $high [expr {$high - $low}]]
puts $report ""
# A bank's clock pin is a hierarchical pin in the flat netlist, so it is timed at the first cells
# inside the bank.
puts $report "bank clock pins, at the first cells inside"
foreach bank $banks {
  set times {}
  foreach pin [get_pins -of_objects [get_nets $bank/clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $times]} {
    error "no cell on the clock net of $bank"
  }
  puts $report [format "%-10s %8.1f" $bank [tcl::mathfunc::min {*}$times]]
}
close $report
