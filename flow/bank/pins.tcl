# Every port sits on the south edge on M5, the edge that faces the spine. The order is the same for
# all eight placements, so the two banks of a column meet bit for bit across the spine.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]

# PORT ORDER
# Data ports sit under the channel of their macro, so that a bit slice (port, input register, SRAM
# pin, read register, port) stays within one column and the band carries no crossing data wires.
# Bit i of a line is bit i % 64 of word i / 64, which macro (i % 64) / 8 holds at its column
# 8 * (i % 8) + word. The groups follow the macro slots of floorplan.tcl: macros 0, 5 and 1 face
# the west channel, 2, 6, 3 and 7 the middle one and 4 and 8 the east one. Control ports come last.
set macro_order {0 5 1 2 6 3 7 4 8}
set control_order {cmd_* mnt_* rsp_* bist_* scan_* clk rst}

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name -> base bit]} {
    error "port $name has no readable name"
  }
  if {$bit eq ""} {
    set bit 0
  }
  switch -- $base {
    cmd_data - rsp_data {
      set macro [expr {($bit % 64) / 8}]
      set column [expr {8 * ($bit % 8) + $bit / 64}]
      set key [list 0 [lsearch $macro_order $macro] $column [expr {$base eq "rsp_data"}]]
    }
    bist_fail {
      set key [list 0 [lsearch $macro_order $bit] 64 0]
    }
    bist_fail_addr {
      set key [list 0 [lsearch $macro_order [expr {$bit / 8}]] 65 $bit]
    }
    default {
      set group -1
      for {set index 0} {$index < [llength $control_order]} {incr index} {
        if {[string match [lindex $control_order $index] $base]} {
          set group $index
          break
        }
      }
      if {$group < 0} {
        error "port $name belongs to no interface group"
      }
      set key [list 1 $group $base $bit]
    }
  }
  lappend ports [list $key $name]
}
set ports [lsort -command {apply {{a b} {
  foreach x [lindex $a 0] y [lindex $b 0] {
    set order [expr {[string is integer -strict $x] && [string is integer -strict $y] ? $x - $y : [string compare $x $y]}]
    if {$order != 0} {
      return $order
    }
  }
  return 0
}}} $ports]

# FREE M5 TRACKS
# Tracks under the M5 supply straps of pdn.tcl, and the two tracks either side, take no pin. pdngen
# centres the first strap of each pair on the offset. With one spacing of clearance, 16 ports on the
# track beside a strap broke M5 spacing where the router dropped its via at the pin's end
# (y = 0.3 um, run bank-route-3).
set track_offset 0.012
set track_pitch 0.048
set strap_pitch $::env(L3D_STRAP_PITCH)
set strap_offset [expr {$::env(L3D_STRAP_OFFSET) - $::env(L3D_STRAP_WIDTH) / 2}]
set strap_span [expr {2 * $::env(L3D_STRAP_WIDTH) + $::env(L3D_STRAP_SPACING)}]
set clearance 0.084

set tracks {}
for {set x $track_offset} {$x < $die_width - $track_pitch} {set x [expr {$x + $track_pitch}]} {
  set into [expr {fmod($x - $strap_offset + $strap_pitch, $strap_pitch)}]
  if {$into > $strap_span + $clearance && $into < $strap_pitch - $clearance} {
    lappend tracks [format %.3f $x]
  }
}
if {[llength $tracks] < [llength $ports]} {
  error "[llength $ports] ports need more than the [llength $tracks] free M5 tracks"
}

# PLACEMENT
# Ports spread evenly over the free tracks from west to east. A port on a track within 0.05 um of a
# corner takes the next free track inward, because the router found no way out of the corner track.
set pin_depth 0.24
set corner_clearance 0.05
set step [expr {double([llength $tracks]) / [llength $ports]}]
set chosen {}
for {set position 0} {$position < [llength $ports]} {incr position} {
  lappend chosen [expr {int($position * $step)}]
}
set last [expr {[llength $tracks] - 1}]
for {set position 0} {$position < [llength $ports]} {incr position} {
  set index [lindex $chosen $position]
  set inward [expr {[lindex $tracks $index] < $die_width / 2 ? 1 : -1}]
  while {[lindex $tracks $index] < $corner_clearance || [lindex $tracks $index] > $die_width - $corner_clearance
         || ($index != [lindex $chosen $position] && $index in $chosen)} {
    incr index $inward
    if {$index < 0 || $index > $last} {
      error "no free track for port [lindex $ports $position 1]"
    }
  }
  lset chosen $position $index
}
foreach port $ports index $chosen {
  set x [lindex $tracks $index]
  place_pin -pin_name [lindex $port 1] -layer M5 -location [list $x [expr {$pin_depth / 2}]] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
}
puts "Placed [llength $ports] ports on [llength $tracks] free M5 tracks of the south edge"
