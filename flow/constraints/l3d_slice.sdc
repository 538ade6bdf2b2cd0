# MODE
# Sign-off names the mode. The flow times the union of all four at the functional clock, with
# scan_en and the MBIST select left free, so that shift and BIST paths get hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func mbist shift capture flow}} {
  error "unknown mode $mode"
}

# CLOCK
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# In the at-speed modes the scan inputs reach only the SI pins at the head of each chain, which
# scan_en masks, so they are held too. The banks' views carry their scan_in arcs whatever the mode,
# and chains 4 to 35 run straight from the ports into the banks (-252 ps at SS, slice-route-2).
set scan_inputs [get_ports scan_in*]

# The MBIST select has no port. It is the sequencer's running register, which steers the SRAM pins
# at the bist_mode pin of every bank, so it is held at those pins: synthesis names the flop after
# whichever of its outputs it keeps, and whether QN reads the select or its inverse follows mapping.
set bist_select [get_pins u_bank*/bist_mode]

switch $mode {
  func {
    # Functional operation: scan flops take D and the SRAM pins come from the functional path.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 $scan_inputs
    set_case_analysis 0 $bist_select
  }
  mbist {
    # At-speed MBIST: the collars drive the SRAM pins, scan is off.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 $scan_inputs
    set_case_analysis 1 $bist_select
  }
  capture {
    # Scan capture at speed: flops take D, either source of the SRAM pins can be live.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 $scan_inputs
  }
  shift {
    # Scan shift at 100 MHz: every flop takes its scan input.
    set_case_analysis 1 [get_ports scan_en]
  }
}

# VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The banks' timing views give their input pins no slew limit, and their setup arcs take no account
# of the input slew. A broadcast net into four banks reached 1,437 ps at a bank pin, whose input
# buffer then took 167.5 ps against the view's 88 ps (release-4, flat timing -121.7 ps). The
# library's own limit of 320 ps is set for every pin, bank pins included.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$mode eq "shift"} {
  set budget [expr {0.4 * $period}]
  set ring_budget [expr {0.4 * $period}]
} else {
  set budget 400
  set ring_budget 500
}

# REQUEST
set request_ports [get_ports {req_*}]
set_input_delay {*}$outside -max $budget $request_ports
set_input_delay {*}$outside -min 0 $request_ports

# RETURN
set return_ports [get_ports {ret_*}]
set_output_delay {*}$outside -max $budget $return_ports
set_output_delay {*}$outside -min 0 $return_ports

# DISABLE REQUEST
set_input_delay {*}$outside -max $budget [get_ports dis_ready]
set_input_delay {*}$outside -min 0 [get_ports dis_ready]
set_output_delay {*}$outside -max $budget [get_ports {dis_valid dis_line*}]
set_output_delay {*}$outside -min 0 [get_ports {dis_valid dis_line*}]

# RING
set_input_delay {*}$outside -max $ring_budget [get_ports ring_in*]
set_input_delay {*}$outside -min 0 [get_ports ring_in*]
set_output_delay {*}$outside -max $ring_budget [get_ports ring_out*]
set_output_delay {*}$outside -min 0 [get_ports ring_out*]

# RESET
# rst_n is asynchronous and enters only through the two-flop synchroniser u_reset_sync, so it is
# bounded in delay rather than timed against clk, and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
