# Times the top as one cell of its test-mode Liberty view in a chip-level
# wrapper, with the mode's constraints as rewritten for the wrapper.
proc set_thread_count {count} {}
source flow/setup.tcl
set views_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set misses 0

source scripts/handoff_sta_reading.tcl

# LIBRARIES
# The kit gives the driving cells of the constraints.
set blocks {}
foreach file [library_files $corner] { read_liberty $file }
set view $views_dir/${level}_${mode}_$corner.lib
reading liberty $view [list read_liberty $view]

# WRAPPER
set netlist $::env(WRAPPER_NETLIST)
reading netlist $netlist [list read_verilog $netlist]
reading link $netlist [list link_design ${design}_chip]

# CONSTRAINTS
set sdc $::env(WRAPPER_SDC)
reading sdc $sdc [list read_sdc $sdc]
report_scan_ports $mode

puts "views-check: done misses $misses"
