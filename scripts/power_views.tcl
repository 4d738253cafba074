source scripts/load_level.tcl
set directory $::env(OUT_DIR)
file mkdir $directory

# CASES
# One line a case: label, activity file, instance scope, scale and the fixed
# power of each SRAM macro in watts (- for the power that the activity gives).
set channel [open $::env(CASES)]
set cases [lmap line [split [string trim [read $channel]] "\n"] { string trim $line }]
close $channel
if {![llength $cases]} { error "no cases in $::env(CASES)" }

# Fill, tap and decap cells draw nothing, and a partition's power comes
# from its own session.
set scene [sta::cmd_scene]
set cells {}
set names {}
set srams {}
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [[$db_inst getMaster] getName]
  if {$master eq "tracker" || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
  lappend cells $inst
  lappend names [$db_inst getName]
  if {[string match fakeram* $master]} { lappend srams $inst }
}
puts "VIEWCELLS [llength $cells] srams [llength $srams]"

foreach case $cases {
  lassign $case label file scope scale sram_w
  if {![file exists $file]} { error "no activity file $file" }
  read_saif -scope $scope $file
  set share [annotated_share]
  if {$share < 0.95} { error [format "%s: only %.1f%% of the pins take activity from %s" $label [expr {100 * $share}] $file] }

  # INSTANCE POWER
  set path $directory/$label.power
  set out [open $path w]
  set total 0.0
  set sram_total 0.0
  set leakage_total 0.0
  foreach inst $cells name $names {
    lassign [sta::instance_power $inst $scene] internal switching leakage
    set watts [expr {$internal + $switching + $leakage}]
    if {$inst in $srams} {
      if {$sram_w ne "-"} { set watts $sram_w }
      set sram_total [expr {$sram_total + $scale * $watts}]
    }
    set watts [expr {$scale * $watts}]
    set total [expr {$total + $watts}]
    set leakage_total [expr {$leakage_total + $scale * $leakage}]
    puts $out [format "%s %.6e" $name $watts]
  }
  close $out

  # GROUPS
  # Switching and internal power of the flops, the logic and the clock
  # network, as the timing tool groups them.
  set groups [sta::design_power $scene]
  set split {}
  foreach {group index} {flops 4 logic 8 clock 12} {
    lappend split $group [format %.6e [expr {$scale * ([lindex $groups $index] + [lindex $groups [expr {$index + 1}]])}]]
  }
  lappend split srams [format %.6e $sram_total] leakage [format %.6e $leakage_total]
  puts [format "VIEWPOWER %s total %.6e annotated %.4f %s" $label $total $share $split]
}
