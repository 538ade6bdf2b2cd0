# The top's four scan chains, stitched by placed location. The spine is cut into four strips along x
# with equal flop counts, chain 0 the westmost. Each chain starts at the end of its strip nearer the
# middle of the die, where its pins are, runs outward along the lower half of the strip and comes
# back along the upper half. SDFH has only QN, so the data invert at every stage of a chain.

set block [ord::get_db_block]
set chain_count 4
set chain_limit 1500

# FLOPS BY LOCATION
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]
if {$flop_count > $chain_count * $chain_limit} {
  error "$flop_count flops do not fit in $chain_count chains of $chain_limit"
}
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

# PORT NETS
# Ports are buffered before placement: a chain starts after the input buffer of scan_in and ends at
# the input of the output buffer of scan_out.
proc port_side_net {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          return [$output getNet]
        }
      }
    }
  }
  return $net
}

proc scan_out_load {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          return $input
        }
      }
    }
  }
  return $bterm
}

# STITCH
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $chain_count}]
  set strip [lsort -integer -index 2 [lrange $flops $start [expr {$end - 1}]]]
  set half [expr {[llength $strip] / 2}]
  set strip_middle [lindex [lindex $flops [expr {($start + $end) / 2}]] 1]
  if {$strip_middle < $die_middle} {
    set outward -decreasing
    set homeward -increasing
  } else {
    set outward -increasing
    set homeward -decreasing
  }
  set order [concat [lsort -integer $outward -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
                    [lsort -integer $homeward -index 1 [lrange $strip $half end]]]

  # A chain must not end on the first stage of the reset synchroniser, whose output would then
  # reach a port before it has settled.
  if {[string match {u_reset_sync/meta_q*} [[lindex $order end 0] getName]]} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }

  set previous [port_side_net "scan_in\[$chain\]"]
  foreach flop $order {
    set scan_input [[lindex $flop 0] findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[[lindex $flop 0] findITerm QN] getNet]
  }

  # The RTL ties scan_out low. The tie leaves with its last load.
  set load [scan_out_load "scan_out\[$chain\]"]
  set tied [$load getNet]
  $load disconnect
  $load connect $previous
  if {[llength [$tied getITerms]] + [llength [$tied getBTerms]] == 1} {
    foreach iterm [$tied getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $tied
  }

  puts "Scan chain $chain: [llength $order] flops, last [[lindex $order end 0] getName]"
  set start $end
}

# SCAN OUTPUTS
# The RTL ties scan_out low, but a chain ends on a data flop, twelve of them with no reset, so the
# netlists' scan_out stayed unknown after reset (netlist-checks-1). Every scan_out port, the banks'
# chains too, passes its chain's end only while scan_en is high and is low otherwise, as in the RTL.
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_enable [port_side_net scan_en]
set gates 0
set port_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$bterm getName]]} {
    continue
  }
  set load [scan_out_load [$bterm getName]]
  set chain_end [$load getNet]
  set gated [odb::dbNet_create $block "[string map {[ _ ] {}} [$bterm getName]]_gated"]
  set gate [odb::dbInst_create $block $gate_master "[string map {[ _ ] {}} [$bterm getName]]_gate"]
  $load disconnect
  $load connect $gated
  [$gate findITerm A] connect $chain_end
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated
  lassign [$bterm getFirstPinLocation] found x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr gates
  # The top's own chains end at scan_out ports that the RTL ties low, so they have no port buffer,
  # and the gate drove the port itself (sign-off's port buffer check, release-1). Such a port gets
  # a buffer of its own beside its gate.
  if {[string match *dbBTerm* $load]} {
    set port_net [odb::dbNet_create $block "[string map {[ _ ] {}} [$bterm getName]]_port"]
    set buffer [odb::dbInst_create $block $port_buffer_master "[string map {[ _ ] {}} [$bterm getName]]_buffer"]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr port_buffers
  }
}
if {$gates != 36} {
  error "gated $gates scan_out ports, expected 36"
}
puts "scan_out ports: $gates gated, $port_buffers given a buffer"
