source scripts/load_level.tcl
set window_ns $::env(WINDOW_NS)

# ACTIVITY
# Every flop of the clock that rises in a window toggles once a shift cycle,
# and all that it switches, its clock tree and the logic behind it included,
# is charged to that window. Cells of the other clocks only leak, and the
# inputs hold.
set flop_outputs [get_pins -of_objects [all_registers -cells] -filter "direction==output"]
set_power_activity -input -density 0.0

# CLOCKS
# A clock outside its window is given a period 1e8 times its own, so its
# tree stays still. Clocks are redefined rather than deleted, because some port
# delays hang on them through reference pins.
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [list [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]] \
                    [get_property $clock period] [$clock waveform]]
}
set period_ns [expr {[lindex $clocks 0 2] / 1000.0}]
set factor [expr {$period_ns / $window_ns}]
puts [format "SHIFT period_ns %.3f window_ns %.3f factor %.3f flops %d" \
        $period_ns $window_ns $factor [llength [all_registers -cells]]]

proc start_clock {name} {
  global clocks
  set found 0
  foreach clock $clocks {
    lassign $clock clock_name port period waveform
    if {$clock_name eq $name} {
      create_clock -name $clock_name -period $period -waveform $waveform [get_ports $port]
      set found 1
    } else {
      set still [expr {1.0e8 * $period}]
      create_clock -name $clock_name -period $still -waveform [list 0 [expr {$still / 2}]] [get_ports $port]
    }
  }
  if {!$found} { error "no clock $name in the constraints" }
  return [get_clocks $name]
}

# Window power of the level's own cells: the energy of one shift cycle
# falls inside the window, while leakage runs all the time.
proc window_power {factor} {
  set scene [sta::cmd_scene]
  set total 0.0
  foreach inst [get_cells *] {
    if {[[[sta::sta_to_db_inst $inst] getMaster] getName] eq "tracker"} continue
    lassign [sta::instance_power $inst $scene] internal switching leakage
    set total [expr {$total + $factor * ($internal + $switching) + $leakage}]
  }
  return $total
}

# Switching power of each group over the window, so that the flops and
# their clock trees can be told from the logic that they drive.
proc report_split {label factor} {
  set groups [sta::design_power [sta::cmd_scene]]
  set split {}
  foreach {name index} {flops 4 logic 8 clock 12 srams 16} {
    lappend split $name [format %.6e [expr {$factor * ([lindex $groups $index] + [lindex $groups [expr {$index + 1}]])}]]
  }
  puts "WINDOWSPLIT $label $split"
}

if {$design eq "tracker"} {
  # PARTITION
  set clock [start_clock clk]
  set_power_activity -pins $flop_outputs -activity 1.0 -clock $clock -duty 0.5
  report_split shifting $factor
  foreach {label window_factor} [list shifting $factor quiet 0.0] {
    puts [format "WINDOWPOWER %s %.6e" $label [window_power $window_factor]]
  }
} else {
  # TOP
  # The partitions are left out, and the views add their own figures.
  foreach label {top part0 part1 part2 part3} {
    set clock [start_clock [expr {$label eq "top" ? "scan_clk_top" : "scan_clk_$label"}]]
    set activity [expr {$label eq "top" ? 1.0 : 0.0}]
    set_power_activity -pins $flop_outputs -activity $activity -clock $clock -duty 0.5
    report_split $label $factor
    puts [format "WINDOWPOWER %s %.6e" $label [window_power $factor]]
  }
}
