source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] leaf_split.tcl]

# LEAVES
split_wide_leaves 80

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
source $::env(L3D_CONSTRAINTS)/l3d_slice_flow.sdc
estimate_parasitics -placement
set register_arrival [mean_clock_arrival clk slow]

# BANK INSERTION DELAY
# A bank's registers are clocked its insertion delay after its clock pin, so the pin is brought in that
# much ahead of the top's registers. The bank's views come with the mean arrival at its registers,
# measured on its routed database at SS. Views of a placed bank have no tree, and its pin is then
# balanced with the top's registers.
set insertion 0.0
if {$::env(L3D_BANK_INSERTION) ne "none"} {
  set file [open $::env(L3D_BANK_INSERTION)]
  set insertion [string trim [read $file]]
  close $file
  if {![string is double -strict $insertion] || $insertion <= 0} {
    error "no insertion delay in $::env(L3D_BANK_INSERTION)"
  }
}

# CLOCK INPUT
# clk comes down from the north edge over the banks, where no cell sits. Its first buffer stands in the
# spine below the pin, and the bank trunk and the register tree both start from its output.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set middle_y [expr {($spine_bottom + $spine_top) / 2 / $row_height * $row_height}]
set clock_port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

proc place_clock_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set spine_net [clock_net clock_spine]
foreach iterm [$clock_port_net getITerms] {
  $iterm disconnect
  $iterm connect $spine_net
}
place_clock_buffer clock_input_buffer $trunk_master $port_x [expr {$spine_top - 2 * $row_height}] \
  $clock_port_net $spine_net

# BANK TRUNK
# The bank clock pins sit at the east end of each bank, column k's two banks at one x, facing the spine
# from above and below. A tree of matched stages reaches them: one buffer midway between the outer
# columns, one midway between each pair, and one at each column on the spine's centre line, which
# drives the pins of its two banks 43 um above and below. Every bank pin then sees the same cells and
# the same lengths of wire, whatever the corner and however the wires are estimated.
set column_x {}
foreach column {0 1 2 3} {
  lassign [[[$block findInst u_bank$column] findITerm clk] getAvgXY] found x y
  lappend column_x $x
}
set root_x [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2}]
set west_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set east_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]

set trunk_net [clock_net bank_clock_trunk]
set west_net [clock_net bank_clock_west]
set east_net [clock_net bank_clock_east]
set trunk_buffers {}
lappend trunk_buffers [place_clock_buffer bank_clock_root $trunk_master $root_x $middle_y $spine_net $trunk_net]
lappend trunk_buffers [place_clock_buffer bank_clock_west_buffer $trunk_master $west_x $middle_y $trunk_net $west_net]
lappend trunk_buffers [place_clock_buffer bank_clock_east_buffer $trunk_master $east_x $middle_y $trunk_net $east_net]
foreach column {0 1 2 3} {
  set net [clock_net bank_clock_$column]
  set feed [expr {$column < 2 ? $west_net : $east_net}]
  lappend trunk_buffers [place_clock_buffer bank_clock_buffer_$column $trunk_master [lindex $column_x $column] \
    $middle_y $feed $net]
  foreach bank [list $column [expr {$column + 4}]] {
    [[$block findInst u_bank$bank] findITerm clk] connect $net
  }
}
# The trunk's wires are spaced a free track from any other wire. Both halves routed alike on M4
# (118.4 and 117.3 um) in slice-route-4, yet extraction gave the west half 27.9 fF and the east half
# 15.7 fF: the difference is coupling to the signal wires beside them, and it spread the bank pins
# over 53.2 ps at SS. global_route.tcl keeps this rule where it drops the builder's.
create_ndr -name bank_clock_trunk -spacing {M4 0.072 M5 0.072 M6 0.096 M7 0.12}
set trunk_rule [$block findNonDefaultRule bank_clock_trunk]
foreach net [concat [list $trunk_net $west_net $east_net] [lmap column {0 1 2 3} {$block findNet bank_clock_$column}]] {
  $net setNonDefaultRule $trunk_rule
}

set bank_buffer_names {}
foreach buffer $trunk_buffers {
  lappend bank_buffer_names [$buffer getName]
}
detailed_placement
foreach buffer $trunk_buffers {
  $buffer setPlacementStatus FIRM
}

proc bank_arrivals {} {
  estimate_parasitics -placement
  set arrivals {}
  foreach bank {0 1 2 3 4 5 6 7} {
    lappend arrivals [get_property [get_pins u_bank$bank/clk] arrival_max_rise]
  }
  return $arrivals
}
set arrivals [bank_arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set register_arrival [mean_clock_arrival clk slow]

# REGISTER TREE DELAY
# A bank's registers are clocked its insertion delay after its pin, so the top's register tree starts
# behind a chain of buffers at its root until its mean arrival is the latest bank pin's arrival plus
# that delay.
set needed [expr {$latest + $insertion}]
puts [format "Bank clock pins: %s ps, insertion %.0f ps, registers at %.0f ps, needed %.0f ps" \
  [join [lmap a $arrivals {format %.0f $a}] " "] $insertion $register_arrival $needed]
set chain_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set tree_loads {}
foreach iterm [$spine_net getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact $bank_buffer_names [[$iterm getInst] getName]] < 0} {
    lappend tree_loads $iterm
  }
}
lassign [[lindex $tree_loads 0] getAvgXY] found tree_x tree_y
set chain_net $spine_net
set chain 0
while {$register_arrival < $needed - 8.0 && $chain < 24} {
  set stage_net [clock_net clock_delay_$chain]
  set stage [place_clock_buffer clock_delay_buffer_$chain $chain_master $tree_x $tree_y $chain_net $stage_net]
  foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $stage_net
  }
  set chain_net $stage_net
  incr chain
  estimate_parasitics -placement
  set register_arrival [mean_clock_arrival clk slow]
}
set arrivals [bank_arrivals]
puts [format "Register tree: %d delay buffers, mean register arrival %.0f ps; bank pins %s ps" \
  $chain $register_arrival [join [lmap a $arrivals {format %.0f $a}] " "]]

# CONSTRAINTS AGAIN
# The reference register of the port budgets moved with the tree's delay.
source $::env(L3D_CONSTRAINTS)/l3d_slice_flow.sdc
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_skew

# REPAIR
# The flow bars every SDF cell so that synthesis maps no scan flop, which also kept the resizer from
# upsizing them. The stronger scan flops are freed for repair.
unset_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]

# Slew and capacitance first, with a margin: the routed top had 826 slew misses at SS, most at port
# buffers and the broadcast (slice-route-3).
# The HB delay cells are barred from both: repair_design took HB1 cells as long-wire repeaters (167 in
# release-1's top), and three of them in a row behind req_data[1] cost 180 ps at SS (slice-signoff-6).
set delay_cells [get_lib_cells HB*]
set_dont_use $delay_cells
repair_design -slew_margin 30 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
unset_dont_use $delay_cells

# Hold repair turned output port buffers into HB delay cells of up to 300 ps, driving 49 fF at 960 ps
# of slew (slice-route-3). They are kept as sized, so that hold is mended by buffers of its own. An
# input port buffer can't be held so: hold repair inserts its delay between the port and that buffer,
# and stops (RSZ-3009) where it may not.
set port_buffers [get_cells -quiet output*]
set_dont_touch $port_buffers
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_dont_touch $port_buffers
detailed_placement
check_placement -verbose
