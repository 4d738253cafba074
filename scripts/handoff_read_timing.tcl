# Reads one level's hand-off netlist, SPEF and constraints of one mode at
# one corner in sta, with the partition by its hand-off Liberty.
# sta has no thread setting, which flow/setup.tcl makes.
proc set_thread_count {count} {}
source flow/setup.tcl
set views_dir $::env(VIEWS_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set misses 0

source scripts/handoff_sta_reading.tcl

# LIBRARIES
# The kit's own warnings are left to the kit.
set partitions $blocks
set blocks {}
set libraries [library_files $corner]
foreach file $libraries { read_liberty $file }
foreach block $partitions {
  set file $views_dir/${block}${build_suffix}_$corner.lib
  lappend libraries $file
  reading liberty $file [list read_liberty $file]
}

# NETLIST
set netlist $views_dir/$level.v
reading netlist $netlist [list read_verilog $netlist]
reading link $netlist [list link_design $design]

# PARASITICS
# A driver left unannotated is a miss unless its pin is left open.
set spef $views_dir/${level}_$corner.spef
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
set sdc $views_dir/${level}_$mode.sdc
reading sdc $sdc [list read_sdc $sdc]
proc slack {side} {
  set value [sta::worst_slack $side]
  expr {abs($value) < 1e6 ? [format %.2f $value] : "none"}
}
puts "views-check: figure $design $mode $corner setup [slack -max] hold [slack -min] (ps)"

# TEST MODE PORTS
# The port budgets count from the clock's arrival at a pin inside the top,
# which a chip-level run through the top's own view can't see. The arrival
# that this run takes at each such pin is given with the slacks, late for
# -max and early for -min delays, so that the read-back can put it into the
# delays as a number.
if {$design eq "chest" && $mode ne "func"} {
  report_scan_ports $mode
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set references [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text]
  set measured {}
  foreach {match clock pin} $references {
    if {[dict exists $measured $clock,$pin]} continue
    dict set measured $clock,$pin 1
    set edge [sta::time_sta_ui [lindex [[sta::find_clock $clock] waveform] 0]]
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times {}
    foreach side {max min} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
      if {$path eq "NULL"} {
        lappend times none
      } else {
        lappend times [format %.3f [expr {[sta::time_sta_ui [$path arrival]] - $edge}]]
      }
    }
    puts "views-check: reference $clock late [lindex $times 0] early [lindex $times 1] $pin"
  }
}

# OWN VIEW
# Read last, so that the netlist was linked without it.
set file $views_dir/${level}_$corner.lib
reading liberty $file [list read_liberty $file]

puts "views-check: done misses $misses"
