# SESSION
# Shift mode at one corner, with scan_en free. With SCAN_DATABASE set, openroad reads one level's
# database, the bank's (SCAN_LEVEL bank) or the top's with the bank's views (SCAN_LEVEL slice).
# Without it, the flat session of the top and its eight banks is built by flat_timing.tcl, as
# flat_timing.sh sets it up.
set ::env(SIGNOFF_MODE) shift
if {[info exists ::env(SCAN_DATABASE)]} {
  set level $::env(SCAN_LEVEL)
  set corner $::env(SCAN_CORNER)
  switch $corner {
    SS {set suffix SS_nldm_2 ; set bank_view slow}
    FF {set suffix FF_nldm_2 ; set bank_view fast}
    default {error "unknown corner $corner"}
  }
  set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach file [glob $library/asap7sc7p5t_*_${vt}_${suffix}*.lib*] {
      read_liberty $file
    }
  }
  read_liberty $library/fakeram_256x64.lib
  if {$level eq "slice"} {
    read_liberty $::env(SCAN_BANK_VIEWS)/l3d_bank_${bank_view}.lib
  } elseif {$level ne "bank"} {
    error "unknown level $level"
  }
  read_db $::env(SCAN_DATABASE)

  # A placed database has no tree yet, so it is timed with ideal clocks and estimated wires.
  set ::clock_tree_built [info exists ::env(SCAN_SPEF)]
  if {$::clock_tree_built} {
    read_spef $::env(SCAN_SPEF)
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
  }
  set constraints [file normalize [file dirname [info script]]/../flow/constraints]
  source $constraints/l3d_${level}.sdc
  source $constraints/l3d_${level}_scan.sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {$level eq "bank"} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
  }
} else {
  set level flat
  set corner $::env(FLAT_CORNER)
  source [file dirname [info script]]/flat_timing.tcl
}
if {[info exists ::env(SCAN_EXTRA_SDC)]} {
  source $::env(SCAN_EXTRA_SDC)
}
unset_case_analysis [get_ports scan_en]
set period [get_property [get_clocks clk] period]

# ENDPOINTS
# Every scan flop's SE and every clock gate's test enable hangs on scan_en, and each must be timed.
set enable_pins [get_pins -hierarchical -filter "lib_pin_name == SE" *]
if {![llength $enable_pins]} {
  error "no SE pin in the design"
}
set unconstrained {}
foreach pin $enable_pins {
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack > 1e6} {
    lappend unconstrained [get_full_name $pin]
  }
}

# WORST PATHS
# The settle time is how long before a clock edge at the clk port a change of scan_en at its own
# port must come to reach every SE pin: the period less the setup slack and the input delay, so the
# driving cell's own delay counts in the tree. The hold figure is how long after an edge it must
# stay, negative when it may change at the edge. The gates that pass the chain ends to scan_out
# are judged on their slack alone, since their budget is the output delay.
proc worst_path {delay to} {
  set channel [file tempfile name]
  close $channel
  if {$to eq "all"} {
    report_checks -from [get_ports scan_en] -path_delay $delay -format full -digits 3 > $name
  } else {
    report_checks -from [get_ports scan_en] -to $to -path_delay $delay -format full -digits 3 > $name
  }
  set channel [open $name]
  set text [read $channel]
  close $channel
  file delete $name
  if {![regexp {\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+input external delay\n\s*\S+\s+\S+\s+[v^]\s+scan_en \(in\)} $text -> increment port_arrival]
      || ![regexp {\n\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]
      || ![regexp {Endpoint: (\S+)} $text -> endpoint]} {
    error "no $delay path from scan_en, or a report that does not parse:\n$text"
  }
  return [list $slack $port_arrival $endpoint $text]
}
lassign [worst_path max $enable_pins] setup_slack setup_input setup_end setup_report
lassign [worst_path min $enable_pins] hold_slack hold_input hold_end hold_report
lassign [worst_path max all] any_setup_slack - any_setup_end any_setup_report
lassign [worst_path min all] any_hold_slack - any_hold_end -
set settle [expr {$period - $setup_slack - $setup_input}]
set hold_after [expr {$hold_input - $hold_slack}]
puts $setup_report
puts $hold_report
if {$any_setup_end ne $setup_end} {
  puts $any_setup_report
}
foreach pin [lrange $unconstrained 0 9] {
  puts "unconstrained $pin"
}

# VERDICT
set worst_setup [expr {min($setup_slack, $any_setup_slack)}]
set worst_hold [expr {min($hold_slack, $any_hold_slack)}]
set verdict [expr {$worst_setup >= 0 && $worst_hold >= 0 && ![llength $unconstrained] ? "PASS" : "FAIL"}]
puts [format "%s scan_en timing level=%s corner=%s period=%.0f se_pins=%d unconstrained=%d setup_slack=%.1f hold_slack=%.1f se_setup_slack=%.1f se_hold_slack=%.1f input_max=%.1f input_min=%.1f settle=%.1f hold_after=%.1f setup_end=%s hold_end=%s" \
  $verdict $level $corner $period [llength $enable_pins] [llength $unconstrained] $worst_setup $worst_hold \
  $setup_slack $hold_slack $setup_input $hold_input $settle $hold_after $setup_end $hold_end]
if {$verdict eq "FAIL"} {
  exit 1
}
