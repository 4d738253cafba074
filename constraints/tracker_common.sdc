# CLOCK
if {$sdc_mode in {func flow}} {
  set period 1017.25
} else {
  set period 10000.0
}
create_clock -name clk -period $period -waveform [list 0 [expr {$period / 2}]] [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_max_transition -clock_path 60 [all_clocks]  ;# ps, every pin of the clock network

# CASE ANALYSIS
switch $sdc_mode {
  func {
    # Test logic off
    set_case_analysis 0 [get_ports test_mode]
    # Functional data into every flop
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Test logic on
    set_case_analysis 1 [get_ports test_mode]
    # scan_en switches as in capture, because STA would stop the rising
    # clock edge at the clock gates if it were held at 1.
  }
  capture {
    # Test logic on
    set_case_analysis 1 [get_ports test_mode]
  }
}

# DRIVERS AND LOADS
if {$sdc_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# PORT BUDGETS
# Every data port of the partition faces a register of the top across one
# channel. re_*, est_* and cfg_* leave registers beside the skew buffers, the
# estimate router and the shadows, and soft_* land in the merge FIFOs. The
# outside gets 35% of the period for the clock-to-output of that register, a
# buffered wire past at most one partition and the setup at the far end, and
# the partition keeps 65% (661 ps at 983.04 MHz).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_share 0.35

proc budget_inputs {outside delay ports} {
  set_input_delay {*}$outside -max $delay $ports
  set_input_delay {*}$outside -min 0 $ports
}

proc budget_outputs {outside delay ports} {
  set_output_delay {*}$outside -max $delay $ports
  set_output_delay {*}$outside -min 0 $ports
}

# RE
budget_inputs $outside [expr {$port_share * $period}] \
  [get_ports {re_valid re_carrier* re_data* re_symbol* re_subcarrier*}]

# ESTIMATES
budget_inputs $outside [expr {$port_share * $period}] \
  [get_ports {est_valid est_carrier* est_pair* est_last est_data*}]
budget_outputs $outside [expr {$port_share * $period}] [get_ports est_ready]

# LLR
budget_outputs $outside [expr {$port_share * $period}] [get_ports soft_*]

# CONTROL
budget_inputs $outside [expr {$port_share * $period}] \
  [get_ports {rst_n re_active cfg_*}]

# TEST
budget_inputs $outside [expr {$port_share * $period}] [get_ports scan_in*]
budget_outputs $outside [expr {$port_share * $period}] [get_ports scan_out*]
# In the test modes the top passes scan_en on up to 8 ns after this
# partition's edge, for partition 0, whose edge comes first (Helvite-CHEST
# specification, Scan enable timing).
if {$sdc_mode in {shift capture}} {
  budget_inputs $outside 8000 [get_ports scan_en]
}
if {$sdc_mode eq "flow"} {
  budget_inputs $outside [expr {$port_share * $period}] [get_ports scan_en]
  # test_mode is set before a test and then held, so it counts as settled
  # at the clock edge.
  budget_inputs $outside 0 [get_ports test_mode]
}
