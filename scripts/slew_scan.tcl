# Data pins over eco_data_slew at SS, in func mode alone, as sign-off times
# one corner at a time. A session with every mode and corner read a hold
# cell that the power recovery had taken to RVT at its SLVT slew, 221.8 ps
# where this one read 318.2 ps and sign-off 323.6 ps (R28).
source flow/setup.tcl
set ::clock_tree_built 1
load_modes $::env(SCAN_DB) {func} slow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc -mode func constraints/${design}_func.sdc
set_mode func
set_max_transition $eco_data_slew [current_design]
with_output_to_variable text { report_check_types -max_slew -violators }
set count 0
foreach {match pin slew} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $text] {
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {![llength $net]} continue
  set db_net [[ord::get_db_block] findNet [get_full_name $net]]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} continue
  puts "SLOW $pin [get_full_name $net] $slew"
  incr count
}
puts "slew scan: $count data pins over $eco_data_slew ps at SS"
