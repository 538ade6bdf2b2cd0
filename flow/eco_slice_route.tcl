# NORTH CHANNELS
# The top's global route takes M2 to M6 out of the channels between the north banks, so that the north
# port wires keep to M7 over the banks. The incremental route of the ECO starts from a grid without that
# setting, and the north input wires that it routed again went round the banks (slice-eco-3). The flow's
# own script gives the setting here. It also wraps global_route for the flow's stage, where the
# incremental calls are skipped, so the stock command is put back.
source $::env(PRE_GLOBAL_ROUTE_TCL)
rename global_route {}
rename l3d_stock_global_route global_route
