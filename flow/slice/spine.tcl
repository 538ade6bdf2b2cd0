source [file join [file dirname [info script]] geometry.tcl]

# SYNTHESIS BUFFERS
# Timing-driven placement removes them first thing. They go here already, so
# that each broadcast is seen as one net from its register to all eight banks.
if { $::env(GPL_TIMING_DRIVEN) } {
  remove_buffers
}

# The repeaters start at mid-height of the spine, between the two rows.
set spine_middle [snap_up [expr { ($spine_bottom + $spine_top) / 2 }] $y_grid]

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
      -location [list [expr { $x / $dbu }] [expr { $spine_middle / double($dbu) }]]]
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
