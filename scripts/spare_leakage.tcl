set corner $::env(CORNER)
set def $::env(DEF)
if {![file exists $def]} { error "no layout $def" }

source flow/setup.tcl

# DESIGN
read_libraries $corner
read_physical
read_def $def
read_sdc constraints/${design}_func.sdc

# LEAKAGE
# Standard cells only: the SRAMs and partitions are left out of the total.
set spares [get_cells spare_*]
if {![llength $spares]} { error "no spare cell in $def" }
report_power -instances $spares -digits 6

set spare_leakage 0.0
set cell_leakage 0.0
set cell_count 0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {$cell in $srams || $cell in $blocks || [get_property $inst liberty_cell] in {"" NULL}} continue
  set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
  set cell_leakage [expr {$cell_leakage + $leakage}]
  incr cell_count
  if {[string match spare_* [get_full_name $inst]]} { set spare_leakage [expr {$spare_leakage + $leakage}] }
}
puts [format "LEAKAGE %s %s %d %.4f %d %.4f %.2f" $level $corner [llength $spares] [expr {$spare_leakage * 1e6}] \
  $cell_count [expr {$cell_leakage * 1e6}] [expr {100 * $spare_leakage / $cell_leakage}]]
