# A command's warnings and errors count against the file that it reads.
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

# A slack past a second is an end that no clock reaches.
proc slack_text {value} {
  expr {abs($value) < 1e6 ? [format %.3f $value] : "none"}
}

# SCAN PORTS
# Setup and hold slack of every scan port, and of scan_en where it is timed.
proc report_scan_ports {mode} {
  set ports [get_ports {scan_in* scan_out*}]
  if {$mode eq "capture"} { lappend ports [get_ports scan_en] }
  foreach port $ports {
    puts "views-check: port [get_full_name $port] setup [slack_text [get_property $port slack_max]]\
      hold [slack_text [get_property $port slack_min]]"
  }
}
