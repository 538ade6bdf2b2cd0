read_db $::env(BANK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set dbu [$tech getDbUnitsPerMicron]

# SUPPLY PINS
# Each M5 strap is one pin shape over the bank's whole height, and the top's drop analysis draws a
# pin's current at the middle of its shape: the drop along the M5 strap to that point read 2.87% on
# VSS and 4.02% on VDD at the top, against 0.99% and 1.06% with the straps cut into 6 um pieces
# (runs slice-route-4 and slice-ir-2). Each strap is written as shapes of 6 um, one after another,
# so that each piece meets one of the top's M8 straps of its rail, which are 6 um apart
# (Specification, Power grid and IR drop).
set m5 [$tech findLayer M5]
set segment [expr {6 * $dbu}]
set split 0
foreach name {VDD VSS} {
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m5} {
        continue
      }
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {$y1 - $y0 <= 2 * $segment} {
        continue
      }
      odb::dbBox_destroy $box
      for {set y $y0} {$y < $y1} {set y [expr {$y + $segment}]} {
        odb::dbBox_create $bpin $m5 $x0 $y $x1 [expr {min($y + $segment, $y1)}]
      }
      incr split
    }
  }
}
if {$split == 0} {
  error "no M5 supply strap found to write as pieces"
}
puts "Wrote $split M5 supply straps as 6 um pieces"

# The routed bank fills M1 to M5 over its whole area, so the top sees every one of them blocked.
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $::env(BANK_LEF)
