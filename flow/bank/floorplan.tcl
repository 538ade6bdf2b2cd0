# The bank is a logic band along the south (port) edge and an SRAM field at the far edge: an upper
# row of five macros and a lower row of four, each 16.72 x 42 um with its pins on one vertical M4 edge.
# Columns are mirrored in pairs so that two pin edges face one routing channel.
#
# A macro blocks M1 to M4, so a channel is the only way out of a pin and M5 is the only layer over
# a macro. Routing gaps above each row let a net leave its channel sideways on M2 and M4 and drop
# to the band on M5 over the macros, so a channel carries each net only to the nearest gap.
#
#   x:  C0 (MY) | channel A | C1 (R0) C2 (MY) | channel B | C3 (R0) | channel C | C4 (R0)
#
# C0 and C4 lie flush with the west and east edges. The lower row has no macro in C1: that slot
# joins channel A, which serves the two westmost columns, into one wide path down to the band.
#
# BAND HEIGHT (from the synthesized netlist)
#   standard cells after synthesis, 13,688 cells                 1,936.8 um2
#   scan: 2,270 flops DFFHQNx1 -> SDFHx1 at +0.0729 um2            +165.5 um2
#   port buffers: 1,182 BUFx2 at 0.0729 um2                         +86.2 um2
#   hold: five BUFx2 on each of the 666 SRAM inputs                +242.8 um2
#   cell area to plan for                                         2,431.3 um2
#   rows for 54% utilisation              2,431.3 / 0.54   =      4,502.4 um2
#   band height                           4,502.4 / 108.0  =        41.69 um
#   up to whole 0.54 um row pairs, 78 pairs                =        42.12 um   (53.4%)
#   less the row pair under the core (CORE_AREA), 77 pairs  =        41.58 um   (54.1%)
#
# OUTLINE
#   width   5 x 16.72 + 3 channels of about 8.1            =       108.0 um   (250 x 0.432)
#   lower macro row at the first 2.16 um step 4 um above the band     47.52 um   (gap 5.40 um)
#   upper row at the first 2.16 um step 6 um above the lower row      97.20 um   (gap 7.68 um)
#   top gap                                                          4.32 um
#   height, up to a whole row pair     97.20 + 42 + 4.32   =       143.64 um   (266 x 0.54)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Macro corners sit on 0.432 um in x (site and M5 pitch) and on 2.16 um in y (row and M4 pitch), so
# that their M4 pins line up with the M4 tracks.
set grid_x 0.432
set grid_y 2.16
set sram_width 16.72
set sram_height 42.0

# BAND
# The rows start a row pair above the south edge, since a rail on the edge lies half outside the die
# and gets no vias. The band still ends at 42.12 um: with the gap above it cut to 4.86 um, global
# route held at about 100 overflow in the channel mouths (bank-route-2).
set band_height 42.12
set band_top [expr {round($band_height * $dbu)}]
set row_gap 6.0
set top_gap 4.32
set band_gap 4.0
set lower_y [expr {ceil(($band_height + $band_gap) / $grid_y) * $grid_y}]
set upper_y [expr {ceil(($lower_y + $sram_height + $row_gap) / $grid_y) * $grid_y}]
if {abs($die_height - ceil(($upper_y + $sram_height + $top_gap) / 0.54) * 0.54) > 0.001} {
  error "outline height $die_height does not follow from a band of $band_height um"
}

# COLUMNS
set channel [expr {($die_width - 5 * $sram_width) / 3}]
set column_x(0) 0.0
set column_x(1) [expr {round(($sram_width + $channel) / $grid_x) * $grid_x}]
set column_x(2) [expr {ceil(($column_x(1) + $sram_width) / $grid_x) * $grid_x}]
set column_x(3) [expr {round(($column_x(2) + $sram_width + $channel) / $grid_x) * $grid_x}]
set column_x(4) [expr {floor(($die_width - $sram_width) / $grid_x) * $grid_x}]
array set column_orient {0 MY 1 R0 2 MY 3 R0 4 R0}

# MACROS
# Upper row first, west to east, then the lower row, in the order of the instance names.
set slots {}
foreach column {0 1 2 3 4} {
  lappend slots [list $column $upper_y]
}
foreach column {0 2 3 4} {
  lappend slots [list $column $lower_y]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != [llength $slots]} {
  error "expected [llength $slots] SRAM macros, found [llength $macros]"
}

foreach name $macros slot $slots {
  lassign $slot column y
  place_macro -macro_name $name -location [list $column_x($column) $y] \
    -orientation $column_orient($column)
  [$block findInst $name] setPlacementStatus FIRM
}

# ROWS
# Only the band keeps rows: the channels are for wiring alone, since rows that narrow get no taps.
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $band_top} {
    odb::dbRow_destroy $row
  }
}

# KEEP-OUTS
# Placement blockages over the macro halo strip, the three channels, the empty slot and the gaps.
set keepouts [list \
  [list 0 $band_height $die_width $lower_y] \
  [list $sram_width $lower_y $column_x(1) $die_height] \
  [list [expr {$column_x(2) + $sram_width}] $lower_y $column_x(3) $die_height] \
  [list [expr {$column_x(3) + $sram_width}] $lower_y $column_x(4) $die_height] \
  [list $column_x(1) $lower_y [expr {$column_x(1) + $sram_width}] [expr {$lower_y + $sram_height}]] \
  [list 0 [expr {$lower_y + $sram_height}] $die_width $upper_y] \
  [list 0 [expr {$upper_y + $sram_height}] $die_width $die_height]]
foreach box $keepouts {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

puts [format "Bank floorplan: band %.2f um, macro rows at %.2f and %.2f um, channels %.3f %.3f %.3f um" \
  $band_height $lower_y $upper_y [expr {$column_x(1) - $sram_width}] \
  [expr {$column_x(3) - $column_x(2) - $sram_width}] [expr {$column_x(4) - $column_x(3) - $sram_width}]]
