source [file join [file dirname [info script]] geometry.tcl]

# Places pins in the given order along an edge, one every $tracks tracks of the
# layer, the first on the track at or after $start (database units along the edge).
proc place_pin_row { pins layer edge start tracks } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set die [$block getDieArea]
  if { $edge eq "north" || $edge eq "south" } {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set position [expr { $origin + int(ceil(double($start - $origin) / $step)) * $step }]
  set width [$tech_layer getWidth]
  set length [expr { 10 * $width }]
  foreach pin $pins {
    switch $edge {
      north { set location [list $position [$die yMax]]; set size [list $width $length] }
      south { set location [list $position [$die yMin]]; set size [list $width $length] }
      west { set location [list [$die xMin] $position]; set size [list $length $width] }
      east { set location [list [$die xMax] $position]; set size [list $length $width] }
    }
    place_pin -pin_name $pin -layer $layer -force_to_die_boundary \
      -location [lmap value $location { expr { $value / double($dbu) } }] \
      -pin_size [lmap value $size { expr { $value / double($dbu) } }]
    set position [expr { $position + $tracks * $step }]
  }
  return $position
}

proc bus { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# NORTH
# Request and return data alternate bit by bit, with the control pins and the
# clock in the middle, centred on the die over the two middle banks.
set control [concat req_valid [bus req_opcode 3] [bus req_line 11] [bus req_tag 8] req_poison \
  rst_n clk \
  ret_valid [bus ret_tag 8] [bus ret_status 3] dis_valid [bus dis_line 11] dis_ready]
set low_data {}
set high_data {}
for { set i 0 } { $i < 256 } { incr i } {
  lappend low_data "req_data\[$i\]" "ret_data\[$i\]"
  lappend high_data "req_data\[[expr { $i + 256 }]\]" "ret_data\[[expr { $i + 256 }]\]"
}
set north_pins [concat $low_data $control $high_data]

set north_tracks 3
set m7_pitch [[$tech findLayer M7] getPitch]
set north_span [expr { [llength $north_pins] * $north_tracks * $m7_pitch }]
set north_start [expr { ($die_width - $north_span) / 2 }]
if { $north_start < [lindex [dict get $bank_origins 1] 0] } {
  error "north pins span [expr { $north_span / $dbu }] um, wider than the two middle banks"
}
place_pin_row $north_pins M7 north $north_start $north_tracks

# RING
# ring_in[i] on the west edge and ring_out[i] on the east edge share one height,
# so that slices abut. The pins are centred on the spine, level with the stage
# registers at its two ends.
set ring_tracks 3
set m6_pitch [[$tech findLayer M6] getPitch]
set ring_span [expr { 288 * $ring_tracks * $m6_pitch }]
if { $ring_span > $spine_top - $spine_bottom } {
  error "ring pins span [expr { $ring_span / $dbu }] um, taller than the spine"
}
set ring_start [expr { ($spine_bottom + $spine_top - $ring_span) / 2 }]
place_pin_row [bus ring_in 288] M6 west $ring_start $ring_tracks
place_pin_row [bus ring_out 288] M6 east $ring_start $ring_tracks

set order [open $::env(RESULTS_DIR)/l3d_slice_ring_pins.tsv w]
puts $order "bit\tring_in_y_um\tring_out_y_um\tlayer"
for { set i 0 } { $i < 288 } { incr i } {
  foreach name [list "ring_in\[$i\]" "ring_out\[$i\]"] {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set pin_y($name) [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  }
  puts $order [format "%d\t%.3f\t%.3f\tM6" $i $pin_y(ring_in\[$i\]) $pin_y(ring_out\[$i\])]
}
close $order

# SOUTH
# Scan chains 4 to 35 leave under the column of the bank that holds them, the
# top's chains 0 to 3 and the enable under the middle channel.
set scan_tracks 4
for { set column 0 } { $column < 4 } { incr column } {
  set pins {}
  foreach bank [list $column [expr { $column + 4 }]] {
    for { set chain 0 } { $chain < 4 } { incr chain } {
      set index [expr { 4 + 4 * $bank + $chain }]
      lappend pins "scan_in\[$index\]" "scan_out\[$index\]"
    }
  }
  set span [expr { [llength $pins] * $scan_tracks * $m7_pitch }]
  set center [expr { [lindex [dict get $bank_origins $column] 0] + $bank_width / 2 }]
  place_pin_row $pins M7 south [expr { $center - $span / 2 }] $scan_tracks
}

set pins [list scan_en]
for { set chain 0 } { $chain < 4 } { incr chain } {
  lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set span [expr { [llength $pins] * $scan_tracks * $m7_pitch }]
place_pin_row $pins M7 south [expr { ($die_width - $span) / 2 }] $scan_tracks

# Every port must have been placed above.
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    error "port [$bterm getName] has no place"
  }
}
