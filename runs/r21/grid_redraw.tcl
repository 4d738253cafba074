# Scratch script of run record R21 (generator of its grid estimate, not part
# of the flow): tears the grid out of a routed top, draws it again with the
# flow's grid script at the M5 offset M5OFF, and reports the drop of one power
# view (VIEW). Run in the router's Tcl shell with LEVEL, DEF, SPEF, CORNER,
# SDC and OUT_DIR set as for scripts/view_drop.tcl.
source scripts/load_level.tcl
source scripts/grid_drop.tcl
set m5_strap_offset $::env(M5OFF)
if {[info exists ::env(M5PITCH)]} { set m5_strap_pitch $::env(M5PITCH) }
set die_width [expr {[[$block getDieArea] dx] / 1000.0}]
set die_height [expr {[[$block getDieArea] dy] / 1000.0}]
foreach net {VDD VSS} {
  foreach sw [[$block findNet $net] getSWires] { odb::dbSWire_destroy $sw }
}
set build_dir $::env(OUT_DIR)
file mkdir $build_dir
source flow/pdn.tcl
set blocks_i {u_tracker0 u_tracker1 u_tracker2 u_tracker3}
proc load_view {label path} {
  set channel [open $path]
  while {[gets $channel line] >= 0} { if {[lindex $line 0] eq "instances"} break }
  set total 0.0
  while {[gets $channel line] >= 0} {
    lassign $line name watts
    set_pdnsim_inst_power -inst $name -power $watts
    set total [expr {$total + $watts}]
  }
  close $channel
  puts "VIEWLOAD $label $total"
}
set ::env(BUMPS) $build_dir/bumps.txt
load_view top $::env(VIEW)
report_drop top $blocks_i $build_dir
