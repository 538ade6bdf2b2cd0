# CLOCK WIRES
# With the tree's double-spaced rule, global route gave it up one clock net per round and started the
# round again (clknet_0_clk_regs after 19 iterations, slice-route-1), as it did in the bank. The rule
# is dropped from every clock net before routing, except the bank trunk's own spacing rule
# (cts_repair.tcl), which holds seven nets.
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "bank_clock_trunk"} {
    $net setNonDefaultRule NULL
  }
}

# NORTH CHANNELS
# The channels between the north banks hold no cells and no bank pins (the banks' pins all face the
# spine), yet 265 of the 1,075 north port nets went down them on M3 rather than straight over the
# banks on M7, since a channel offers more vertical layers to the global router's congestion cost:
# all with pins within 25 um of a channel. req_data[1] then had 146 um of M3 at 5.2 kOhm and 36 fF,
# HB1 repeaters behind it, and setup -62.0 ps and 104 slew misses at SS on the north inputs (release-1,
# slice-signoff-6). M3 has about three times M7's resistance a micron. Above the spine, M2 to M6 get no
# global-route capacity in the channels, so that the north wires keep to M7. This is a capacity
# setting alone: the detailed router sees no blockage, and the supply stacks stay as drawn.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set north_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "l3d_bank" && [[$inst getBBox] yMin] > ([$die yMin] + [$die yMax]) / 2} {
    set box [$inst getBBox]
    lappend north_banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $north_banks] != 4} {
  error "expected 4 north banks, found [llength $north_banks]"
}
set north_banks [lsort -integer -index 0 $north_banks]
set edges [list [$die xMin]]
foreach bank $north_banks {
  lappend edges [lindex $bank 0] [lindex $bank 2]
}
lappend edges [$die xMax]
set bank_bottom [lindex $north_banks 0 1]
set bank_top [lindex $north_banks 0 3]
# The region reaches 1 um over each bank's side: a global-route cell that straddles a bank's side
# kept its lower layers, and six north nets ran 145 um on M3 or M5 along the sides (first try of this
# run). No wire of the top uses M2 to M6 over the north banks.
set reach [expr {1 * $dbu}]
foreach {left right} $edges {
  if {$right > $left} {
    set left [expr {max($left - $reach, [$die xMin])}]
    set right [expr {min($right + $reach, [$die xMax])}]
    set region [lmap value [list $left $bank_bottom $right $bank_top] { expr {double($value) / $dbu} }]
    foreach layer {M2 M3 M4 M5 M6} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    puts "north channel [format {%.3f %.3f %.3f %.3f} {*}$region]: M2 to M6 closed to global route"
  }
}

# INCREMENTAL ROUTES
# The flow closes the stage with an incremental route around its power recovery. With overflow left
# by the main route, that route stopped the stage (GRT-0116 at 38 overflow, slice-route-2), and with
# the allowance it dropped the routes, so that the parasitics after it could not be estimated
# (EST-0005). The flow's repair after global route and power recovery are both off here, so nothing
# changes between the two calls, and they are skipped. The top's own repair after global route
# (route_repair.tcl) calls the stock command, kept as l3d_stock_global_route, for its incremental
# routes.
if {!$::env(SKIP_INCREMENTAL_REPAIR) || $::env(RECOVER_POWER) != 0} {
  error "incremental global routes are skipped only with no repair or power recovery after global route"
}
if {[info commands l3d_stock_global_route] eq ""} {
  rename global_route l3d_stock_global_route
  proc global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      puts "global route: $args skipped"
      return
    }
    uplevel 1 [list l3d_stock_global_route {*}$args]
  }
}
