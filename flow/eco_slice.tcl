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

# FAR CLOCK SINKS
# A register far from its leaf buffer sees the slew of the whole leaf wire: three u_steer registers of
# clknet_leaf_54_clk_regs, 30 um and more from its buffer, read 60 to 66 ps of clock slew at TT in the
# routed top's extraction, against a 60 ps limit and 34 ps or less at every other register (slice-eco-6).
# A register more than L3D_ECO_CLOCK_SINK_UM (x plus y) from its leaf buffer moves to the nearest leaf
# of the register tree that hangs on the same parent net, and so on the same gating and the same depth
# of the tree, if that leaf's buffer is at least 10 um nearer and it drives fewer sinks than the
# largest leaf. The hold and setup repairs below then see the register's new clock arrival.
if {[env_var_exists_and_non_empty L3D_ECO_CLOCK_SINK_UM]} {
  set dbu [$block getDbUnitsPerMicron]
  set far [expr {$::env(L3D_ECO_CLOCK_SINK_UM) * $dbu}]
  set nearer [expr {10 * $dbu}]
  # Each leaf of the register tree: its buffer's place, its parent net and its sink count.
  set leaves {}
  set largest 0
  foreach net [$block getNets] {
    if {![string match clknet_leaf_*_clk_regs* [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "ECO: leaf net [$net getName] has no driver"
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    if {$parent eq "NULL"} {
      error "ECO: leaf buffer [[$driver getInst] getName] has no input net"
    }
    lassign [$driver getAvgXY] found x y
    set sinks [expr {[llength [$net getITerms]] - 1}]
    dict set leaves [$net getName] [list $net [$parent getName] $x $y $sinks]
    set largest [expr {max($largest, $sinks)}]
  }
  if {[dict size $leaves] == 0} {
    error "ECO: no leaf nets of the register tree (clknet_leaf_*_clk_regs)"
  }
  set moved 0
  foreach name [dict keys $leaves] {
    lassign [dict get $leaves $name] net parent x y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getInst] isBlock] || ![[[$iterm getInst] getMaster] isSequential]} {
        continue
      }
      lassign [$iterm getAvgXY] found sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance <= $far} {
        continue
      }
      set best ""
      set best_distance [expr {$distance - $nearer}]
      dict for {other fields} $leaves {
        lassign $fields other_net other_parent other_x other_y other_sinks
        if {$other eq $name || $other_parent ne $parent || $other_sinks >= $largest} {
          continue
        }
        set other_distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
        if {$other_distance <= $best_distance} {
          set best $other
          set best_distance $other_distance
        }
      }
      if {$best eq ""} {
        continue
      }
      set sink_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set target [lindex [dict get $leaves $best] 0]
      $iterm disconnect
      $iterm connect $target
      dict set leaves $best [lreplace [dict get $leaves $best] 4 4 [expr {[lindex [dict get $leaves $best] 4] + 1}]]
      dict set leaves $name [lreplace [dict get $leaves $name] 4 4 [expr {[lindex [dict get $leaves $name] 4] - 1}]]
      incr moved
      puts [format "%s: from %s (%.1f um) to %s (%.1f um)" $sink_name $name \
        [expr {double($distance) / $dbu}] $best [expr {double($best_distance) / $dbu}]]
    }
  }
  eco_log "clock sinks more than $::env(L3D_ECO_CLOCK_SINK_UM) um from their leaf buffer: $moved moved to a nearer leaf"
}
