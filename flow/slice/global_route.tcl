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
