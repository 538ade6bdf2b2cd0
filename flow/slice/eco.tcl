# ECO ON THE ROUTED TOP
# Repairs what the routed top misses on its own extracted parasitics: the port paths whose buffers
# hold repair turned into delay cells (ring inputs -229 ps at SS behind an HB4 cell that the fast
# corner does not need, port buffers such as output972, an HB3 cell that drives a 49 fF port wire at
# 0.96 ns of slew, slice-route-3), slew and capacitance, setup and then hold. Only the cells that
# change are legalised; the top is then routed again from global route on. The stage stops before
# detailed routing when global route reads worse setup than the routed top did: its first complete run
# stopped so (runs/slice-eco-1.rst), and it is not part of the top's product.
# In:  RESULTS_DIR/6_0_eco_in.odb, .sdc and .spef (the base variant's 6_final files).
# Out: RESULTS_DIR/6_1_fill.odb and 6_1_fill.sdc, which the flow's final report and GDS steps read.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
set block [ord::get_db_block]
set start [clock seconds]

proc eco_log {text} {
  puts [format "ECO %5d s: %s" [expr {[clock seconds] - $::start}] $text]
}

# CONSTRAINTS
# The flow's constraints again, with the port budgets measured against the built tree.
set ::clock_tree_built 1
source $::env(L3D_CONSTRAINTS)/l3d_slice_flow.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# PARASITICS
# The repairs work on the routed top's own extraction, for both corners, so that they see the port
# wires as routed; a net that a repair changes is then estimated as a wire load model (EST-0027).
# On placement estimates instead, hold repair put back delay cells in front of the ring inputs, where
# the routed wires then cost 241.5 ps of setup at global route (eighth ECO run). Estimates from a
# global route, new or incremental, stopped repair_design (EST-0104) or made hold repair mend about
# twelve endpoints a minute (second to sixth runs).
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_in.spef
}
proc eco_report {label} {
  eco_log [format "%s: setup %.1f ps (TNS %.1f ns, %d endpoints), hold %.1f ps (%d endpoints), %d slew, %d capacitance violations" \
    $label [worst_slack -max] [expr {[total_negative_slack -max] / 1000.0}] [sta::endpoint_violation_count max] \
    [worst_slack -min] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_report "routed"
set routed_setup [worst_slack -max]

# BEFORE
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers

# PORT BUFFERS
# Each port's chain of buffers, from an input port to the first cell that is not a buffer or from
# an output port back to the first such cell. Delay cells in it become plain buffers; the repairs
# below size them and put back any delay that hold needs, where it costs no setup.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}
set swapped 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set chain {}
  if {[$bterm getIoType] eq "INPUT"} {
    while {[llength [$net getITerms]] == 1} {
      set inst [[lindex [$net getITerms] 0] getInst]
      if {![is_buffer $inst]} break
      lappend chain $inst
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} break
    }
  } else {
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getITerms]] != 1} break
      set inst [$driver getInst]
      if {![is_buffer $inst]} break
      lappend chain $inst
      set net [[$inst findITerm A] getNet]
      if {$net eq "NULL"} break
    }
  }
  foreach inst $chain {
    if {[string match HB* [[$inst getMaster] getName]]} {
      replace_cell [$inst getName] BUFx2_ASAP7_75t_R
      incr swapped
    }
  }
}
eco_log "$swapped delay cells in port buffer chains made plain buffers"

eco_report "port chains"
report_checks -path_delay max -group_path_count 5 -format end -digits 1

# REPAIRS
repair_design_helper
eco_report "design repair"
repair_timing_helper -setup
eco_report "setup repair"
repair_timing_helper -hold
eco_report "hold repair"
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay max -fields {cap slew fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1

# LEGALISATION
# Only new and resized cells move: the others are locked around the placer.
set changed {}
set is_changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    dict set is_changed $name 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_log "[llength $changed] cells new or resized"

# ROUTES
# Every signal wire is dropped: on the routed database global route took every net as routed
# (fourth run), and the detailed router routes the whole top again in any case.
set dropped 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
eco_log "wires of $dropped nets dropped"
# Global route with the flow's settings (20 rounds; 43 overflow left in the spine in slice-route-3,
# 52 on the sixth run's unrepaired top). The figures on its estimates are reported, not repaired.
source $::env(FASTROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt
estimate_parasitics -global_routing
eco_report "global route"
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
if {[worst_slack -max] < $routed_setup} {
  error [format "ECO: setup at global route (%.1f ps) is worse than on the routed top (%.1f ps); not routed" \
    [worst_slack -max] $routed_setup]
}
# Four passes, as the main route; the router writes its markers after each.
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 3 -drc_report_iter_step 1 -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
eco_log "written"
