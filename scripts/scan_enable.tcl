# SESSION
# One level's final layout in capture mode at one corner, the top with its
# partitions by their views, as sign-off times it.
source flow/setup.tcl
set ::clock_tree_built 1
set corner $::env(CORNER)
set library_corner [dict get {SS slow TT typical FF fast} $corner]
load_modes $build_dir/final.odb {capture} $library_corner
read_spef $build_dir/final.spef
if {[info exists ::env(CAPTURE_SDC)]} {
  read_sdc -mode capture $::env(CAPTURE_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_modes {capture}
}
set port [get_ports scan_en]
set period [get_property [lindex [all_clocks] 0] period]
set status 0

proc path_text {args} {
  with_output_to_variable text { report_checks -format full {*}$args }
  return $text
}

proc figure {text pattern} {
  if {[regexp $pattern $text -> value]} { return $value }
  return none
}

# ENDPOINTS
# Every scan multiplexer select and clock-gate test enable behind scan_en,
# every SRAM enable and every partition's scan_en pin must have a timed path
# from the port. The spares' enables sit on their group's tie net and are
# only counted.
set classes [dict create]
set spares 0
foreach pin [get_pins -hierarchical */SE] {
  set net [get_nets -quiet -of_objects $pin]
  if {[regexp {(^|/)spare_g[0-9]+_[a-z]+[0-9]*/SE$} [get_full_name $pin]] && [llength $net] &&
      [regexp {(^|/)spare_g[0-9]+_lo$} [get_full_name $net]]} {
    incr spares
    continue
  }
  set cell [get_cells -of_objects $pin]
  set kind [expr {[string match ICG* [get_property $cell ref_name]] ? "gate" : "flop"}]
  dict lappend classes $kind $pin
}
foreach pin [get_pins -quiet -hierarchical */ce_in] { dict lappend classes sram $pin }
foreach cell [get_cells -quiet * -filter "ref_name == tracker"] { dict lappend classes partition [get_pins [get_full_name $cell]/scan_en] }

puts "scan-enable: $design $corner $spares spare enables on their tie nets left out"
set kinds {flop gate sram}
if {$design eq "chest"} { lappend kinds partition }
foreach kind $kinds {
  if {![dict exists $classes $kind]} {
    puts "scan-enable: $design $corner no $kind pins found"
    set status 1
    continue
  }
  set pins [dict get $classes $kind]
  set untimed 0
  set worst_setup 1e30
  set worst_hold 1e30
  foreach pin $pins {
    # A scan select or test enable is reached from scan_en alone, and the
    # SRAM enable gate also from the functional enable, which is left out.
    if {$kind eq "sram"} {
      set setup [figure [path_text -from $port -to $pin -path_delay max] {(-?[0-9.]+)\s+slack \(}]
      set hold [figure [path_text -from $port -to $pin -path_delay min] {(-?[0-9.]+)\s+slack \(}]
      if {$setup eq "none"} { set setup 1e30 }
      if {$hold eq "none"} { set hold 1e30 }
    } else {
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
    }
    if {abs($setup) > 1e6 || abs($hold) > 1e6} {
      incr untimed
      if {$untimed <= 5} { puts "scan-enable:   untimed [get_full_name $pin]" }
      continue
    }
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
  puts [format "scan-enable: %s %s %d %s pins, %d untimed, worst setup %.1f ps, hold %.1f ps" \
          $design $corner [llength $pins] $kind $untimed $worst_setup $worst_hold]
  if {$untimed} { set status 1 }
}

# EDGES
foreach edge {rise fall} {
  set setup [figure [path_text -${edge}_from $port -path_delay max] {(-?[0-9.]+)\s+slack \(}]
  set hold [figure [path_text -${edge}_from $port -path_delay min] {(-?[0-9.]+)\s+slack \(}]
  puts "scan-enable: $design $corner $edge worst setup $setup ps, hold $hold ps"
  if {$setup eq "none" || $hold eq "none"} { set status 1 }
}

# ARRIVAL
# Earliest and latest arrival at the partitions' pins, or at the level's own
# flops, counted from the edge of the clock that takes the new value in the
# same period, as it reaches the clock pin.
set ends [expr {$design eq "chest" ? [dict get $classes partition] : [dict get $classes flop]}]
set early 1e30
set late -1e30
foreach end $ends {
  foreach side {min max} {
    set text [path_text -to $end -path_delay $side]
    set arrival [figure $text {(-?[0-9.]+)\s+data arrival time}]
    set capture [regexp -inline -all -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock \S+ \(rise edge\)} $text]
    set latency [regexp -inline -all -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $text]
    if {$arrival eq "none" || [llength $capture] < 4 || [llength $latency] < 4} {
      puts "scan-enable: $design $corner no $side path to [get_full_name $end]"
      set status 1
      continue
    }
    set edge [lindex $capture 3]
    if {$side eq "max"} { set edge [expr {$edge - $period}] }
    set offset [expr {$arrival - $edge - [lindex $latency 3]}]
    if {$side eq "min"} { set early [expr {min($early, $offset)}] } else { set late [expr {max($late, $offset)}] }
    if {$design eq "chest"} {
      puts [format "scan-enable: %s %s %s %s %.1f ps after its clock edge at the pin" $design $corner \
              [get_full_name $end] [dict get {min earliest max latest} $side] $offset]
    }
  }
}
if {$design eq "chest"} {
  puts [format "scan-enable: %s %s mean arrival of scan_clk_top at the registers %.1f ps" $design $corner \
          [mean_clock_arrival scan_clk_top $library_corner]]
}
puts [format "scan-enable: %s %s arrival from %.1f to %.1f ps after the clock edge at the %s" $design $corner \
        $early $late [expr {$design eq "chest" ? "partitions' clock pins" : "flops' clock pins"}]]

puts "scan-enable: $design $corner [expr {$status ? "FAIL" : "PASS"}]"
exit $status
