# SRAM FIELD
# The nets to and from the SRAMs stay as routed unless a cell on them changes. Where the ECO's detailed
# route had redone such nets, it put their M5 wires beside the 0.12 um wires of the SRAM clock nets
# closer than the deck allows for that width, which the router did not count (34 spacing errors in
# sign-off, bank-eco-1). The cells on them stay free: kept cells stopped the repairs (RSZ-3006 and
# RSZ-3009).
set kept 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
      incr kept
    }
  }
}
eco_log "$kept SRAM nets kept as routed"
