# UNIT AREAS
# Synthesis flattens the design, and only registers and macros keep the path
# of their unit. Each gate takes the unit that most of its loads belong to,
# or failing that most of its drivers, and the plan sizes the strips of the
# top from these areas.
source flow/setup.tcl
set physical_blocks $blocks
set blocks {}
read_libraries slow
read_physical
# Partitions come in as their netlists, and their gates fall to their own
# units.
foreach block $physical_blocks {
  read_verilog build/$block$build_suffix/synth.v
}
read_verilog $build_dir/synth.v
link_design $design

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set label {}
set open {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first . $name] > 0} {
    dict set label $inst [lindex [split $name .] 0]
  } else {
    lappend open $inst
  }
}

proc vote {inst direction} {
  upvar label label
  set tally {}
  foreach iterm [$inst getITerms] {
    if {$direction eq "loads" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {$direction eq "loads" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
      set cell [$other getInst]
      if {[dict exists $label $cell]} { dict incr tally [dict get $label $cell] }
    }
  }
  set best ""
  set most 0
  dict for {unit count} $tally {
    if {$count > $most} { set best $unit; set most $count }
  }
  return $best
}

foreach direction {loads drivers} {
  for {set pass 0} {$pass < 64 && [llength $open]} {incr pass} {
    set still {}
    set found {}
    foreach inst $open {
      set unit [vote $inst $direction]
      if {$unit eq ""} { lappend still $inst } else { dict set found $inst $unit }
    }
    if {![dict size $found]} break
    set label [dict merge $label $found]
    set open $still
  }
}

set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set unit [expr {[dict exists $label $inst] ? [dict get $label $inst] : "-"}]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  foreach key [list $unit,$kind,area $unit,$kind,count] value [list $area 1] {
    dict set units $key [expr {([dict exists $units $key] ? [dict get $units $key] : 0) + $value}]
  }
}
set channel [open $build_dir/units.txt w]
puts $channel "unit cell_area cells macro_area macros"
foreach unit [lsort -unique [lmap key [dict keys $units] { lindex [split $key ,] 0 }]] {
  set row [list $unit]
  foreach key {cell,area cell,count macro,area macro,count} {
    lappend row [expr {[dict exists $units $unit,$key] ? [dict get $units $unit,$key] : 0}]
  }
  puts $channel [format "%s %.3f %d %.3f %d" {*}$row]
}
close $channel
