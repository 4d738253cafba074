# Where the hold ends with least slack lie in a routed level, at FF in every
# sign-off mode, on the level's written parasitics. Run from a release's
# checkout with LEVEL set; prints one line per end and a summary by area.
source flow/setup.tcl
set ::clock_tree_built 1
set modes {func shift capture}
load_modes $build_dir/final.odb $modes {fast}
read_spef $build_dir/final.spef
foreach mode $modes { read_sdc -mode $mode constraints/${design}_$mode.sdc }

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set band 10.0
set limit 10.0
with_output_to_variable text { report_checks -path_delay min -slack_max $limit -format end -group_path_count 100000 }
set ends {}
foreach line [split $text \n] {
  if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> pin slack]} {
    if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} { dict set ends $pin $slack }
  }
}

# Area of each end: near a partition (top) or near the core's edge
# (partition), else inside; and a control unit by name.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $blocks} { lappend partitions [$inst getBBox] }
}
set core [$block getCoreArea]
set counts {}
foreach {pin slack} $ends {
  set name [string map {\\ {}} $pin]
  set inst_name [join [lrange [split $name /] 0 end-1] /]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { dict incr counts port; continue }
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $dbu}]; set y [expr {double($y) / $dbu}]
  set area inside
  if {[llength $partitions]} {
    foreach box $partitions {
      if {$x >= [$box xMin] / $dbu - $band && $x <= [$box xMax] / $dbu + $band &&
          $y >= [$box yMin] / $dbu - $band && $y <= [$box yMax] / $dbu + $band} { set area partition_band }
    }
  } else {
    if {$x - [$core xMin] / $dbu < $band || [$core xMax] / $dbu - $x < $band ||
        $y - [$core yMin] / $dbu < $band || [$core yMax] / $dbu - $y < $band} { set area edge_band }
  }
  set unit [lindex [split $inst_name .] 0]
  dict incr counts $area
  dict incr counts unit_$unit
  puts [format "END %s %.2f %.1f %.1f %s" $name $slack $x $y $area]
}
puts "SUMMARY level $level ends_under_${limit}ps [dict size $ends] $counts"
