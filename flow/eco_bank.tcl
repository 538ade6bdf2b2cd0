# SRAM FIELD
# The nets to and from the SRAMs, and the cells on them, stay as routed. Where the ECO's detailed route
# had redone such nets, it put their M5 wires beside the 0.12 um wires of the SRAM clock nets closer
# than the deck allows for that width, which the router did not count (34 spacing errors in sign-off,
# bank-eco-1).
set kept 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    $net setDoNotTouch 1
    foreach other [$net getITerms] {
      if {![[[$other getInst] getMaster] isBlock]} {
        [$other getInst] setDoNotTouch 1
        incr kept
      }
    }
  }
}
eco_log "$kept cell pins on SRAM nets kept as they are"
