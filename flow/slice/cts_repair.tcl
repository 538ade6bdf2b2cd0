source [file join [file dirname [info script]] geometry.tcl]

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
source $::env(L3D_CONSTRAINTS)/l3d_slice_flow.sdc
estimate_parasitics -placement
set register_arrival [mean_clock_arrival clk slow]

# BANK INSERTION DELAY
# A bank's registers are clocked its insertion delay after its clock pin, so the pin is brought in
# that much ahead of the top's registers. Only views of a bank with its own tree carry a usable
# max_clock_tree_path. A placed bank's views give the delay of its unbuffered clock net there
# (1.7 ns at SS), and its pin is then balanced with the top's registers.
set insertion 0.0
if {$::env(L3D_BANK_INSERTION) eq "view"} {
  set view [open $::env(L3D_BANK_SLOW_LIB)]
  set text [read $view]
  close $view
  if {![regexp {pin\("clk"\).*?max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} \
          $text -> insertion]} {
    error "no max_clock_tree_path on the clock pin of $::env(L3D_BANK_SLOW_LIB)"
  }
}
# TAPS
# Nets of the ungated clock tree, reached from clk through buffers alone, with the arrival at each
# driver. The tree builder's dummy loads drive nothing and are passed over.
proc clock_taps {block} {
  set taps {}
  set frontier [list [[$block findBTerm clk] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
          continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend taps [list $output [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
          lappend next $output
        }
      }
    }
    set frontier $next
  }
  return $taps
}

proc bank_arrival {bank_name} {
  estimate_parasitics -placement
  return [get_property [get_pins $bank_name/clk] arrival_max_rise]
}

# BANK CLOCK BUFFERS
# Each bank clock pin gets a buffer in the spine row next to it. Each is measured alone on the root
# of the register tree, the earliest net that a buffer drives, to find how early its pin can be.
set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_net [lindex [lsort -real -index 1 [clock_taps $block]] 0 0]
set bank_buffers {}
set bank_buffer_names {}
set earliest 0.0
set index 0
foreach bank_name $::detached_banks {
  set clock_pin [[$block findInst $bank_name] findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  if {$pin_y > ($spine_bottom + $spine_top) / 2} {
    set buffer_y [expr {$spine_top - 2 * $row_height}]
  } else {
    set buffer_y [expr {$spine_bottom + $row_height}]
  }

  set buffer [odb::dbInst_create $block $buffer_master "bank_clock_buffer_$index"]
  set net [odb::dbNet_create $block "bank_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] / 2}] $buffer_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $root_net
  set earliest [expr {max($earliest, [bank_arrival $bank_name])}]
  [$buffer findITerm A] disconnect
  lappend bank_buffers $buffer
  lappend bank_buffer_names [$buffer getName]
  incr index
}

# REGISTER TREE DELAY
# A bank's registers are clocked its insertion delay after its pin. Where even the clock port's own
# net brings a bank pin in too late for that (slice-route-2: 258 ps at the earliest against a target
# of 113 ps), the whole register tree starts later, behind a chain of buffers at its root, until its
# mean arrival is the latest bank's earliest pin arrival plus the insertion delay.
set needed [expr {$earliest + $insertion + 15.0}]
puts [format "Bank clock pins: earliest %.0f ps, insertion %.0f ps, registers at %.0f ps, needed %.0f ps" \
  $earliest $insertion $register_arrival $needed]
set chain_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set chain 0
if {$needed > $register_arrival} {
  set tree_loads {}
  foreach iterm [$root_net getITerms] {
    if {[lsearch -exact $bank_buffer_names [[$iterm getInst] getName]] < 0 && [$iterm isInputSignal]} {
      lappend tree_loads $iterm
    }
  }
  lassign [[lindex $tree_loads 0] getAvgXY] found root_x root_y
  set chain_net $root_net
  while {$register_arrival < $needed - 8.0 && $chain < 24} {
    set stage [odb::dbInst_create $block $chain_master "clock_delay_buffer_$chain"]
    set stage_net [odb::dbNet_create $block "clock_delay_$chain"]
    $stage_net setSigType CLOCK
    [$stage findITerm A] connect $chain_net
    [$stage findITerm Y] connect $stage_net
    $stage setLocation $root_x $root_y
    $stage setPlacementStatus PLACED
    foreach iterm $tree_loads {
      $iterm disconnect
      $iterm connect $stage_net
    }
    set chain_net $stage_net
    incr chain
    estimate_parasitics -placement
    set register_arrival [mean_clock_arrival clk slow]
  }
}
set target [expr {$register_arrival - $insertion}]
puts [format "Register tree: %d delay buffers, mean register arrival %.0f ps, bank pin target %.0f ps" \
  $chain $register_arrival $target]

# ATTACH
# The delay from tap to bank pin is known for the root net. The taps whose arrival plus that delay
# comes closest to the target, among those near the buffer and over the whole tree, are tried in
# turn, and the pin stays on the one measured closest. A prediction alone missed by up to 258 ps,
# since a far tap adds its own wire.
set taps [clock_taps $block]
set reach [expr {80 * [$tech getDbUnitsPerMicron]}]
set tries 5
foreach bank_name $::detached_banks buffer $bank_buffers {
  [$buffer findITerm A] connect $root_net
  set added [expr {[bank_arrival $bank_name] - [lindex [lsort -real -index 1 $taps] 0 1]}]
  lassign [$buffer getLocation] buffer_x buffer_y

  set near {}
  set all {}
  foreach tap $taps {
    set predicted [expr {abs([lindex $tap 1] + $added - $target)}]
    lappend all [list {*}$tap $predicted]
    set driver [[lindex $tap 0] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found tap_x tap_y
    if {abs($tap_x - $buffer_x) + abs($tap_y - $buffer_y) <= $reach} {
      lappend near [list {*}$tap $predicted]
    }
  }
  set candidates [concat [lrange [lsort -real -index 2 $near] 0 [expr {$tries - 1}]] \
                         [lrange [lsort -real -index 2 $all] 0 [expr {$tries - 1}]]]

  set best ""
  foreach candidate $candidates {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $candidate 0]
    set arrival [bank_arrival $bank_name]
    if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
      set best [list [lindex $candidate 0] $arrival]
    }
  }
  lassign $best tap_net arrival
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $tap_net
  puts [format "%s/clk on %s: %.0f ps, target %.0f ps, mean register arrival %.0f ps" \
    $bank_name [$tap_net getName] $arrival $target $register_arrival]
}

# CONSTRAINTS AGAIN
# The reference register of the port budgets moved with the tree's delay.
source $::env(L3D_CONSTRAINTS)/l3d_slice_flow.sdc
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_skew

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
