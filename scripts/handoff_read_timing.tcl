# Reads one level's hand-off netlist, SPEF and constraints of one mode at
# one corner in sta, with the partition by its hand-off Liberty.
# sta has no thread setting, which flow/setup.tcl makes.
proc set_thread_count {count} {}
source flow/setup.tcl
set views_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set misses 0

proc reading {item file command} {
  sta::redirect_string_begin
  set failed [catch { uplevel #0 $command } message]
  set text [sta::redirect_string_end]
  set faults [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $text]
  if {$failed} { lappend faults $message }
  verdict $item $file $faults
}

proc verdict {item file faults} {
  if {![llength $faults]} {
    puts "views-check: ok $item $file"
    return
  }
  incr ::misses
  puts "views-check: MISS $item $file"
  foreach fault [lrange $faults 0 19] { puts "views-check:   $fault" }
  if {[llength $faults] > 20} { puts "views-check:   and [expr {[llength $faults] - 20}] more" }
}

# LIBRARIES
# The kit's own warnings are left to the kit.
set partitions $blocks
set blocks {}
set libraries [library_files $corner]
foreach file $libraries { read_liberty $file }
foreach block $partitions {
  set file $views_dir/${block}_$corner.lib
  lappend libraries $file
  reading liberty $file [list read_liberty $file]
}

# NETLIST
set netlist $views_dir/$design.v
reading netlist $netlist [list read_verilog $netlist]
reading link $netlist [list link_design $design]

# PARASITICS
# A driver left unannotated is a miss unless its pin is left open.
set spef $views_dir/${design}_$corner.spef
reading spef $spef [list read_spef $spef]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set faults {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $pin] || ([llength $net] &&
      ([llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]))} {
    lappend faults "$name drives a net without parasitics"
  }
}
verdict annotation $spef $faults

# CONSTRAINTS
# sta keeps one mode a session.
set sdc $views_dir/${design}_$mode.sdc
reading sdc $sdc [list read_sdc $sdc]
# A slack past a second is an end that no clock reaches.
proc slack {side} {
  set value [sta::worst_slack $side]
  expr {abs($value) < 1e6 ? [format %.2f $value] : "none"}
}
puts "views-check: figure $design $mode $corner setup [slack -max] hold [slack -min] (ps)"

# OWN VIEW
# Read last, so that the netlist was linked without it.
set file $views_dir/${design}_$corner.lib
reading liberty $file [list read_liberty $file]

puts "views-check: done misses $misses"
