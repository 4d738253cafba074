# SUMMARY
# Under plain tclsh the script only gathers the rows that the sessions left
# and prints them as one table. A session without a row did not finish.
if {[info commands read_liberty] eq ""} {
  set directory $::env(OUT_DIR)
  set status 0
  set rows {}
  foreach session $::env(SESSIONS) {
    if {![file exists $directory/$session.txt]} {
      puts "clock-slew: no result for $session, see $directory/$session.log"
      set status 1
      continue
    }
    set channel [open $directory/$session.txt]
    lappend rows [read $channel]
    close $channel
  }

  set format "%-8s %-8s %-6s %6s %7s %7s %6s %5s  %-7s %s"
  puts [format $format level mode corner pins tree sinks limit over verdict "worst pin (cell, clock)"]
  set worst {}
  foreach row $rows {
    dict with row {
      puts [format $format $level $mode $corner $pins [format %.1f $tree] [format %.1f $sinks] $limit $over \
              $verdict "$worst_pin ($worst_cell, $worst_clock)"]
      if {$verdict ne "PASS"} { set status 1 }
      set key [list $level $corner]
      set slew [expr {max($tree, $sinks)}]
      if {![dict exists $worst $key] || $slew > [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slew $mode $worst_pin]
      }
    }
  }
  puts "(ps; tree covers ports, buffers, gates and muxes, sinks the clock pins of flops, latches and macros)"
  dict for {key figure} $worst {
    puts [format "clock-slew: worst of %s at %s %.1f ps (%s, %s)" {*}$key {*}$figure]
  }
  puts "clock-slew: [expr {$status ? "FAIL" : "PASS"}]"
  exit $status
}

# SESSION
# The top is timed flat with its partitions, as the flat timing check loads
# it. The partition is timed alone, with its own constraints.
if {[regsub {16$} $::env(LEVEL) ""] eq "chest"} {
  set design_only 1
  source scripts/flat_timing.tcl
} else {
  source flow/setup.tcl
  set mode $::env(MODE)
  set corner $::env(CORNER)
  set directory $::env(OUT_DIR)
  foreach file [list $::env(TRACKER_NETLIST) $::env(TRACKER_SPEF) $::env(SDC)] {
    if {![file exists $file]} { error "no $file" }
  }
  file mkdir $directory
  read_libraries [dict get {SS slow TT typical FF fast} $corner]
  read_verilog $::env(TRACKER_NETLIST)
  link_design $design
  read_spef $::env(TRACKER_SPEF)
  puts "parasitics: $::env(TRACKER_SPEF)"
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}
set session ${level}_${mode}_$corner

# LIMITS
# The clock-path transition limits are read back from the constraints as
# the timer holds them. A clock without one cannot be judged.
write_sdc $directory/$session.sdc
set channel [open $directory/$session.sdc]
set written [read $channel]
close $channel
set limits {}
foreach line [split $written \n] {
  if {![regexp {^set_max_transition\s.*-clock_path} $line]} continue
  if {![regexp {^set_max_transition\s+-clock_path\s+(?:-(?:rise|fall)\s+)?(\S+)\s+\[get_clocks\s+(.*)\]} \
          $line -> value names]} {
    error "clock-slew: unread clock-path limit: $line"
  }
  foreach name [string map {\{ "" \} ""} $names] {
    if {![dict exists $limits $name] || $value < [dict get $limits $name]} { dict set limits $name $value }
  }
}
foreach clock [all_clocks] {
  if {![dict exists $limits [get_name $clock]]} {
    error "clock-slew: no clock-path transition limit on [get_name $clock] in $::env(SDC)"
  }
}

# CLOCK NETWORK
# Every leaf pin and port that carries a clock: ports, buffers, gates, muxes
# and the clock pins of flops, latches and macros.
set network [get_ports -quiet *]
lappend network {*}[get_pins -hierarchical *]
set pins {}
foreach pin $network {
  if {![llength [get_property $pin clocks]]} continue
  if {[get_property $pin is_port]} {
    lappend pins $pin
  } elseif {![get_property $pin is_hierarchical]} {
    lappend pins $pin
  }
}
if {![llength $pins]} { error "clock-slew: no clock network in $mode" }

# A driver in the network without parasitics would be timed on no wire.
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $report \n] {
  set name [string trim $line]
  if {[llength $name] != 1 || [llength [get_pins -quiet $name]] != 1} continue
  set pin [get_pins $name]
  if {![llength [get_property $pin clocks]]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} { lappend bare $name }
}
if {[llength $bare]} { error "clock-slew: [llength $bare] clock drivers without parasitics, such as [lindex $bare 0]" }

# SLEWS
set tree {0.0 none none none}
set sinks {0.0 none none none}
set over {}
set every {}
foreach pin $pins {
  set name [get_full_name $pin]
  set clock_names [lmap clock [get_property $pin clocks] { get_name $clock }]
  set slew [get_property $pin slew_max]
  set limit [tcl::mathfunc::min {*}[lmap clock $clock_names { dict get $limits $clock }]]
  if {[get_property $pin is_port]} {
    set cell port
  } else {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
  }
  lappend every [list $name $slew $limit $cell]
  if {$slew > $limit} { lappend over [list $name $slew $limit $cell] }

  set group [expr {![get_property $pin is_port] && [get_property $pin is_register_clock] ? "sinks" : "tree"}]
  if {$slew > [lindex [set $group] 0]} { set $group [list $slew $name $cell [join $clock_names ,]] }
}

# VERDICT
set limit_text [join [lmap value [lsort -real -unique [dict values $limits]] { format %g $value }] /]
set verdict [expr {[llength $over] ? "FAIL" : "PASS"}]
lassign [expr {[lindex $tree 0] >= [lindex $sinks 0] ? $tree : $sinks}] worst worst_pin worst_cell worst_clock
puts [format "clock-slew: %s %s %s %d pins, worst %.1f ps at %s (%s, %s), sinks %.1f ps, limit %s ps: %s" \
        $level $mode $corner [llength $pins] $worst $worst_pin $worst_cell $worst_clock [lindex $sinks 0] \
        $limit_text $verdict]
set over [lsort -real -decreasing -index 1 $over]
foreach {file entries} [list over $over pins [lsort -real -decreasing -index 1 $every]] {
  set channel [open $directory/${session}_$file.txt w]
  foreach entry $entries {
    puts $channel [format "%s %.1f %s %s" {*}$entry]
  }
  close $channel
}
foreach entry [lrange $over 0 9] {
  puts [format "clock-slew:   over %s %.1f ps, limit %s ps (%s)" {*}$entry]
}

set channel [open $directory/$session.txt w]
puts $channel [list level $level mode $mode corner $corner pins [llength $pins] tree [lindex $tree 0] \
                 sinks [lindex $sinks 0] limit $limit_text worst_pin $worst_pin worst_cell $worst_cell \
                 worst_clock $worst_clock over [llength $over] verdict $verdict]
close $channel
exit [expr {$verdict eq "FAIL" ? 1 : 0}]
