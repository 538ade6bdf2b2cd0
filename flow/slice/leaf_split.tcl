# WIDE LEAVES
# The tree builder's sink clusters have no hard diameter. One leaf net of the register tree drove four
# u_ring_east flops at the east edge and three u_steer flops about 150 um west of them: 98.3 ps of
# clock slew at TT against the 60 ps limit (slice-route-4, slice-signoff-3). A cluster size or diameter
# given to the builder made more such leaves on the placed top, not fewer (runs/slice-clock-2.rst).
# A leaf whose sinks span more than the limit, in x plus y, is cut at the widest gap along its longer
# side. Each part gets its own buffer of the leaf's master at its centre, both driven from the leaf
# buffer's input net, so that the level count stays as built.
proc split_wide_leaves {limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$limit_um * $dbu}]
  set split 0
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {$driver eq "" || [llength $sinks] < 2} {
      continue
    }
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {$width + $height <= $limit} {
      continue
    }

    # The cut: the widest gap between neighbours along the longer side.
    set axis [expr {$width >= $height ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $sinks]} {incr index} {
      set gap [expr {[lindex $sinks $index $axis] - [lindex $sinks [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
    set parts [list [lrange $sinks 0 [expr {$cut - 1}]] [lrange $sinks $cut end]]

    set leaf_buffer [$driver getInst]
    set master [$leaf_buffer getMaster]
    set input [[$leaf_buffer findITerm A] getNet]
    if {$input eq "NULL"} {
      error "leaf buffer [$leaf_buffer getName] has no input net"
    }
    set new_net [odb::dbNet_create $block "[$net getName]_split"]
    $new_net setSigType CLOCK
    set new_buffer [odb::dbInst_create $block $master "[$leaf_buffer getName]_split"]
    [$new_buffer findITerm A] connect $input
    [$new_buffer findITerm Y] connect $new_net
    foreach sink [lindex $parts 1] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $new_net
    }

    # Each buffer stands at the centre of its part; detailed placement legalizes both.
    foreach buffer [list $leaf_buffer $new_buffer] part $parts {
      set sum_x 0
      set sum_y 0
      foreach sink $part {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set x [expr {$sum_x / [llength $part] - [$master getWidth] / 2}]
      set y [expr {$sum_y / [llength $part] - [$master getHeight] / 2}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    puts [format "Leaf %s: %d sinks over %.1f um split %d and %d" [$net getName] [llength $sinks] \
      [expr {double($width + $height) / $dbu}] [llength [lindex $parts 0]] [llength [lindex $parts 1]]]
    incr split
  }
  puts "Split $split leaf nets wider than $limit_um um"
  return $split
}
