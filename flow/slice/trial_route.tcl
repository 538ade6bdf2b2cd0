read_db $::env(ODB)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETS ACROSS THE SPINE
# Signal nets whose pins lie on both sides of a cut through the spine, at the
# channels and at the middle of each column, before any routing.
source [file join [file dirname [info script]] geometry.tcl]
set cuts {}
for { set column 0 } { $column < 4 } { incr column } {
  set x [lindex [dict get $bank_origins $column] 0]
  lappend cuts [expr { $x + $bank_width / 2 }]
  if { $column > 0 } {
    lappend cuts [expr { $x - ($column_pitch - $bank_width) / 2 }]
  }
}
set cuts [lsort -integer $cuts]
set crossings [lrepeat [llength $cuts] 0]
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set low {}
  set high {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set low [expr { $low eq "" ? $x : min($low, $x) }]
    set high [expr { $high eq "" ? $x : max($high, $x) }]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set low [expr { $low eq "" ? $x : min($low, $x) }]
    set high [expr { $high eq "" ? $x : max($high, $x) }]
  }
  if { $low eq "" } {
    continue
  }
  set index 0
  foreach cut $cuts {
    if { $low < $cut && $high > $cut } {
      lset crossings $index [expr { [lindex $crossings $index] + 1 }]
    }
    incr index
  }
}
puts "Nets across the spine:"
foreach cut $cuts count $crossings {
  puts [format "  x = %6.1f um  %5d" [expr { $cut / double($dbu) }] $count]
}

# ROUTE
# The flow's layers and adjustment, but no clock tree: clk is routed as one
# net, which is enough to judge the spine's congestion.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 20 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORT)

# OVERFLOW BY PLACE
# Each marker of the final report is counted against the part of the die that
# holds it (the spine by column, and the first 15 um inside the west and east
# edges apart from the rest of the bank rows), and against the nets named in it
# with their bit indices dropped.
set end_width [expr { 15 * $dbu }]
set places [dict create]
set sources [dict create]
set markers 0
set violations 0
set report [open $::env(REPORT)]
while { [gets $report line] >= 0 } {
  if { [string match "violation type:*" $line] } {
    incr violations
    continue
  }
  if { [regexp {srcs: (.*)} $line -> names] } {
    foreach name [lsort -unique [regsub -all {\\?\[\d+\\?\]} $names {}]] {
      dict incr sources [regsub {^net:} $name {}]
    }
    continue
  }
  if { ![regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x1 y1 x2 y2] } {
    continue
  }
  incr markers
  set x [expr { ($x1 + $x2) / 2 * $dbu }]
  set y [expr { ($y1 + $y2) / 2 * $dbu }]
  if { $y >= $spine_bottom && $y <= $spine_top } {
    set column [expr { min(3, max(0, int(($x - $margin_x) / $column_pitch))) }]
    set place "spine, column $column"
  } elseif { $x < $end_width || $x > $die_width - $end_width } {
    set place "bank row, west or east end"
  } else {
    set place "bank row"
  }
  dict incr places $place
}
close $report
if { $markers != $violations } {
  error "$violations congestion markers in $::env(REPORT), but $markers of them with a readable box"
}

puts "Congestion markers: $markers"
dict for {place count} $places {
  puts [format "  %-28s %5d" $place $count]
}
puts "Nets named in the markers:"
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $sources] {
  puts [format "  %-28s %5d" $name $count]
}

# PICTURE
# Under the GUI (openroad -gui) the congestion map of this route is saved too.
if { [gui::enabled] } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  set height [expr { [[$block getDieArea] dy] / double($dbu) }]
  save_image -resolution [expr { $height / 800 }] $::env(IMAGE)
}
