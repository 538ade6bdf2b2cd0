set block [ord::get_db_block]

# TIMING ON GLOBAL ROUTE
# The tree stage's estimates missed the routed bank by up to 150 ps of setup on rd_q and 37 ps of
# hold at the SRAM write pins at FF (bank-route-2). repair_design on these parasitics stalled
# (bank-route-1), so only timing is repaired here. It runs first, in the state the flow leaves: after
# the SRAM clock nets' own incremental routes, repair_timing stopped with EST-0104.
# With margins of 20 ps for setup and 15 ps for hold, extraction then read cmd_valid into the data_q
# enables 95 ps worse than global route did (-94.3 ps at SS) and the SRAM write pins 7.7 ps short of
# hold at FF (bank-route-3), so both margins are wider.
unset_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 60 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 25 -verbose
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -verbose

# SRAM CLOCK NETS
# The global router keeps a clock net on the clock layers only if it drives no register clock pin.
# An SRAM clock pin counts as one, so the SRAM clock nets were routed as signals on M2 and M3, with
# 476 ps of slew at the pin (bank-route-1). They are routed again by themselves with the signal
# layers narrowed to M4 and M5. The router redoes a net only when its pins change, so each SRAM
# pin leaves its net for one incremental pass and rejoins it for the next.
set sram_rule [$block findNonDefaultRule sram_clock]
set sram_pins {}
foreach net [$block getNets] {
  if {[string match sram_clock_* [$net getName]]} {
    $net setNonDefaultRule $sram_rule
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_pins [list $iterm $net]
      }
    }
  }
}

set_routing_layers -signal $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
foreach pair $sram_pins {
  [lindex $pair 0] disconnect
}
global_route -end_incremental
global_route -start_incremental
foreach pair $sram_pins {
  [lindex $pair 0] connect [lindex $pair 1]
}
global_route -end_incremental -verbose
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CHECK
# A guide below M4 away from the buffer's own via stack means the reroute failed.
foreach pair $sram_pins {
  set net [lindex $pair 1]
  set layers {}
  foreach guide [$net getGuides] {
    dict incr layers [[$guide getLayer] getName]
  }
  puts "[$net getName] guides: $layers"
  if {[dict exists $layers M2] && [dict get $layers M2] > 2 || [dict exists $layers M3] && [dict get $layers M3] > 2} {
    error "[$net getName] still runs on M2 or M3"
  }
}

write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
foreach pair $sram_pins {
  set pin [get_pins -of_objects [get_nets [[lindex $pair 1] getName]] -filter "direction==input"]
  puts [format "%s: arrival %.0f ps, slew %.0f ps at SS (global route, at the layer's own width)" \
    [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}
