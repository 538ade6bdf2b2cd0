source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
set block [ord::get_db_block]
set start [clock seconds]

proc eco_log {text} {
  puts [format "ECO %5d s: %s" [expr {[clock seconds] - $::start}] $text]
}

# PARASITICS
# The repairs read the routed level's own extraction at both corners. It is read ahead of the
# constraints, whose port budgets count from the register at the mean clock arrival: picked from
# arrivals without wires, that register sat 21.2 ps early at SS on the extracted top, and the stage
# read ring inputs at +1.0 ps that sign-off timed at -20.2 ps (release-4).
proc read_extraction {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_in.spef
  }
}
read_extraction

# CONSTRAINTS
# The level's flow constraints, with the port budgets measured against the built tree.
set ::clock_tree_built 1
source $::env(L3D_ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]

proc eco_report {label} {
  eco_log [format "%s: setup %.1f ps (TNS %.1f ns, %d endpoints), hold %.1f ps (%d endpoints), %d slew, %d capacitance violations" \
    $label [worst_slack -max] [expr {[total_negative_slack -max] / 1000.0}] [sta::endpoint_violation_count max] \
    [worst_slack -min] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_report "routed"
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# BEFORE
# Each instance's cell and place, and each net's pins, to find what the ECO changes.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set before_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_pins [$net getName] [net_pins $net]
  }
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
# A level's own global-route settings, such as capacity taken out of regions, are given ahead of the
# incremental route, which reads them only when it starts.
if {[env_var_exists_and_non_empty L3D_ECO_ROUTE_TCL]} {
  source $::env(L3D_ECO_ROUTE_TCL)
}
global_route -start_incremental -allow_congestion

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# PORT SITES
# A new port buffer goes to its pin where the pin is clear of the macros.
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc pin_site {master bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$::core xMin]), [$::core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$::core yMin]), [$::core yMax] - [$master getHeight])}]
  foreach macro $::macro_boxes {
    lassign $macro x1 y1 x2 y2
    if {$x + [$master getWidth] > $x1 && $x < $x2 && $y + [$master getHeight] > $y1 && $y < $y2} {
      return {}
    }
  }
  return [list $x $y]
}

# OUTPUT PORT BUFFERS
# An output port whose net has another load, or a driver that is neither a buffer nor a tie cell, gets
# a buffer of its own at the port, or at its driver where the port lies over a macro. The chains'
# scan_out ports come straight from a flop or a scan-enable gate. The port keeps its net, and the
# driver and the other loads move to a new one.
set port_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set added_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]
      || ([llength [$net getITerms]] == 1 && [is_buffer [$driver getInst]])} {
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_master "eco_port_buffer_$name"]
  set inner_net [odb::dbNet_create $block "eco_port_net_$name"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  [$buffer findITerm A] connect $inner_net
  [$buffer findITerm Y] connect $net
  set site [pin_site $port_master $bterm]
  if {$site eq ""} {
    set site [[$driver getInst] getLocation]
  }
  $buffer setLocation {*}$site
  $buffer setPlacementStatus PLACED
  incr added_ports
  puts "[$bterm getName]: [$buffer getName] after [[$driver getInst] getName]"
}
global_connect
eco_log "$added_ports output ports given a buffer"

# LEVEL CHANGES
if {[env_var_exists_and_non_empty L3D_ECO_LEVEL_TCL]} {
  source $::env(L3D_ECO_LEVEL_TCL)
}

# ESTIMATES OF CHANGED NETS
# Every net is estimated from its placement and the extraction is read again over that, so that the
# nets changed above, and those that the repairs change, are estimated from their placement and not as
# a wire load (EST-0027). The nets changed above then get their estimate back, clock nets among them
# (a level's hook may move a register to another leaf).
estimate_parasitics -placement
read_extraction
proc placed_as_before {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::before_cells $name]
                && [lrange [dict get $::before_cells $name] 1 2] eq [$inst getLocation]}]
}
set estimated 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set changed [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {![placed_as_before [$iterm getInst]]} {
      set changed 1
    }
  }
  if {$changed} {
    foreach sta_net [get_nets -quiet $name] {
      est::estimate_parasitic_net $sta_net
      incr estimated
    }
  }
}
sta::delays_invalid
eco_log "$estimated changed nets estimated from their placement"
eco_report "port buffers"

# REPAIRS
# The repairs read placement estimates for every net that they change, and the first ECO runs showed
# how far those can miss: repair_design with a 35% slew margin split nets that met their limits and
# put new repeaters 40 um from their loads, which routed at 529 ps of slew, and the setup that the
# estimates read at +30.9 ps came out at -182.7 ps (bank-eco-1). So port nets stay as routed, setup is
# repaired by sizing alone, and slew has a margin of 15%: with none, the nets that repair_design had
# split routed up to 10% over the limit (bank-eco-2). Hold repair has the delay cells, which the other
# two may not use as repeaters.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}
set delay_cells [get_lib_cells HB*]
set_dont_use $delay_cells
repair_design -slew_margin 15 -cap_margin 0 -verbose
eco_report "design repair"

# SLEW ON ROUTED NETS
# repair_design splits a net by its estimated wire, so two nets whose routes wander (net5780, 72 um
# from its repeater to four loads, routed over 190 um) kept slews of up to 0.347 ns at SS in the
# extraction that the second round of the bank's ECO reads (bank-eco-11). A net that still misses its
# slew limit here is repaired once more, alone, with wires cut at L3D_ECO_SLEW_WIRE_UM; the others are
# held meanwhile. A trial on bank-eco-10 with 30 um put 6 buffers in those 2 nets and left no miss,
# where the same limit for every net put 827 buffers in 678 nets.
proc slew_violating_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
      # A pin of a cell, or a port (the report names ports by their own names).
      set object [get_pins -quiet $pin_name]
      if {$object eq ""} {
        set object [get_ports -quiet $pin_name]
      }
      if {$object eq ""} {
        error "ECO: slew report names $pin_name, which is neither a pin nor a port"
      }
      dict set nets [get_full_name [get_nets -of_objects $object]] 1
    }
  }
  return [dict keys $nets]
}
# The step runs where L3D_ECO_SLEW_WIRE_UM is set (the bank). The top's slew misses lie on port nets, which
# stay as routed.
set slew_nets {}
if {[env_var_exists_and_non_empty L3D_ECO_SLEW_WIRE_UM]} {
  set slew_nets [slew_violating_nets]
}
if {[llength $slew_nets] > 0} {
  set held {}
  foreach net [$block getNets] {
    if {[$net getName] ni $slew_nets && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  eco_log "slew misses left on [llength $slew_nets] nets: $slew_nets"
  repair_design -slew_margin 15 -cap_margin 0 -max_wire_length $::env(L3D_ECO_SLEW_WIRE_UM) -verbose
  foreach net $held {
    $net setDoNotTouch 0
  }
  eco_report "slew nets repaired"
}
repair_timing -setup -setup_margin $::env(L3D_ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning -repair_tns 100 -verbose
eco_report "setup repair"
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(L3D_ECO_HOLD_MARGIN) -verbose
eco_report "hold repair"

# PORT NETS AS ROUTED
# A cell on a port net that the repairs resized gets its cell back, so that the port net keeps its
# wire. Routed again, the north input wires went round the north banks (100 fF and 2 ns of slew at
# req_data[290], slice-eco-3).
set restored 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
      replace_cell $name [lindex [dict get $before_cells $name] 0]
      incr restored
    }
  }
}
eco_log "$restored cells on port nets given their cells back"
eco_report "port cells restored"
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {cap slew fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1

# LEGALISATION
# Only new, resized and moved cells are placed again. The others are locked around the placer.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_cells $name]
      && [dict get $before_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES TO REDO
# A net loses its wire when its pins changed, when one of its cells is new, resized or moved, or when
# the base route left a marker on it.
set redo {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set redo [$net getName] cell
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net])} {
    dict set redo $name pins
  }
}
set markers 0
if {[file exists $::env(L3D_ECO_MARKERS)]} {
  set file [open $::env(L3D_ECO_MARKERS)]
  foreach line [split [read $file] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set redo [$net getName] marker
        incr markers
      }
    }
  }
  close $file
} else {
  error "ECO: no route markers at $::env(L3D_ECO_MARKERS)"
}
# A level's hook may name nets of its own to route again (::eco_redo_extra).
if {[info exists ::eco_redo_extra]} {
  foreach name $::eco_redo_extra {
    dict set redo $name level
  }
}
set dropped 0
foreach name [dict keys $redo] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
eco_log "[dict size $redo] nets to route again ($markers under markers), $dropped wires dropped"

# ROUTES
global_route -end_incremental -allow_congestion -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter $::env(L3D_ECO_ROUTE_PASSES) \
  -drc_report_iter_step 1 -verbose 1
if {![design_is_routed]} {
  error "ECO: nets left unrouted"
}
if {[info procs eco_level_after_route] ne ""} {
  eco_level_after_route
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
eco_log "written"
