set limit 25.0
set sram_inputs {addr_in* wd_in* we_in ce_in}
set sram_outputs {rd_out*}
set modes {func capture}

# DESIGN
# With SRAM_DATABASE set, openroad reads the bank's database at SS in the mode that SRAM_MODE names
# (func by default). Without it, the flat session of the top and its eight banks is built by
# flat_timing.tcl, as flat_timing.sh sets it up. Capture leaves bist_mode free, so it times both
# sources of every SRAM pin at 1 GHz and covers mbist. The mbist session itself cannot stand in: with
# the write gate's enable held at 1 by the case analysis, the tool times no path of the data
# register behind that gate, so every wd_in pin shows unconstrained there. Shift is left out too,
# since every flop takes its scan input and the SRAM inputs have the 10 ns period.
if {[info exists ::env(SRAM_DATABASE)]} {
  set ::env(SIGNOFF_MODE) [expr {[info exists ::env(SRAM_MODE)] ? $::env(SRAM_MODE) : "func"}]
  if {$::env(SIGNOFF_MODE) ni $modes} {
    error "SRAM pins are judged in $modes, not $::env(SIGNOFF_MODE)"
  }
  set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    foreach file [glob $library/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
      read_liberty $file
    }
  }
  read_liberty $library/fakeram_256x64.lib
  read_db $::env(SRAM_DATABASE)

  if {[info exists ::env(SRAM_SPEF)]} {
    read_spef $::env(SRAM_SPEF)
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
  }

  # A placed database has no tree yet, so it can only be timed with ideal clocks.
  set ::clock_tree_built [expr {![info exists ::env(SRAM_CLOCKS)] || $::env(SRAM_CLOCKS) eq "propagated"}]
  set constraints [file normalize [file dirname [info script]]/../flow/constraints]
  source $constraints/l3d_bank.sdc
  source $constraints/l3d_bank_scan.sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {[info exists ::env(SRAM_EXTRA_SDC)]} {
    source $::env(SRAM_EXTRA_SDC)
  }
} else {
  if {$::env(SIGNOFF_MODE) ni $modes || $::env(FLAT_CORNER) ne "SS"} {
    error "SRAM pins are judged in $modes at SS"
  }
  source [file dirname [info script]]/flat_timing.tcl
}

# SRAM PINS
# The slack of an input pin is that of the paths ending there, and the slack of an rd_out pin that
# of the paths from the SRAM's clock through it into rd_q.
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]
if {![llength $srams]} {
  error "no fakeram_256x64 instance"
}
set results {}
set unconstrained {}
set pin_count 0
foreach sram $srams {
  foreach {direction patterns} [list input $sram_inputs output $sram_outputs] {
    foreach pattern $patterns {
      foreach pin [get_pins -of_objects $sram -filter "lib_pin_name =~ $pattern"] {
        incr pin_count
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slack > 1e6} {
          lappend unconstrained [get_full_name $pin]
        } else {
          lappend results [list $slack $direction [get_full_name $pin]]
        }
      }
    }
  }
}
set per_sram [expr {$pin_count / [llength $srams]}]
if {$per_sram != 138} {
  error "found $per_sram pins a macro, where the view has 74 inputs and 64 outputs besides clk"
}

# VERDICT
set mode $::env(SIGNOFF_MODE)
set results [lsort -real -index 0 $results]
puts "worst SRAM pins in $mode at SS (setup slack, ps):"
foreach result [lrange $results 0 9] {
  puts [format "  %8.1f  %-6s  %s" {*}$result]
}
foreach pin [lrange $unconstrained 0 9] {
  puts "  unconstrained  $pin"
}
foreach direction {input output} {
  set worst_of($direction) {}
  foreach result $results {
    if {[lindex $result 1] eq $direction} {
      set worst_of($direction) $result
      break
    }
  }
  if {$worst_of($direction) eq {}} {
    error "no constrained SRAM $direction pin in $mode"
  }
}
set worst [lindex $results 0 0]
set verdict [expr {[llength $unconstrained] == 0 && $worst >= $limit ? "PASS" : "FAIL"}]
puts [format "%s SRAM pin slack in %s: worst %.1f ps at %s (limit %.0f), inputs %.1f ps, outputs %.1f ps, %d pins on %d macros, %d unconstrained" \
  $verdict $mode $worst [lindex $results 0 2] $limit [lindex $worst_of(input) 0] [lindex $worst_of(output) 0] \
  [llength $results] [llength $srams] [llength $unconstrained]]
if {$verdict eq "FAIL"} {
  exit 1
}
