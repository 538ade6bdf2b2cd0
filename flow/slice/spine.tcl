source [file join [file dirname [info script]] geometry.tcl]

# SYNTHESIS BUFFERS
# Timing-driven placement removes them first thing. They go here already, so
# that each broadcast is seen as one net from its register to all eight banks.
if { $::env(GPL_TIMING_DRIVEN) } {
  remove_buffers
}

# SPINE BANDS
# The middle band holds the column repeaters and the return merge, the south
# band the maintenance and configuration units, and the north band, left free,
# the port registers and steering under the north pins.
set spine_height [expr { $spine_top - $spine_bottom }]
set band_low [snap_up [expr { $spine_bottom + 0.35 * $spine_height }] $y_grid]
set band_high [snap_up [expr { $spine_top - 0.35 * $spine_height }] $y_grid]
set band_middle [expr { ($band_low + $band_high) / 2 }]

# BROADCAST REPEATERS
# A net that reaches the inputs of two or more banks gets one buffer at each
# bank column, between the two bank pins that it drives there. The trunk from
# the steering register then ends at four buffers, and no wire runs from one
# column into the next unbuffered.
set repeater_cell BUFx4f_ASAP7_75t_R
set broadcasts {}
foreach net [$block getNets] {
  set columns [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] ne "l3d_bank" || ![$iterm isInputSignal] } {
      continue
    }
    if { [[$iterm getMTerm] getName] eq "clk" } {
      continue
    }
    regexp {u_bank(\d+)$} [$inst getName] -> index
    dict lappend columns [expr { $index % 4 }] $iterm
  }
  set banks 0
  dict for {column iterms} $columns {
    incr banks [llength $iterms]
  }
  if { $banks >= 2 } {
    lappend broadcasts $net $columns
  }
}

set repeaters [dict create]
set count 0
foreach {net columns} $broadcasts {
  set net_name [$net getName]
  dict for {column iterms} $columns {
    set pins {}
    set x 0
    foreach iterm $iterms {
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set box [$iterm getBBox]
      set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    }
    set x [expr { $x / [llength $iterms] }]
    set signal [string trim [regsub -all {[^A-Za-z0-9]+} [[[lindex $iterms 0] getMTerm] getName] _] _]
    set name "broadcast_column${column}_$signal"
    # The command adds a count to the names that it is given, so the buffer and
    # its net are named afterwards.
    set buffer [insert_buffer -buffer_cell $repeater_cell -load_pins $pins -buffer_name $name \
      -location [list [expr { $x / $dbu }] [expr { $band_middle / double($dbu) }]]]
    set inst [sta::sta_to_db_inst $buffer]
    if { $inst eq "NULL" } {
      error "repeater $name for $net_name was not inserted"
    }
    $inst rename $name
    [[$inst findITerm Y] getNet] rename $name
    dict lappend repeaters $column $inst
    incr count
  }
}
puts "Broadcast: [expr { [llength $broadcasts] / 2 }] nets, $count column repeaters ($repeater_cell)"

# The flow removes every buffer again before global placement. A dont_touch
# on the repeaters stopped the placer's own repair (RSZ-3006), so that call
# is narrowed to the other buffers instead.
if { [info commands l3d_stock_remove_buffers] eq "" } {
  rename remove_buffers l3d_stock_remove_buffers
  proc remove_buffers { args } {
    if { [llength $args] > 0 } {
      uplevel 1 [list l3d_stock_remove_buffers {*}$args]
      return
    }
    set buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
      set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
      if { $cell ne "NULL" && [$cell is_buffer] && ![string match broadcast_column* [$inst getName]] } {
        lappend buffers [sta::find_instance [$inst getName]]
      }
    }
    # An empty list would remove every buffer, the repeaters included.
    if { [llength $buffers] > 0 } {
      rsz::remove_buffers_cmd $buffers
    } else {
      puts "remove_buffers: no buffers besides the column repeaters"
    }
  }
}

# REGIONS
# Each region is a fence for global placement only, and detail_place.tcl
# removes them. The ring fences at the spine's ends, made with the macros, are
# kept clear of the column bands.
set west_limit [[$block getCoreArea] xMin]
set east_limit [[$block getCoreArea] xMax]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    if { [$region getName] eq "ring_west" } {
      set west_limit [expr { max($west_limit, [$box xMax]) }]
    } elseif { [$region getName] eq "ring_east" } {
      set east_limit [expr { min($east_limit, [$box xMin]) }]
    }
  }
}

proc fence { name box instances } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set area 0
  foreach inst $instances {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  lassign $box x1 y1 x2 y2
  set dbu [$block getDbUnitsPerMicron]
  puts [format "Region %-14s %5d cells, %7.1f um2 in %5.1f x %4.1f um (%4.1f%%)" $name [llength $instances] \
    [expr { $area / $dbu / $dbu }] [expr { ($x2 - $x1) / double($dbu) }] [expr { ($y2 - $y1) / double($dbu) }] \
    [expr { 100.0 * $area / (double($x2 - $x1) * ($y2 - $y1)) }]]
}

# Return merge of column k, by its instance path.
set merges [dict create]
set control {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^u_return/g_column\\?\[(\d)\\?\]\.u_column/} $name -> column] } {
    dict lappend merges $column $inst
  } elseif { [regexp {^(u_maint|u_config|u_mbist)/} $name] } {
    lappend control $inst
  }
}

for { set column 0 } { $column < 4 } { incr column } {
  lassign [dict get $bank_origins $column] x
  set x1 [expr { max($x, $west_limit) }]
  set x2 [expr { min($x + $bank_width, $east_limit) }]
  set members [concat [dict get $repeaters $column] [dict get $merges $column]]
  fence "column$column" [list $x1 $band_low $x2 $band_high] $members
}

# The maintenance unit, configuration and MBIST talk to every bank over narrow
# buses and to steering over the configuration bus. They get the whole south
# band, because the placer's own repair about doubles their area, and a fence
# under the middle two columns alone ended near 90% full (run slice-place-4).
fence control [list $west_limit $spine_bottom $east_limit $band_low] $control
