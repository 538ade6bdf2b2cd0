# CLOCK
create_clock -name clk -period 1000 [get_ports clk]

# VARIATION
# No driving cell here: write_timing_model would count it into every arc of the view.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
