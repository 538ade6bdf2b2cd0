set level $::env(CLOCK_LEVEL)
set results $::env(CLOCK_RESULTS)
if {$level ni {bank top flat check}} {
  error "CLOCK_LEVEL is bank, top, flat or check, not $level"
}

# Every arrival below is taken midway between the early and the late arrival of the rising edge,
# so the 5% derate of the SDC drops out.
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || ![string match "*(clock prop)*" [$path tag]]} {
      error "no propagated clock arrives at [get_full_name $pin]"
    }
    lappend times [$path arrival]
  }
  set ::last_path $path
  return [expr {([lindex $times 0] + [lindex $times 1]) * 0.5e12}]
}

# {pins min mean max} in ps from a list of arrivals
proc spread {times} {
  if {![llength $times]} {
    return {}
  }
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  return [list [llength $times] [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] \
            [tcl::mathfunc::max {*}$times]]
}

if {$level ne "check"} {
  set corner $::env(CLOCK_CORNER)
  set start [clock seconds]
  set banks {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}

  # LIBRARIES
  foreach library $::env(CLOCK_LIBS) {
    read_liberty $library
  }
  if {$level eq "top"} {
    read_liberty $::env(BANK_LIB)
  }

  # NETLISTS AND PARASITICS
  # In the flat session the top's file must come first, so that each bank's port nets join the
  # top's networks of the same nets rather than replace them.
  set ::env(SIGNOFF_MODE) func
  switch $level {
    bank {
      read_verilog $::env(BANK_NETLIST)
      link_design l3d_bank
      read_spef $::env(BANK_SPEF)

      # The bank is timed under the constraints of its timing views, whose clock port has no
      # driving cell. The sign-off SDC drives it from a BUFx2, whose delay and slow edge put the
      # bank registers 75 ps later at SS than the same pins timed flat.
      source $::env(L3D_CONSTRAINTS)/l3d_bank_views.sdc
    }
    top {
      read_verilog $::env(TOP_NETLIST)
      link_design l3d_slice
      foreach bank $banks {
        if {[get_property [get_cells $bank] ref_name] ne "l3d_bank"
            || [get_property [get_cells $bank] liberty_cell] eq "NULL"} {
          error "$bank is not linked to the bank's timing view"
        }
      }
      read_spef $::env(TOP_SPEF)
      source $::env(L3D_CONSTRAINTS)/l3d_slice.sdc
      source $::env(L3D_CONSTRAINTS)/l3d_slice_scan.sdc
    }
    flat {
      read_verilog $::env(BANK_NETLIST)
      read_verilog $::env(TOP_NETLIST)
      link_design l3d_slice
      foreach bank $banks {
        if {![get_property [get_cells $bank] is_hierarchical]} {
          error "$bank is not linked to the bank's netlist"
        }
      }
      read_spef $::env(TOP_SPEF)
      foreach bank $banks {
        read_spef -path $bank $::env(BANK_SPEF)
      }
      source $::env(L3D_CONSTRAINTS)/l3d_slice.sdc
      source $::env(L3D_CONSTRAINTS)/l3d_slice_scan.sdc
    }
  }
  set_propagated_clock [all_clocks]
  sta::find_timing

  set clock_source [arrival [sta::find_pin clk]]
  set clock_drivers {}
  proc sink {pin} {
    set time [expr {[arrival $pin] - $::clock_source}]
    foreach step [$::last_path pins] {
      if {[$step is_driver]} {
        dict set ::clock_drivers [get_full_name $step] 1
      }
    }
    return $time
  }

  # CLOCK SINKS
  # The SRAMs and, at the top, the bank views are timing checks on a clock pin, so the list of
  # registers holds them too.
  set flops {}
  set macros {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {$master in {fakeram_256x64 l3d_bank}} {
      lappend macros $pin
    } else {
      lappend flops $pin
    }
  }

  set groups {}
  switch $level {
    bank {
      # BANK REGISTERS BY CLOCK GATE
      foreach pin $flops {
        set time [sink $pin]
        set group ungated
        foreach step [$::last_path pins] {
          if {![$step is_top_level_port] && [string match ICG* [get_property [$step instance] ref_name]]} {
            set group [lindex [split [get_full_name [$step instance]] ./] end-1]
          }
        }
        dict lappend groups bank.registers $time
        dict lappend groups bank.$group $time
      }
      foreach pin $macros {
        dict lappend groups bank.srams [sink $pin]
      }
    }
    top {
      # NORTH PORT REGISTERS
      # Every register with a path from a request or disable input, or to a return or disable
      # output. They stay in their units' groups as well, since ret_q is the whole of u_return.
      set north {}
      set inputs [get_ports {req_* dis_ready}]
      foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
        if {![$pin is_top_level_port]} {
          dict set north [get_full_name [$pin instance]] 1
        }
      }
      set outputs [get_ports {ret_* dis_valid dis_line*}]
      foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
        if {![$pin is_top_level_port]} {
          dict set north [get_full_name [$pin instance]] 1
        }
      }

      # TOP UNITS
      set units {
        u_steer/* steer
        u_return/* return
        u_ring_west/* ring_west
        u_ring_east/* ring_east
        u_maint/* maint
        u_mbist/* mbist
        u_config/* config
        u_reset_sync/* reset
        bank_rst_q* reset
      }
      set strays {}
      foreach pin $flops {
        set name [get_full_name [$pin instance]]
        set group ""
        foreach {pattern unit} $units {
          if {[string match $pattern $name]} {
            set group $unit
            break
          }
        }
        if {$group eq ""} {
          lappend strays $name
          continue
        }
        set time [sink $pin]
        dict lappend groups top.$group $time
        if {[dict exists $north $name]} {
          dict lappend groups top.north_ports $time
        }
      }
      if {[llength $strays]} {
        error "[llength $strays] registers belong to no group: [lrange $strays 0 9]"
      }

      # BANK CLOCK PINS
      foreach pin $macros {
        set time [sink $pin]
        dict lappend groups top.bank_pins $time
        dict lappend groups top.bank_pin.[get_full_name [$pin instance]] $time
      }
    }
    flat {
      # BANK REGISTERS THROUGH BOTH LEVELS
      foreach pin [concat $flops $macros] {
        set name [get_full_name [$pin instance]]
        set bank [lindex [split $name /] 0]
        if {$bank ni $banks} {
          continue
        }
        set kind [expr {[get_property [$pin instance] ref_name] eq "fakeram_256x64" ? "bank_srams" : "bank_registers"}]
        set time [sink $pin]
        dict lappend groups flat.$kind $time
        dict lappend groups flat.$kind.$bank $time
      }
      foreach bank $banks {
        foreach kind {bank_registers bank_srams} {
          if {![dict exists $groups flat.$kind.$bank]} {
            error "no clock pins of $kind found in $bank"
          }
        }
      }
    }
  }

  # ANNOTATION
  # Every net that the clock crosses must carry extracted parasitics.
  set report $results/${level}_$corner.annotation.rpt
  report_parasitic_annotation -report_unannotated > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found \d+ partially unannotated drivers\.(.*)$} $text -> none partial]} {
    error "no annotation count in $report"
  }
  set bare {}
  foreach name [split "$none\n$partial" "\n"] {
    set name [string trim $name]
    if {$name ne "" && [dict exists $clock_drivers $name]} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    error "[llength $bare] clock nets without parasitics, driven by [lrange $bare 0 9]"
  }

  # FIGURES
  set lines {}
  dict for {group times} $groups {
    lappend lines [format "%s %d %.3f %.3f %.3f" $group {*}[spread $times]]
  }
  set channel [open $results/${level}_$corner.figures w]
  puts $channel [join [lsort $lines] \n]
  close $channel
  puts [format "CLOCK level=%s corner=%s groups=%d drivers=%d seconds=%d" $level $corner [dict size $groups] \
          [dict size $clock_drivers] [expr {[clock seconds] - $start}]]
  exit 0
}

# CHECK
set corners $::env(CLOCK_CORNERS)
set problems {}
set figures {}

# {group {pins min mean max}} of one session
proc read_figures {file} {
  set found {}
  if {![file readable $file]} {
    lappend ::problems "cannot read $file"
    return {}
  }
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
      lappend ::problems "unparsed line in $file: $line"
      continue
    }
    dict set found [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $found
}

proc figure {corner group name value} {
  dict set ::figures [list $corner $group $name] [format [expr {$name eq "pins" ? "%.0f" : "%.1f"}] $value]
}

foreach corner $corners {
  set measured {}
  foreach level {bank top flat} {
    set measured [dict merge $measured [read_figures $results/${level}_$corner.figures]]
  }

  set wanted {bank.registers bank.ungated bank.u_write_gate bank.u_read_gate bank.u_rsp_gate bank.u_buffer_gate
              bank.srams top.north_ports top.steer top.return top.ring_west top.ring_east top.maint top.mbist
              top.config top.reset top.bank_pins flat.bank_registers flat.bank_srams}
  foreach group $wanted {
    if {![dict exists $measured $group]} {
      lappend problems "$corner: no clock pins found for $group"
    }
  }
  dict for {group values} $measured {
    if {[string match top.bank_pin.* $group] || [regexp {^flat\.[a-z_]+\.u_bank} $group]} {
      continue
    }
    lassign $values pins low mean high
    figure $corner $group pins $pins
    figure $corner $group min $low
    figure $corner $group mean $mean
    figure $corner $group max $high
  }

  # BANK REGISTERS AS THE TOP SEES THEM
  # The bank pin's arrival at the top plus the bank's own insertion, bank by bank, against the
  # same pins timed flat.
  foreach {kind inside} {bank_registers bank.registers bank_srams bank.srams} {
    set low {}
    set high {}
    set means {}
    set difference 0.0
    for {set bank 0} {$bank < 8} {incr bank} {
      set pin top.bank_pin.u_bank$bank
      set flat flat.$kind.u_bank$bank
      if {![dict exists $measured $pin] || ![dict exists $measured $flat] || ![dict exists $measured $inside]} {
        lappend problems "$corner: no figures for $kind of u_bank$bank"
        continue
      }
      set entry [lindex [dict get $measured $pin] 1]
      set composed {}
      foreach value [lrange [dict get $measured $inside] 1 end] {
        lappend composed [expr {$entry + $value}]
      }
      lappend low [lindex $composed 0]
      lappend means [lindex $composed 1]
      lappend high [lindex $composed 2]
      foreach value $composed timed [lrange [dict get $measured $flat] 1 end] {
        set difference [expr {max($difference, abs($value - $timed))}]
      }
    }
    if {[llength $means] == 8} {
      set sum 0.0
      foreach value $means {
        set sum [expr {$sum + $value}]
      }
      dict set measured top.$kind [list [expr {8 * [lindex [dict get $measured $inside] 0]}] \
                                     [tcl::mathfunc::min {*}$low] [expr {$sum / 8}] [tcl::mathfunc::max {*}$high]]
      lassign [dict get $measured top.$kind] pins low_all mean_all high_all
      figure $corner top.$kind pins $pins
      figure $corner top.$kind min $low_all
      figure $corner top.$kind mean $mean_all
      figure $corner top.$kind max $high_all
      figure $corner agree.$kind difference $difference
    }
  }

  # OFFSETS FROM THE TOP'S MEAN
  # The top's mean is taken over its units, which share no register; the north port registers also
  # sit in u_steer and u_return.
  set units {steer return ring_west ring_east maint mbist config reset}
  set count 0
  set sum 0.0
  foreach unit $units {
    if {![dict exists $measured top.$unit]} {
      lappend problems "$corner: no mean for top.$unit"
      continue
    }
    lassign [dict get $measured top.$unit] pins - mean
    set count [expr {$count + $pins}]
    set sum [expr {$sum + $pins * $mean}]
  }
  if {$count > 0} {
    set top_mean [expr {$sum / $count}]
    foreach group [concat $units north_ports bank_registers] {
      if {[dict exists $measured top.$group]} {
        figure $corner offset.$group offset [expr {[lindex [dict get $measured top.$group] 2] - $top_mean}]
      }
    }
  }
  foreach group {top.bank_pins bank.registers} {
    if {[dict exists $measured $group]} {
      lassign [dict get $measured $group] - low - high
      figure $corner spread.[string map {. _} $group] spread [expr {$high - $low}]
    }
  }

  # SKEW BETWEEN GROUPS THAT EXCHANGE DATA
  set pairs {
    north_ports steer
    steer bank_registers
    bank_registers return
    return north_ports
    ring_west ring_east
    maint steer
    maint return
    config steer
    mbist bank_registers
  }
  foreach {first second} $pairs {
    if {![dict exists $measured top.$first] || ![dict exists $measured top.$second]} {
      lappend problems "$corner: no skew for $first and $second"
      continue
    }
    lassign [dict get $measured top.$first] - low_first - high_first
    lassign [dict get $measured top.$second] - low_second - high_second
    figure $corner skew.$first-$second skew [expr {max($high_first, $high_second) - min($low_first, $low_second)}]
  }
}

# TARGETS
# Tab-separated: group, corner, figure, min, max, comment. A bound of "-" is open. Every figure
# but a pin count needs a row, and every row must meet a figure.
set targets {}
set channel [open $::env(CLOCK_TARGETS)]
set number 0
foreach line [split [read $channel] \n] {
  incr number
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line \t]
  lassign $fields group corner name low high
  if {[llength $fields] < 5 || $group eq "group"
      || !([string is double -strict $low] || $low eq "-") || !([string is double -strict $high] || $high eq "-")} {
    if {$group ne "group"} {
      lappend problems "targets line $number not understood: $line"
    }
    continue
  }
  dict set targets [list $corner $group $name] [list $low $high]
}
close $channel

# A row's group may be a pattern, which serves every figure that no row names exactly.
proc target_for {targets key} {
  if {[dict exists $targets $key]} {
    return $key
  }
  lassign $key corner group name
  foreach candidate [dict keys $targets] {
    lassign $candidate target_corner target_group target_name
    if {$target_corner eq $corner && $target_name eq $name && [string match $target_group $group]} {
      return $candidate
    }
  }
  return ""
}
set unmet $targets

set table {}
dict for {key value} $figures {
  lassign $key corner group name
  set verdict ""
  set target [target_for $targets $key]
  if {$target eq ""} {
    if {$name ne "pins"} {
      lappend problems "$corner $group $name $value has no target"
      set verdict "no target"
    }
  } else {
    lassign [dict get $targets $target] low high
    if {($low ne "-" && $value < $low) || ($high ne "-" && $value > $high)} {
      lappend problems "$corner $group $name $value outside $low to $high"
      set verdict miss
    }
    dict unset unmet $target
  }
  dict set table [list $corner $group] $name $value
  if {$verdict ne ""} {
    dict set table [list $corner $group] verdict $verdict
  }
}
dict for {key bounds} $unmet {
  lappend problems "target [join $key { }] matches no figure"
}

puts [format "%-6s %-32s %6s %8s %8s %8s %8s  %s" corner group pins min mean max skew/diff verdict]
foreach key [concat {*}[lmap corner $corners {lsearch -all -inline -index 0 [dict keys $table] $corner}]] {
  set row [dict get $table $key]
  set cells {}
  foreach name {pins min mean max} {
    lappend cells [expr {[dict exists $row $name] ? [dict get $row $name] : ""}]
  }
  set spreads ""
  foreach name {skew difference offset spread} {
    if {[dict exists $row $name]} {
      set spreads [dict get $row $name]
    }
  }
  set verdict [expr {[dict exists $row verdict] ? [dict get $row verdict] : ""}]
  puts [format "%-6s %-32s %6s %8s %8s %8s %8s  %s" {*}$key {*}$cells $spreads $verdict]
}

# TARGETS OUT
# With CLOCK_TARGETS_OUT set, the figures are also written as a targets file with no margin, each
# row with CLOCK_TARGETS_NOTE as its comment.
if {[info exists ::env(CLOCK_TARGETS_OUT)] && $::env(CLOCK_TARGETS_OUT) ne ""} {
  set channel [open $::env(CLOCK_TARGETS_OUT) w]
  puts $channel "# Written by scripts/clock_arrivals.tcl with CLOCK_TARGETS_OUT: each bound is the measured figure."
  puts $channel [join {group corner figure min max comment} \t]
  dict for {key value} $figures {
    lassign $key corner group name
    if {$name eq "pins" && ![regexp {srams|bank_pins|ring_} $group]} {
      continue
    }
    puts $channel [join [list $group $corner $name $value $value $::env(CLOCK_TARGETS_NOTE)] \t]
  }
  close $channel
}

foreach problem $problems {
  puts "miss: $problem"
}
set verdict [expr {[llength $problems] ? "FAIL" : "PASS"}]
puts "$verdict clock arrivals: [dict size $figures] figures at [join $corners { and }], [llength $problems] misses"
exit [expr {[llength $problems] ? 1 : 0}]
