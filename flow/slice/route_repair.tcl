# REPAIR ON GLOBAL ROUTE
# With the flow's repair after global route off, the top's last repair ran on placement estimates:
# global route then read -68.9 ps of setup and sign-off -120.9 ps at SS, hold -34.1 ps at SS and
# -26.2 ps at FF, and 252 slew misses (slice-route-4). Global route now ends with no overflow, so the
# repair runs here on its parasitics, with the margins that extraction took from the last top, and
# the changed nets get incremental routes. The stock command stands under its own name, since
# global_route.tcl skips the flow's incremental calls.
unset_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]
estimate_parasitics -global_routing
# The HB delay cells are kept for hold repair, as in the tree stage (cts_repair.tcl).
set delay_cells [get_lib_cells HB*]
set_dont_use $delay_cells
repair_design -slew_margin 30 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 50 -repair_tns 100 -verbose
unset_dont_use $delay_cells

# Output port buffers stay as sized, as in the tree stage (cts_repair.tcl).
set port_buffers [get_cells -quiet output*]
set_dont_touch $port_buffers
repair_timing -hold -hold_margin 25 -verbose
unset_dont_touch $port_buffers

l3d_stock_global_route -start_incremental
detailed_placement
l3d_stock_global_route -end_incremental -verbose

# CLOCK TRIM
# The trim runs last. Its trial resizes leave parasitics pending that the repair refuses (EST-0104
# when the trim ran first), while the estimate that the trim itself reads takes them.
source [file join [file dirname [info script]] clock_balance.tcl]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
detailed_placement
check_placement -verbose
