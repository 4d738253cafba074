# SUMMARY
# Under plain tclsh the script only gathers the rows that the sessions left
# and prints them as one table. A session without a row did not finish.
if {[info commands read_liberty] eq ""} {
  set directory $::env(OUT_DIR)
  set slack_min $::env(SLACK_MIN)
  set status 0
  set rows {}
  foreach session $::env(SESSIONS) {
    if {![file exists $directory/$session.txt]} {
      puts "flat-timing: no result for $session, see $directory/$session.log"
      set status 1
      continue
    }
    set channel [open $directory/$session.txt]
    lappend rows [read $channel]
    close $channel
  }

  proc figure {value} { expr {[string is double -strict $value] ? [format %.1f $value] : $value} }
  set format "%-8s %-6s %10s %10s %10s %10s %12s %12s  %s"
  puts [format $format mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" "cross setup" "cross hold" verdict]
  foreach row $rows {
    dict with row {
      puts [format $format $mode $corner [figure $setup_wns] [figure $setup_tns] [figure $hold_wns] \
              [figure $hold_tns] [figure $crossing_setup] [figure $crossing_hold] $verdict]
      if {$verdict ne "PASS"} { set status 1 }
    }
  }
  puts "(ps; limit: every slack at least $slack_min ps)"

  puts "\nWorst path of each mode and corner:"
  foreach row $rows {
    foreach side {setup hold} {
      if {![dict exists $row ${side}_path]} { puts "flat-timing: no worst $side path in a row"; set status 1; continue }
      lassign [dict get $row ${side}_path] slack start end
      puts [format "  %-8s %-3s %-5s %8.1f  %s -> %s" [dict get $row mode] [dict get $row corner] $side $slack $start $end]
    }
  }

  puts "\nWorst paths across a partition boundary (each instance in the session logs):"
  foreach row $rows {
    foreach side {setup hold} {
      set worst {}
      foreach path [dict get $row crossings] {
        if {[lindex $path 0] eq $side && (![llength $worst] || [lindex $path 2] < [lindex $worst 2])} {
          set worst $path
        }
      }
      if {![llength $worst]} continue
      lassign $worst side instance slack start end
      puts [format "  %-8s %-3s %-5s %-11s %8.1f  %s -> %s" [dict get $row mode] [dict get $row corner] \
              $side $instance $slack $start $end]
    }
  }

  puts "flat-timing: [expr {$status ? "FAIL" : "PASS"}]"
  exit $status
}

# SESSION
# The other flat checks source this file with design_only set, and go on
# from the loaded and constrained design.
source flow/setup.tcl
# The partition is read as its netlist, never as its timing views.
set blocks {}
set mode $::env(MODE)
set corner $::env(CORNER)
set directory $::env(OUT_DIR)
foreach file [list $::env(TRACKER_NETLIST) $::env(CHEST_NETLIST) $::env(TRACKER_SPEF) $::env(CHEST_SPEF) $::env(SDC)] {
  if {![file exists $file]} { error "no $file" }
}
file mkdir $directory

# DESIGN
read_libraries [dict get {SS slow TT typical FF fast} $corner]
read_verilog $::env(TRACKER_NETLIST)
read_verilog $::env(CHEST_NETLIST)
link_design $design
set instances [lmap cell [get_cells * -filter "ref_name == tracker"] { get_full_name $cell }]
if {![llength $instances]} { error "no partition instance in $design" }
foreach instance $instances {
  if {![llength [get_cells $instance/*]]} { error "$instance holds no cells" }
}

# PARASITICS
read_spef $::env(CHEST_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(TRACKER_SPEF)
}
puts "parasitics: $::env(CHEST_SPEF), $::env(TRACKER_SPEF) for [join $instances {, }]"

# Outputs that drive nothing (unused carries and SRAM read bits) have no
# parasitics. A driver with loads and none means a SPEF that does not fit
# its netlist.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set bare 0
foreach line [split $report \n] {
  set name [string trim $line]
  if {[llength $name] != 1 || [llength [get_pins -quiet $name]] != 1} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} { incr bare }
}
if {$bare} { error "$bare loaded drivers without parasitics" }

# CONSTRAINTS
# The top's constraints count each partition's scan budgets from its clock
# pin. Flat, that is a pin of a module, which carries no arrival, so such a
# reference moves to the cell that the pin feeds inside the partition, a
# few picoseconds further along the same net.
# The other budgets count from the register nearest the mean clock arrival
# at the top's own registers. Flat, the partitions' registers would join
# that mean and move the reference (11 ps earlier at the 16-carrier top at FF,
# R24), so the reference is chosen again among the top's registers alone,
# by the same rule and arrivals as the constraints' own choice.
proc top_reference {clock} {
  global instances top_references
  if {[info exists top_references($clock)]} { return $top_references($clock) }
  if {[info commands ::clock_arrival::sinks] eq ""} { error "no clock arrivals to choose a reference for $clock" }
  set own {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    dict for {pin time} $pins {
      set name [get_full_name $pin]
      set inside 0
      foreach instance $instances { if {[string match $instance/* $name]} { set inside 1 } }
      if {!$inside} { dict set own $corner $pin $time }
    }
  }
  if {![dict size $own]} { error "no register of the top takes $clock" }
  set off {}
  dict for {corner pins} $own {
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    dict for {pin time} $pins { dict lappend off $pin [expr {abs($time - $mean)}] }
  }
  set ranked [lmap {pin gaps} $off { list [tcl::mathfunc::max {*}$gaps] [get_full_name $pin] $pin }]
  set top_references($clock) [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  puts "reference: $clock from [get_full_name $top_references($clock)]"
  return $top_references($clock)
}

foreach command {set_input_delay set_output_delay} {
  rename $command flat_$command
  proc $command {args} [string map [list COMMAND flat_$command] {
    set at [lsearch -exact $args -reference_pin]
    set clock_at [lsearch -exact $args -clock]
    if {$at >= 0 && [get_property [lindex $args $at+1] is_hierarchical]} {
      set net [get_nets [get_full_name [lindex $args $at+1]]]
      lset args $at+1 [lindex [get_pins -of_objects $net -filter "direction == input"] 0]
    } elseif {$at >= 0 && $clock_at >= 0} {
      lset args $at+1 [top_reference [get_name [get_clocks [lindex $args $clock_at+1]]]]
    }
    COMMAND {*}$args
  }]
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists design_only]} return

# SLACK
set slack_min $::env(SLACK_MIN)
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
if {abs($setup_wns) > 1e20 || abs($hold_wns) > 1e20} { error "no constrained path in $mode" }
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  > $directory/${mode}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} \
  > $directory/${mode}_${corner}_hold.txt

# PARTITION BOUNDARIES
# The worst path through the pins of each partition instance, into it, out
# of it or across it to another. With no instance, the worst path of all.
proc worst_through {instance side} {
  set through [expr {$instance eq "" ? {} : [list -through [get_pins $instance/*]]}]
  with_output_to_variable text {
    report_checks -path_delay $side {*}$through -format summary -group_path_count 1
  }
  set worst {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+) \(\S+\)\s+(\S+) \(\S+\)\s+(-?[0-9.]+)$} [string trim $line] -> start end slack]} continue
    if {![llength $worst] || $slack < [lindex $worst 0]} { set worst [list $slack $start $end] }
  }
  return $worst
}

set worst_paths {}
foreach side {max min} {
  set worst [worst_through "" $side]
  if {![llength $worst]} { error "no worst $side path in $mode" }
  dict set worst_paths $side $worst
}

set crossings {}
set crossing_worst {max none min none}
set paths [open $directory/${mode}_${corner}_crossings.txt w]
foreach side {max min} {
  foreach instance $instances {
    set worst [worst_through $instance $side]
    if {![llength $worst]} { error "no path found through $instance" }
    lassign $worst slack start end
    lappend crossings [list [dict get {max setup min hold} $side] $instance $slack $start $end]
    if {[dict get $crossing_worst $side] eq "none" || $slack < [dict get $crossing_worst $side]} {
      dict set crossing_worst $side $slack
    }
    with_output_to_variable text {
      report_checks -path_delay $side -through [get_pins $instance/*] -group_path_count 1 \
        -fields {slew capacitance fanout}
    }
    puts $paths $text
  }
}
close $paths

# VERDICT
set verdict [expr {$setup_wns < $slack_min || $hold_wns < $slack_min ? "FAIL" : "PASS"}]
puts [format "flat-timing: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, limit %s ps: %s" \
        $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $slack_min $verdict]
foreach side {max min} {
  puts [format "flat-timing:   %s %s worst %s %.1f ps, %s -> %s" $mode $corner [dict get {max setup min hold} $side] \
          {*}[dict get $worst_paths $side]]
}
foreach path $crossings {
  puts [format "flat-timing:   %s %s crossing %s %s %.1f ps, %s -> %s" $mode $corner {*}$path]
}

set channel [open $directory/${mode}_${corner}.txt w]
puts $channel [list mode $mode corner $corner setup_wns $setup_wns setup_tns $setup_tns \
                 hold_wns $hold_wns hold_tns $hold_tns \
                 crossing_setup [dict get $crossing_worst max] crossing_hold [dict get $crossing_worst min] \
                 setup_path [dict get $worst_paths max] hold_path [dict get $worst_paths min] \
                 crossings $crossings verdict $verdict]
close $channel
exit [expr {$verdict eq "PASS" ? 0 : 1}]
