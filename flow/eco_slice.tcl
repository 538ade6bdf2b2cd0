# NORTH CHANNELS
# The north port wires went down the channels between the north banks on M3 and along the strip above
# them on M4 (req_data[1]: 146 um of M3, 5.2 kohm against about 2 kohm on M7, and 508 ps of slew at SS
# at its first load, release-1). M2 to M5 are blocked there, so that these wires stay on M6 and M7
# over the banks, and every net with a wire in the blocked areas is routed again.
set die [$block getDieArea]
set core [$block getCoreArea]
set north_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] == [$core yMax]} {
    lappend north_banks [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]]
  }
}
set north_banks [lsort -integer -index 0 $north_banks]
set row_bottom [lindex $north_banks 0 2]

set blocked [list [list [$die xMin] [$core yMax] [$die xMax] [$die yMax]]]
set channel_start [$die xMin]
foreach bank $north_banks {
  lassign $bank bank_left bank_right
  if {$bank_left > $channel_start} {
    lappend blocked [list $channel_start $row_bottom $bank_left [$die yMax]]
  }
  set channel_start $bank_right
}
if {$channel_start < [$die xMax]} {
  lappend blocked [list $channel_start $row_bottom [$die xMax] [$die yMax]]
}

set tech [ord::get_db_tech]
set first_layer [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $first_layer && $level <= 5} {
    foreach box $blocked {
      odb::dbObstruction_create $block $layer {*}$box
    }
  }
}

# The wires in the blocked areas go. Each such net is connected again at one pin, which marks it for
# the incremental global route.
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set crossing 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set crosses 0
  $paths begin $wire
  while {!$crosses && [$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] > 5} {
        continue
      }
      foreach box $blocked {
        lassign $box x1 y1 x2 y2
        if {[$shape xMax] > $x1 && [$shape xMin] < $x2 && [$shape yMax] > $y1 && [$shape yMin] < $y2} {
          set crosses 1
        }
      }
    }
  }
  if {$crosses} {
    odb::dbWire_destroy $wire
    foreach iterm [lrange [$net getITerms] 0 0] {
      $iterm disconnect
      $iterm connect $net
    }
    incr crossing
  }
}
eco_log "[llength $blocked] areas north of the spine blocked on M2 to M5, wires of $crossing nets dropped"
