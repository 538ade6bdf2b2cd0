set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Over the SRAM field M5 is the only free layer and carries long straight wires without pin access,
# so it keeps more of its tracks. With the stock 0.25 the field's M5 filled and global route spilled
# onto the blocked layers below.
set_global_routing_layer_adjustment M5 0.10

# CLOCK WIRES
# Global route gave up the tree's double-spaced rule one net per round of 30 iterations, each round
# starting again from 500 overflow. The rule is dropped from every clock net before routing. The
# SRAM clock nets get their wide rule back in sram_clock_route.tcl, which routes them alone.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# CONGESTION
# Global route ends with overflow left in the channel mouths (bank-route-2), and each later
# incremental pass of the flow would stop on it, since only the first call has -allow_congestion.
# Every call is given the flag.
if {[info commands global_route_with_overflow] eq ""} {
  rename global_route global_route_with_overflow
  proc global_route {args} {
    global_route_with_overflow -allow_congestion {*}$args
  }
}
