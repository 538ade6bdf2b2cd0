# MODE
# Sign-off names the mode. The flow times the union of all four at the functional clock, with
# scan_en and bist_mode left free, so that shift and BIST paths get hold repair as well.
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
switch $mode {
  func {
    # Functional operation: scan flops take D and the SRAM pins come from the functional path.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports bist_mode]
  }
  mbist {
    # At-speed MBIST: the collars drive the SRAM pins, scan is off.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports bist_mode]
  }
  capture {
    # Scan capture at speed: flops take D, either source of the SRAM pins can be live.
    set_case_analysis 0 [get_ports scan_en]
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

# The SRAM has a typical view only, so its own delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
# Inputs come from steer_q through buffers alone and arrive by 500 ps, which leaves the bank
# room for its input muxes. Outputs must leave by 400 ps, since the return merge at the top
# takes the other 600 ps.
if {$mode eq "shift"} {
  set input_budget [expr {0.4 * $period}]
  set output_budget [expr {0.4 * $period}]
} else {
  set input_budget 500
  set output_budget 600
}
# Inputs change no earlier than 40 ps after that mean, in every mode: the top holds its broadcast
# that long against the bank's view, and the bank needs no hold cells at its pins. With a minimum
# of zero, the bank put an HB4 delay cell at its broadcast inputs, 535 ps at SS in flat timing
# behind the top's long wire (Specification, Timing budgets; Design review, R21).
set input_hold_budget 40

# DEMAND ACCESS AND RESET
set command_ports [get_ports {cmd_* rst}]
set_input_delay {*}$outside -max $input_budget $command_ports
set_input_delay {*}$outside -min $input_hold_budget $command_ports

# MAINTENANCE
set_input_delay {*}$outside -max $input_budget [get_ports {mnt_valid mnt_op* mnt_set*}]
set_input_delay {*}$outside -min $input_hold_budget [get_ports {mnt_valid mnt_op* mnt_set*}]
set_output_delay {*}$outside -max $output_budget [get_ports {mnt_done mnt_status*}]
set_output_delay {*}$outside -min 0 [get_ports {mnt_done mnt_status*}]

# RESPONSE
set_output_delay {*}$outside -max $output_budget [get_ports rsp_*]
set_output_delay {*}$outside -min 0 [get_ports rsp_*]

# BIST
set bist_inputs [get_ports {bist_mode bist_op* bist_addr* bist_background* bist_invert bist_clear}]
set_input_delay {*}$outside -max $input_budget $bist_inputs
set_input_delay {*}$outside -min $input_hold_budget $bist_inputs
set_output_delay {*}$outside -max $output_budget [get_ports {bist_fail bist_fail_addr*}]
set_output_delay {*}$outside -min 0 [get_ports {bist_fail bist_fail_addr*}]
