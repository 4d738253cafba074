source scripts/load_level.tcl
source scripts/grid_drop.tcl
set directory $::env(OUT_DIR)
file mkdir $directory
set blocks $::env(BLOCKS)                   ;# partition instances, at the top only

# Reads a power view and gives every instance in it its power. A view that
# ends early, or names an instance that the layout lacks, stops the run.
proc load_view {label path} {
  set channel [open $path]
  set count -1
  while {[gets $channel line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "instances"} {
      set count [lindex $fields 1]
      break
    }
  }
  if {![string is integer -strict $count] || $count < 0} { error "$path: no instance count" }
  set rows {}
  while {[gets $channel line] >= 0} {
    set fields [split $line " "]
    if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} { error "$path: line not read: $line" }
    lappend rows $fields
  }
  close $channel
  if {[llength $rows] != $count} { error "$path: [llength $rows] instances of $count (truncated)" }

  set block [ord::get_db_block]
  set total 0.0
  foreach row $rows {
    lassign $row name watts
    if {[$block findInst $name] eq "NULL"} { error "$path: no instance $name in the layout" }
    set_pdnsim_inst_power -inst $name -power $watts
    set total [expr {$total + $watts}]
  }
  puts [format "VIEWLOAD %s instances %d total %.6e" $label $count $total]
}

foreach entry [split $::env(VIEWS) ";"] {
  lassign [string trim $entry] label path
  if {![file exists $path]} { error "no power view $path" }
  load_view $label $path
  report_drop $label $blocks $directory
}
