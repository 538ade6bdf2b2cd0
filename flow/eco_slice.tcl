# CLOCK WIRES
# The ECO estimates every net that it changes from its placement. The platform estimates clock wires at
# 51 ohm/um, where the M4 to M7 that carry the top's tree have 12 to 20. With it, a level net of the tree
# that this stage shortened read later than it routed, hold repair put a delay cell on four ring inputs
# captured there, and those missed setup by up to 24.6 ps at SS once routed (first run of this stage's
# clock changes). The tree stage's own setting is used.
set_wire_rc -clock -layer M5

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

# GATED BRANCHES
# The tree builder balances a gated branch against the free registers only coarsely. In release-5 the
# registers behind the u_steer fill gate came 34.8 ps after the top's mean at SS, with the ICG at the end
# of a 47 ps leaf stage, while every other gate's registers lay within 17 ps of it. A gate whose
# registers' mean arrival at the slow corner lies more than half its leaf stage after the top's mean
# takes its clock from the input net of its leaf buffer, which brings that mean nearer the top's.
proc slow_clock_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk slow]} {
    error "ECO: no slow clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [dict get $times clk slow]]
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The clock pins of the registers below a net of the tree.
proc gated_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend pins [iterm_pin $iterm]
    } elseif {[is_buffer $inst]} {
      lappend pins {*}[gated_registers [[$inst findITerm Y] getNet]]
    }
  }
  return $pins
}

sta::worst_slack_cmd max
set top_mean [mean_clock_arrival clk slow]
set raised 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  set leaf_driver [[$clock_iterm getNet] getFirstOutput]
  if {$leaf_driver eq "NULL" || ![is_buffer [$leaf_driver getInst]]} {
    continue
  }
  set leaf_buffer [$leaf_driver getInst]
  set registers [gated_registers [[$inst findITerm GCLK] getNet]]
  if {![llength $registers]} {
    error "ECO: no registers below [$inst getName]"
  }
  set sum 0.0
  foreach pin $registers {
    set sum [expr {$sum + [slow_clock_arrival $pin]}]
  }
  set late [expr {$sum / [llength $registers] - $top_mean}]
  set stage [expr {[slow_clock_arrival [iterm_pin $clock_iterm]] - [slow_clock_arrival [get_pins [$leaf_buffer getName]/A]]}]
  if {$late > $stage / 2} {
    set parent [[$leaf_buffer findITerm A] getNet]
    $clock_iterm disconnect
    $clock_iterm connect $parent
    incr raised
    puts [format "%s: %d registers %.1f ps after the top's mean, leaf stage %.1f ps: clock from %s" [$inst getName] \
      [llength $registers] $late $stage [$parent getName]]
  }
}
eco_log "clock gates whose registers lie more than half a leaf stage after the top's mean: $raised given their clock one level up"

# OUTPUT PORT DRIVERS
# The north ports lie over the north banks, where no row is, and a port buffer in the spine drove up to
# 185 um of wire to its pin. Four ret_data outputs missed the 320 ps slew limit at SS, ret_data[510] by
# 99 ps behind a BUFx4f 23 um below the spine's top, whose wire ran 33 um on M2 and M3 before it rose
# to M7 (release-5). An output port whose slew exceeds L3D_ECO_PORT_SLEW_PS gets a new BUFx12f driver
# in the highest row under its pin, so that its wire runs straight up on M7, and the old buffer goes.
set dbu [$block getDbUnitsPerMicron]
set port_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
sta::worst_slack_cmd max
set redriven 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set vertex [lindex [[sta::get_port_pin [get_ports [$bterm getName]]] vertices] 0]
  set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
  if {$slew <= $::env(L3D_ECO_PORT_SLEW_PS)} {
    continue
  }
  set old [[$net getFirstOutput] getInst]
  if {![is_buffer $old] || [llength [$net getITerms]] != 1} {
    error "ECO: [$bterm getName] is not driven by a buffer of its own"
  }

  # The highest row under the pin that holds the cell.
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$port_master getWidth] / 2}]
  set site_y ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x + [$port_master getWidth] <= [$box xMax] && ($site_y eq "" || [$box yMin] > $site_y)} {
      set site_y [$box yMin]
    }
  }
  if {$site_y eq ""} {
    error "ECO: no row under [$bterm getName]"
  }

  set input [[$old findITerm A] getNet]
  set name [string map {[ _ ] _} [$bterm getName]]
  set driver [odb::dbInst_create $block $port_master "eco_port_driver_$name"]
  [$old findITerm A] disconnect
  [$old findITerm Y] disconnect
  [$driver findITerm A] connect $input
  [$driver findITerm Y] connect $net
  $driver setLocation $x $site_y
  $driver setPlacementStatus PLACED
  puts [format "%s: %.1f ps from %s (%s), new driver at (%.1f, %.1f) um" [$bterm getName] $slew [$old getName] \
    [[$old getMaster] getName] [expr {double($x) / $dbu}] [expr {double($site_y) / $dbu}]]
  odb::dbInst_destroy $old
  incr redriven
}
global_connect
eco_log "output ports over $::env(L3D_ECO_PORT_SLEW_PS) ps of slew: $redriven given a driver under the pin"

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

# SPLIT LEAVES ON LONG STUBS
# The tree stage splits a wide leaf and hangs the new part's buffer on the leaf's input net, at the
# centre of its sinks. In release-5 two such buffers sat 118 and 138 um from their level's driver, one
# for four u_steer registers on clknet_4_4__leaf_clk_regs and one for a single fill register on a level
# net of the u_steer fill gate. Both level nets grew long stubs, their leaf inputs saw up to 202 ps of
# slew, and their registers came up to 85 ps after the top's mean. Hung on the nearest other level net
# instead, the fill buffer's 52 um stub routed partly on M2 and M3 and gave that net's leaves 191 ps of
# slew (second run of this stage's clock changes). So a split buffer more than L3D_ECO_SPLIT_STUB_UM
# from its level's driver goes, and each of its registers joins the nearest leaf buffer of the same gate
# at the same depth.
proc clock_tree_place {net} {
  set depth 0
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    incr depth
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] eq "NULL"} {
      break
    }
    set driver [[$input getNet] getFirstOutput]
  }
  set root [expr {$driver eq "NULL" ? "port" : [[$driver getInst] getName]}]
  return "$root $depth"
}

set dbu [$block getDbUnitsPerMicron]
set stub_limit [expr {$::env(L3D_ECO_SPLIT_STUB_UM) * $dbu}]
set far_splits {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_split [$inst getName]]} {
    continue
  }
  set input [$inst findITerm A]
  lassign [$input getAvgXY] found x y
  lassign [[[$input getNet] getFirstOutput] getAvgXY] found driver_x driver_y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  if {$distance > $stub_limit} {
    lappend far_splits [list $inst $distance]
  }
}

# The leaves that may take the registers: every leaf buffer but those that go.
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} {
    continue
  }
  if {[lsearch -exact [lmap split $far_splits {[lindex $split 0] getName}] [[$driver getInst] getName]] >= 0} {
    continue
  }
  lassign [$driver getAvgXY] found x y
  dict lappend leaves [clock_tree_place $net] [list $net $x $y]
}

set rejoined 0
foreach split $far_splits {
  lassign $split inst distance
  set net [[$inst findITerm Y] getNet]
  set place [clock_tree_place $net]
  if {![dict exists $leaves $place]} {
    error "ECO: no other leaf at [lindex $place 1] levels below [lindex $place 0] for [$inst getName]"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found sink_x sink_y
    set best ""
    foreach entry [dict get $leaves $place] {
      lassign $entry leaf leaf_x leaf_y
      set leaf_distance [expr {abs($sink_x - $leaf_x) + abs($sink_y - $leaf_y)}]
      if {$best eq "" || $leaf_distance < $best_distance} {
        set best $leaf
        set best_distance $leaf_distance
      }
    }
    $iterm disconnect
    $iterm connect $best
    incr rejoined
    puts [format "%s: from %s to %s (%.1f um)" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$net getName] \
      [$best getName] [expr {double($best_distance) / $dbu}]]
  }
  puts [format "%s: %.1f um from its level's driver, taken out" [$inst getName] [expr {double($distance) / $dbu}]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
eco_log "split leaf buffers more than $::env(L3D_ECO_SPLIT_STUB_UM) um from their level's driver: [llength $far_splits] taken out, their $rejoined registers on the nearest leaf"
