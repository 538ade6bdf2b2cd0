# SCAN ENABLE
# In the flow, scan_en gets the whole cycle for setup. It is constant in the at-speed modes and has
# 6 ns in shift, so only its hold needs repair there, and a tight setup budget would block that.
if {$mode eq "flow"} {
  set scan_enable_budget 0
} else {
  set scan_enable_budget $input_budget
}
set_input_delay {*}$outside -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$outside -min $input_hold_budget [get_ports scan_en]

# SCAN CHAINS
# The chain inputs get sign-off's budgets in every mode, the flow's too: sign-off times the first flop
# of each chain against the 500 ps input budget in func, mbist and capture and against the 40 ps hold
# budget in all modes, so the flow's hold repair must see the setup that its delay cells cost there.
# The chain outputs carry data only in shift, which sign-off times at 100 MHz; the flow's 1 GHz clock
# would otherwise size the last flop of each chain for a budget it never has to meet.
set_input_delay {*}$outside -max $input_budget [get_ports scan_in*]
set_input_delay {*}$outside -min $input_hold_budget [get_ports scan_in*]
if {$mode eq "flow"} {
  set scan_chain_budget 0
} else {
  set scan_chain_budget $output_budget
}
set_output_delay {*}$outside -max $scan_chain_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
