# SUMMARY
# Under plain tclsh the script only gathers the rows that the sessions left
# and prints them as one table. A session without a row did not finish.
if {[info commands read_liberty] eq ""} {
  set directory $::env(OUT_DIR)
  set limit $::env(SEPARATION_MIN)
  set status 0
  set rows {}
  foreach session $::env(SESSIONS) {
    if {![file exists $directory/$session.txt]} {
      puts "shift-separation: no result for $session, see $directory/$session.log"
      set status 1
      continue
    }
    set channel [open $directory/$session.txt]
    lappend rows {*}[read $channel]
    close $channel
  }

  set format "%-3s %-32s %8s %9s %9s %11s  %-7s %s"
  puts [format $format corner pair spacing latest earliest separation verdict "latest flop / earliest flop"]
  set worst {}
  foreach row $rows {
    dict with row {
      puts [format $format $corner "$from -> $to" [format %.0f $spacing] [format %.1f $latest] \
              [format %.1f $earliest] [format %.1f $separation] $verdict "$latest_pin / $earliest_pin"]
      if {$verdict ne "PASS"} { set status 1 }
      if {![llength $worst] || $separation < [lindex $worst 0]} { set worst [list $separation $corner $from $to] }
    }
  }
  puts "(ps; latest and earliest are insertion delays under the OCV derates)"
  if {[llength $worst]} {
    puts [format "shift-separation: least %.1f ps (%s, %s -> %s), limit %s ps" {*}$worst $limit]
  }
  puts "shift-separation: [expr {$status ? "FAIL" : "PASS"}]"
  exit $status
}

# SESSION
set design_only 1
source scripts/flat_timing.tcl
set limit $::env(SEPARATION_MIN)
set order $::env(SHIFT_CLOCKS)

# DERATES
# The separation is defined with 5% OCV on the clock paths, whatever derates
# the constraints carry.
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early $type [expr {1.0 - $::env(OCV)}]
  set_timing_derate -late $type [expr {1.0 + $::env(OCV)}]
}

# SCAN CLOCKS
set edges {}
set period {}
foreach name $order {
  set clock [get_clocks -quiet $name]
  if {![llength $clock]} { error "shift-separation: no clock $name in the shift constraints" }
  dict set edges $name [sta::time_sta_ui [lindex [$clock waveform] 0]]
  lappend period [get_property $clock period]
}
if {[llength [lsort -unique $period]] != 1} { error "shift-separation: the scan clocks differ in period ($period)" }
set period [lindex $period 0]

# ARRIVALS
# Every register and macro clock pin, with the early and late arrival of its
# clock's rising edge. A pin that no scan clock reaches upright would go
# unmeasured, so it stops the check. Spare flops and clock gates have their
# clock pins on their group's tie net, and only those are left out.
set arrivals {}
set lost {}
set spares 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set net [get_nets -quiet -of_objects $pin]
  if {[regexp {(^|/)spare_g[0-9]+_[a-z]+[0-9]*/[A-Z]+$} $name] && [llength $net] &&
      [regexp {(^|/)spare_g[0-9]+_lo$} [get_full_name $net]]} {
    incr spares
    continue
  }
  with_output_to_variable text { report_arrival $pin }
  set found 0
  foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    if {![dict exists $edges $clock]} continue
    dict lappend arrivals $clock [list $name $early $late]
    incr found
  }
  if {$found != 1} { lappend lost "$name ($found)" }
}
if {[llength $lost]} {
  error "shift-separation: [llength $lost] clock pins without exactly one scan clock, such as [lrange $lost 0 4]"
}
puts "shift-separation: $spares spare clock pins on their tie nets left out"

# PAIRS
# Each edge against the next one in the order, and the last against the
# first clock's edge one period later.
set rows {}
foreach from $order to [concat [lrange $order 1 end] [lindex $order 0]] {
  if {![dict exists $arrivals $from] || ![dict exists $arrivals $to]} {
    error "shift-separation: no clock pin on $from or $to"
  }
  set wrap [expr {[lsearch $order $to] <= [lsearch $order $from] ? $period : 0.0}]

  set latest [lindex [lsort -real -decreasing -index 2 [dict get $arrivals $from]] 0]
  set earliest [lindex [lsort -real -increasing -index 1 [dict get $arrivals $to]] 0]
  set separation [expr {[lindex $earliest 1] + $wrap - [lindex $latest 2]}]
  set spacing [expr {[dict get $edges $to] + $wrap - [dict get $edges $from]}]
  set verdict [expr {$separation < $limit ? "FAIL" : "PASS"}]

  puts [format "shift-separation: %s %s -> %s, spacing %.0f ps, separation %.1f ps, limit %s ps: %s" \
          $corner $from $to $spacing $separation $limit $verdict]
  puts [format "shift-separation:   latest %s at %.1f ps, earliest %s at %.1f ps" \
          [lindex $latest 0] [expr {[lindex $latest 2] - [dict get $edges $from]}] \
          [lindex $earliest 0] [expr {[lindex $earliest 1] - [dict get $edges $to]}]]
  lappend rows [dict create corner $corner from $from to $to spacing $spacing \
                  latest [expr {[lindex $latest 2] - [dict get $edges $from]}] latest_pin [lindex $latest 0] \
                  earliest [expr {[lindex $earliest 1] - [dict get $edges $to]}] earliest_pin [lindex $earliest 0] \
                  separation $separation verdict $verdict]
}

set channel [open $directory/shift_$corner.txt w]
puts $channel $rows
close $channel
exit [expr {[lsearch -exact [lmap row $rows { dict get $row verdict }] FAIL] >= 0 ? 1 : 0}]
