set block [ord::get_db_block]

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
source $::env(L3D_CONSTRAINTS)/l3d_bank_flow.sdc
estimate_parasitics -placement
set target [mean_clock_arrival clk slow]

# TAPS
# Nets of the ungated clock tree, reached from clk through buffers alone, with the arrival at each
# driver. The tree builder's dummy loads drive nothing and are passed over.
set taps {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend taps [list $output [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
        lappend next $output
      }
    }
  }
  set frontier $next
}

# BAND EDGE
set band_top 0
foreach row [$block getRows] {
  set band_top [expr {max($band_top, [[$row getBBox] yMax])}]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# SRAM CLOCK WIRES
# Each SRAM clock net runs from the band up its channel to the clock pin, up to 96 um, on M5 at
# 0.12 um, the first wide width of the layer, with the 0.072 um spacing that width needs. The
# estimate treats a net with a register clock pin as a signal wire, so these nets are estimated
# again with M5 at that width: the platform's 19.3 ohm/um at 0.024 um, scaled to 0.12 um.
create_ndr -name sram_clock -width {M5 0.12} -spacing {M5 0.072}
set sram_rule [$block findNonDefaultRule sram_clock]
set ::sram_wire_resistance [expr {1.93005E-02 * 0.024 / 0.12}]
set ::sram_wire_capacitance 0.22

proc estimate_sram_clock_wires {} {
  estimate_parasitics -placement
  set_wire_rc -signal -resistance $::sram_wire_resistance -capacitance $::sram_wire_capacitance
  foreach net [get_nets -quiet sram_clock_*] {
    est::estimate_parasitic_net $net
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  sta::delays_invalid
}

# ATTACH
# Each SRAM gets a buffer of its own at the band edge below its clock pin. The buffer first hangs
# on the root of the tree, which gives the delay from tap to SRAM pin. The taps whose arrival plus
# that delay comes closest to the mean register arrival are then tried in turn, and the pin stays
# on the one measured closest, so the SRAM pins need no more hold margin than the flops.
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set root [lindex [lsort -real -index 1 $taps] 0]
set tries 6
set index 0
set sram_buffers {}
foreach sram_name $::detached_srams {
  set clock_pin [[$block findInst $sram_name] findITerm clk]
  set pin_name "[string map {\\ {}} $sram_name]/clk"
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  $net setNonDefaultRule $sram_rule
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] / 2}] [expr {$band_top - $row_height}]
  $buffer setPlacementStatus PLACED
  lappend sram_buffers $buffer

  [$buffer findITerm A] connect [lindex $root 0]
  estimate_sram_clock_wires
  set added [expr {[get_property [get_pins $pin_name] arrival_max_rise] - [lindex $root 1]}]

  set candidates {}
  foreach tap $taps {
    lappend candidates [list {*}$tap [expr {abs([lindex $tap 1] + $added - $target)}]]
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 2 $candidates] 0 [expr {$tries - 1}]] {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $candidate 0]
    estimate_sram_clock_wires
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
      set best [list [lindex $candidate 0] $arrival]
    }
  }
  lassign $best tap_net arrival
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $tap_net
  puts [format "%s on %s: %.0f ps, mean register arrival %.0f ps" $sram_name [$tap_net getName] $arrival $target]
  incr index
}
global_connect
detailed_placement

# The buffers stay where the wires were estimated.
foreach buffer $sram_buffers {
  $buffer setPlacementStatus FIRM
}
estimate_sram_clock_wires
report_clock_skew
foreach net [get_nets sram_clock_*] {
  set pin [get_pins -of_objects $net -filter "direction==input"]
  puts [format "%s: arrival %.0f ps, slew %.0f ps at SS" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}

# REPAIR
# The flow bars every SDF cell so that synthesis maps no scan flop, which also kept the resizer from
# upsizing them: rd_q drove its loads from SDFHx1 at 251 ps of slew and set the worst setup path
# (bank-route-2). The stronger scan flops are freed for repair.
unset_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]

# Slews at the routed bank came out up to 50 ps above the 320 ps limit at SS with a 20% margin
# (bank-route-2), most on the scan enables of rd_q, and repair after global route stalls, so slew is
# repaired here with a wider margin.
repair_design -slew_margin 35 -cap_margin 10 -verbose
repair_timing_helper
detailed_placement
check_placement -verbose
