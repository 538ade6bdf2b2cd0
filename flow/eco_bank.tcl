# SRAM FIELD
# The nets to and from the SRAMs stay as routed unless a cell on them changes. Where the ECO's detailed
# route had redone such nets, it put their M5 wires beside the 0.12 um wires of the SRAM clock nets
# closer than the deck allows for that width, which the router did not count (34 spacing errors in
# sign-off, bank-eco-1). The cells on them stay free: kept cells stopped the repairs (RSZ-3006 and
# RSZ-3009).
set kept 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
      incr kept
    }
  }
}
eco_log "$kept SRAM nets kept as routed"

# SRAM CLOCK NETS ROUTED AGAIN
# The deck asks 0.072 um between a 0.12 um M5 wire and its neighbours (the spacing table by width).
# Rerouting nets beside the SRAM clock nets, which kept their wires, the router put M5 wires 0.024 um
# from them (11 spacing errors in sign-off at g_macro[3] rdata[38] and [60], g_macro[6] wdata[4],
# net2747 and net5785, bank-eco-4 and again in a rerun); its own check on that database did not report
# them. Obstructions beside the clock wires made it worse (28 router violations, bank-eco-9). The base
# route, which routed the clock nets with the rest, kept the spacing, so the nine SRAM clock nets lose
# their wires too and are routed again along their own guides (M4 and M5, sram_clock_route.tcl).
set ::eco_redo_extra {}
foreach net [$block getNets] {
  if {[string match sram_clock_* [$net getName]]} {
    lappend ::eco_redo_extra [$net getName]
  }
}
eco_log "[llength $::eco_redo_extra] SRAM clock nets to route again on their guides"

proc eco_level_after_route {} {
  # Each SRAM clock net must still run on M4 and M5 at its rule's width.
  set block [ord::get_db_block]
  foreach name $::eco_redo_extra {
    set net [$block findNet $name]
    set layers {}
    foreach guide [$net getGuides] {
      dict incr layers [[$guide getLayer] getName]
    }
    set narrow 0
    set wide 0
    set itr [odb::dbWirePathItr]
    $itr begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M5"} {
          if {[$shape getDX] > 100} { incr wide } else { incr narrow }
        }
      }
    }
    eco_log "$name: guides $layers, M5 shapes $wide wide and $narrow narrow"
    if {[dict exists $layers M2] && [dict get $layers M2] > 2 || [dict exists $layers M3] && [dict get $layers M3] > 2} {
      error "ECO: $name runs on M2 or M3"
    }
    if {$narrow > 0} {
      error "ECO: $name has M5 wires narrower than its rule"
    }
  }
}
