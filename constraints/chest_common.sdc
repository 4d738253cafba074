# CLOCKS
set core_period 1017.25
set ring_period 10000.0
set scan_period 10000.0
set tracker_chains [llength [get_pins u_tracker0/scan_in*]]

if {$sdc_mode in {func flow}} {
  create_clock -name clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports clk]
  create_clock -name ring_clk -period $ring_period -waveform [list 0 [expr {$ring_period / 2}]] [get_ports ring_clk]
} else {
  create_clock -name scan_clk_top -period $scan_period -waveform [list 0 [expr {$scan_period / 2}]] [get_ports scan_clk_top]
  foreach part {0 1 2 3} {
    set rise [expr {2000.0 * ($part + 1)}]
    create_clock -name scan_clk_part$part -period $scan_period \
      -waveform [list $rise [expr {$rise + $scan_period / 2}]] [get_ports scan_clk_part$part]
  }
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_max_transition -clock_path 60 [all_clocks]  ;# ps, every pin of the clock network

# CASE ANALYSIS
switch $sdc_mode {
  func {
    # Clock muxes pass clk and ring_clk
    set_case_analysis 0 [get_ports test_mode]
    # Functional data into every flop
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Clock muxes pass the staggered scan clocks
    set_case_analysis 1 [get_ports test_mode]
    # scan_en is not held at 1. Held there, STA passes only the falling
    # edge through the kit's clock gates, whose rising arc gives way to the
    # conditional one, and no flop behind a gate is timed. Shift is timed
    # with scan_en switching as in capture, which also times the functional
    # paths on the scan clocks.
  }
  capture {
    # Clock muxes pass the staggered scan clocks
    set_case_analysis 1 [get_ports test_mode]
  }
}

# DRIVERS AND LOADS
if {$sdc_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \
    [get_ports {clk ring_clk scan_clk_top scan_clk_part*}]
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
source /opt/signoff/sdc.tcl

proc budget_inputs {outside delay ports} {
  set_input_delay {*}$outside -max $delay $ports
  set_input_delay {*}$outside -min 0 $ports
}

proc budget_outputs {outside delay ports} {
  set_output_delay {*}$outside -max $delay $ports
  set_output_delay {*}$outside -min 0 $ports
}

# The top's own registers meet the data ports on clk and ring_clk in func
# mode and on scan_clk_top in the test modes.
if {$sdc_mode in {func flow}} {
  set core_outside [at_mean_arrival clk]
  set ring_outside [at_mean_arrival ring_clk]
  set core_clock_period $core_period
} else {
  set core_outside [at_mean_arrival scan_clk_top]
  set ring_outside $core_outside
  set core_clock_period $scan_period
}

# SAMPLES
budget_inputs $core_outside 400 [get_ports smp_* -filter "direction == input"]
budget_outputs $core_outside 400 [get_ports smp_* -filter "direction == output"]

# ESTIMATES
budget_inputs $core_outside 450 [get_ports dmrs_* -filter "direction == input"]
budget_outputs $core_outside 450 [get_ports dmrs_* -filter "direction == output"]

# LLR
budget_inputs $core_outside 500 [get_ports llr_* -filter "direction == input"]
budget_outputs $core_outside 500 [get_ports llr_* -filter "direction == output"]

# RING
budget_inputs $ring_outside 4000 [get_ports ring_in*]
budget_outputs $ring_outside 4000 [get_ports ring_out*]

# TEST
# Scan data ports get 35% of their clock's period outside, like the
# partition's own ports. Partition p's chains take its staggered clock in
# test modes, the top's chains take scan_clk_top.
# No register of the top takes a partition's scan clock, so at_mean_arrival
# would count that budget from the clock's edge at the port, a whole tree
# ahead of the budget in func mode. It counts from the partition's clock pin
# instead, from which the partition's model times its registers.
set scan_share 0.35
set scan_width [llength [get_ports scan_in*]]
for {set bit 0} {$bit < $scan_width} {incr bit} {
  set part [expr {$bit / $tracker_chains}]
  if {$sdc_mode in {func flow}} {
    set scan_outside $core_outside
  } elseif {$part < 4} {
    set scan_outside [list -clock scan_clk_part$part -reference_pin [get_pins u_tracker$part/clk]]
  } else {
    set scan_outside $core_outside
  }
  budget_inputs $scan_outside [expr {$scan_share * $core_clock_period}] [get_ports "scan_in\[$bit\]"]
  budget_outputs $scan_outside [expr {$scan_share * $core_clock_period}] [get_ports "scan_out\[$bit\]"]
}
# SCAN ENABLE
# The tester switches scan_en between shift and capture late in the scan
# period, after the edges of all four partitions and before the top's next
# edge, so that every level takes the new value at its next edge
# (Helvite-CHEST specification, Scan enable timing). The window counts from
# the mean arrival of scan_clk_top at the top's registers, as the other port
# budgets do.
set scan_enable_early 8200.0            ;# ps after the edge of scan_clk_top
set scan_enable_late 8900.0             ;# ps
if {$sdc_mode in {shift capture}} {
  set_input_delay {*}$core_outside -max $scan_enable_late [get_ports scan_en]
  set_input_delay {*}$core_outside -min $scan_enable_early [get_ports scan_en]
  # Each partition takes a change in the window at its edge of the next
  # period, because its edge of the same period comes before the window. Its
  # hold is checked against that earlier edge.
  set_multicycle_path -setup 2 -end -from [get_ports scan_en] \
    -to [get_clocks {scan_clk_part0 scan_clk_part1 scan_clk_part2 scan_clk_part3}]
}

# test_mode selects the clock muxes and is held through a test. It gets no
# delay in the flow, where one counted from the tree that it selects would
# loop through the tree. Its nets still get repairs for slew.
if {$sdc_mode eq "flow"} {
  budget_inputs $core_outside [expr {$scan_share * $core_period}] [get_ports scan_en]
  # The ring's flops see scan_en only in the test modes, where it is held,
  # and the crossing bound would count the core tree's latency into it.
  set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# RESETS
# rst_n and ring_rst_n are asynchronous to every clock and meet only the
# first stage of their reset synchronizers. Their paths are bounded to one
# core period, clock latency aside, and carry no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n ring_rst_n}]
# An asynchronous input has no hold check, and the bound above stays.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CROSSINGS
if {$sdc_mode in {func flow}} {
  # The ring and the core exchange synchronized request and acknowledge
  # levels and data held stable behind them (Helvite-CHEST specification,
  # Configuration and status crossing). Paths from core to ring are bounded
  # to one core period, clock latency aside.
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
  # The same bound from ring to core.
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
  # No hold check across the asynchronous clocks, and the bounds above stay.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  # The same, from ring to core.
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}
