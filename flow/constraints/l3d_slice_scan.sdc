# SCAN ENABLE
# scan_en is constant in the at-speed modes and changes only around shift, which runs at 10 ns. The
# flow times every mode at 1 ns, where the buffer tree from scan_en to the 4,300 SE pins of the top
# took about 1.5 ns and blocked setup repair, so there scan_en arrives nine cycles early and keeps
# the setup time it has in shift. Its hold check is unchanged.
if {$mode eq "flow"} {
  set scan_enable_budget [expr {-9 * $period}]
} else {
  set scan_enable_budget $budget
}
set_input_delay {*}$outside -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# SCAN CHAINS
# The flow's union of modes times the scan inputs at 1 ns as well. Those of the banks' chains pass
# the bank's hold delay before the first flop and missed by 250 ps there, so in the flow they get
# the same early arrival as scan_en. Their hold check is unchanged.
if {$mode eq "flow"} {
  set scan_input_budget [expr {-9 * $period}]
} else {
  set scan_input_budget $budget
}
set_input_delay {*}$outside -max $scan_input_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
