# scan_en changing 9.9 ns after the clock leaves the tree too little of the 10 ns shift period, so
# the scan enable check must fail on it.
set_input_delay -clock clk -max 9900 [get_ports scan_en]
