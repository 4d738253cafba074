source flow/setup.tcl
# Placement is timed in every sign-off mode at the slow corner, so that the
# scan clocks and scan_en are timed as well as the functional clocks.
load_modes $build_dir/floorplan.odb $flow_modes slow
read_modes $flow_modes

# CLOCK CELLS
source flow/clock_cells.tcl

# GLOBAL PLACEMENT
# The first pass only gives the flops their places for the chains, without
# timing, so no buffers are put on scan_en before its own tree.
global_placement -density $place_density

# SCAN
source flow/scan_stitch.tcl

# SCAN ENABLE TREE
# Loads are grouped by location, a buffer at the middle of each group, and
# the buffers are grouped again until the port drives a single fan-out.
proc buffer_tree {net cell fanout} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set level 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                         "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {[llength $loads] <= $fanout} break
    set groups [expr {int(ceil(double([llength $loads]) / $fanout))}]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set per_column [expr {int(ceil(double([llength $loads]) / $columns))}]
    set loads [lsort -real -index 0 $loads]
    for {set column 0} {$column < $columns} {incr column} {
      set strip [lsort -real -index 1 [lrange $loads [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
      set size [expr {int(ceil(double([llength $strip]) / ceil(double([llength $strip]) / $fanout)))}]
      for {set start 0} {$start < [llength $strip]} {incr start $size} {
        set group [lrange $strip $start [expr {$start + $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
        insert_buffer -buffer_cell $cell -net [$net getName] -location [list $x $y] \
          -load_pins [get_pins [lmap load $group { lindex $load 2 }]]
      }
    }
    incr level
  }
  puts "buffer tree on [$net getName]: $level levels"
}
set first_vt [lindex $vts 0]
buffer_tree [[[ord::get_db_block] findBTerm scan_en] getNet] BUFx4_ASAP7_75t_$first_vt $scan_enable_fanout

# PORT BUFFERS
# Every data port switches through a buffer of its own.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_$first_vt

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -density $place_density -timing_driven

# SPARES
# Created once the design has its places, and legalized with it below.
insert_spares

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement

# Later legalizations move no FIRM spare, and each later stage checks the
# spares against this record.
foreach inst [spare_instances] { $inst setPlacementStatus FIRM }
record_spares $build_dir/spares.txt

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
  > $build_dir/place_paths.txt
report_checks -path_delay max -format end -group_path_count 200 > $build_dir/place_ends.txt
set channel [open $build_dir/place_timing.txt w]
puts $channel "wns [sta::worst_slack -max]"
puts $channel "tns [sta::total_negative_slack -max]"
set counts {L 0 R 0 SL 0 other 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr counts $vt } else { dict incr counts other }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
dict for {vt count} $counts { puts $channel "cells_$vt $count" }
puts $channel [format "slvt_share %.4f" [expr {double([dict get $counts SL]) / $cells}]]
close $channel

write_stage place
write_verilog $build_dir/place.v
