# BALANCE ON GLOBAL ROUTE
# The tree stage balanced the register tree against the bank pins on placement estimates, which missed
# the routed top by up to 300 ps of skew between u_steer and u_bank4 (flat-timing-3). Here the same
# balance is measured on the global routes and trimmed by resizing the delay chain at the register
# tree's root, or the bank trunk's root where the chain is empty. Resizing keeps every connection.
set ::clock_tree_built 1
source $::env(L3D_CONSTRAINTS)/l3d_slice_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set insertion {slow 0.0 fast 0.0}
if {$::env(L3D_BANK_INSERTION) ne "none"} {
  foreach corner {slow fast} {
    set file [open [string map [list _slow. _$corner.] $::env(L3D_BANK_INSERTION)]]
    dict set insertion $corner [string trim [read $file]]
    close $file
  }
}

# The error is the mean register arrival less the latest bank pin plus the bank's insertion, at SS
# and at FF. The trunk is mostly wire and the chain mostly cells, so the two corners drift apart, and
# the trim sets their mean to zero (Design review, R19).
proc pin_arrival {name corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[lindex [get_pins $name] 0] vertices] 0] rise]
  if {![dict exists $times clk $corner]} {
    error "no clock arrival at $name for corner $corner: $times"
  }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

proc corner_errors {insertion} {
  estimate_parasitics -global_routing
  set errors {}
  foreach corner {slow fast} {
    set latest 0.0
    foreach bank {0 1 2 3 4 5 6 7} {
      set latest [expr {max($latest, [pin_arrival u_bank$bank/clk $corner])}]
    }
    lappend errors [expr {[mean_clock_arrival clk $corner] - ($latest + [dict get $insertion $corner])}]
  }
  return $errors
}

proc balance_error {insertion} {
  lassign [corner_errors $insertion] slow fast
  puts [format "  error %+.1f ps at SS, %+.1f ps at FF" $slow $fast]
  return [expr {($slow + $fast) / 2}]
}

# TRIM
# Each round tries one step of size on the chain's first stage and, the other way, on the bank trunk's
# root, and keeps whichever brings the error closer to zero. A bigger chain buffer was not always faster:
# on the first top built with this trim it loaded its driver more and the error grew.
set sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set cells [concat [lrange [lsort -dictionary [get_cells -quiet clock_delay_buffer_*]] 0 0] [get_cells bank_clock_root]]

proc size_index {cell sizes} {
  return [lsearch -exact $sizes [get_property [get_lib_cells -of_objects $cell] name]]
}

set error [balance_error $insertion]
puts [format "Clock balance on global route: registers %+.1f ps from the bank registers, mean of SS and FF" $error]
for {set round 0} {$round < 8 && abs($error) > 6.0} {incr round} {
  set best ""
  foreach cell $cells {
    set index [size_index $cell $sizes]
    foreach step {-1 1} {
      set next [expr {$index + $step}]
      if {$index < 0 || $next < 0 || $next >= [llength $sizes]} {
        continue
      }
      replace_cell $cell [lindex $sizes $next]
      set trial [balance_error $insertion]
      replace_cell $cell [lindex $sizes $index]
      if {abs($trial) < abs($error) && ($best eq "" || abs($trial) < abs([lindex $best 2]))} {
        set best [list $cell $next $trial]
      }
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best cell next error
  replace_cell $cell [lindex $sizes $next]
  puts [format "  %s to %s: %+.1f ps" [get_full_name $cell] [lindex $sizes $next] $error]
}
set error [balance_error $insertion]
puts [format "Clock balance after trim: %+.1f ps" $error]
foreach bank {0 1 2 3 4 5 6 7} {
  set pin [get_pins u_bank$bank/clk]
  puts [format "  u_bank%d/clk: %.1f ps, slew %.1f ps" $bank [get_property $pin arrival_max_rise] \
    [get_property $pin slew_max]]
}
