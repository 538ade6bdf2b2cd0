# RING INPUT DELAY CELLS
# Hold repair put three HB4 delay cells on each ring input (two between the port and its buffer, one in
# u_ring_west before the stage register): 377 ps at SS, and setup missed by up to 53.0 ps on 68 ring inputs
# (slice-signoff-7). At FF the path holds by 95.9 ps on ring_in[36] against the three cells' 129 ps, so
# one of them is more than FF needs. For each input port whose chain of single-load buffers and delay cells
# ends at a register that misses setup, the first delay cell that is not on the port's own net (the port
# net keeps its wire) is taken out, when the register's hold slack less that cell's delay at the fast corner
# still leaves L3D_ECO_HOLD_KEEP ps; otherwise it is made the smallest HB cell that keeps that margin (40 of
# the 68 could lose a cell and 28 could not, in the first try of this stage). Hold repair runs after this.
set removed 0
set resized 0
set kept_for_hold 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  # Walk the chain of single-load buffers from the port.
  set net [$bterm getNet]
  set chain {}
  set end ""
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {![is_buffer $inst]} {
      set end $load
      break
    }
    lappend chain [list $inst $net]
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {$end eq "" || [llength $chain] < 2} {
    continue
  }
  set end_pin [get_pins "[[$end getInst] getName]/[[$end getMTerm] getName]"]
  if {[get_property $end_pin slack_max] >= 0} {
    continue
  }
  # The first delay cell off the port's net.
  set victim ""
  foreach link [lrange $chain 1 end] {
    lassign $link inst input_net
    if {[string match HB* [[$inst getMaster] getName]]} {
      set victim $inst
      break
    }
  }
  if {$victim eq ""} {
    continue
  }
  set name [$victim getName]
  set arrival_in [expr {min([get_property [get_pins $name/A] arrival_min_rise], [get_property [get_pins $name/A] arrival_min_fall])}]
  set arrival_out [expr {min([get_property [get_pins $name/Y] arrival_min_rise], [get_property [get_pins $name/Y] arrival_min_fall])}]
  set cell_delay [expr {$arrival_out - $arrival_in}]
  set hold [get_property $end_pin slack_min]
  set setup [get_property $end_pin slack_max]
  if {$hold - $cell_delay < $::env(L3D_ECO_HOLD_KEEP)} {
    # A smaller delay cell in its place, the smallest that keeps the hold margin; else the cell stays.
    set master [[$victim getMaster] getName]
    set swapped ""
    foreach smaller {HB1xp67 HB2xp67 HB3xp67} {
      set candidate [string map [list HB4xp67 $smaller] $master]
      if {$candidate eq $master} {
        break
      }
      replace_cell $name $candidate
      if {[get_property $end_pin slack_min] >= $::env(L3D_ECO_HOLD_KEEP)} {
        set swapped $candidate
        break
      }
    }
    if {$swapped eq ""} {
      replace_cell $name $master
      incr kept_for_hold
    } else {
      incr resized
      puts [format "%s: %s %s made %s, setup %.1f ps before, hold %.1f ps before and %.1f ps after" [$bterm getName] \
        $name $master $swapped $setup $hold [get_property $end_pin slack_min]]
    }
    continue
  }
  # The cell's loads move to its input net, and the cell and its output net go.
  set input_net [[$victim findITerm A] getNet]
  set output_net [[$victim findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $victim} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $victim
  odb::dbNet_destroy $output_net
  incr removed
  puts [format "%s: %s (%s) taken out, setup %.1f ps before, hold %.1f ps before less the cell's %.1f ps" \
    [$bterm getName] $name [lindex [dict get $before_cells $name] 0] $setup $hold $cell_delay]
}
eco_log "delay cells in input chains that miss setup: $removed taken out, $resized made smaller, $kept_for_hold kept for hold"
