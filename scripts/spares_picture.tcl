# The window stays open after an error, so every error ends the session.
if {[catch {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  foreach sram {fakeram_256x64 fakeram_256x128 fakeram7_128x64} { read_lef $platform/lef/$sram.lef }
  foreach lef [split $::env(PICTURE_LEFS)] { if {$lef ne ""} { read_lef $lef } }
  read_def $::env(PICTURE_DEF)
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

  # GROUPS
  # Each group takes one of the eight highlight colours in turn, and its
  # number stands above it.
  set groups {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} continue
    scan $group %d index
    gui::highlight_inst [$inst getName] [expr {$index % 8}]
    set box [$inst getBBox]
    if {[dict exists $groups $index]} {
      lassign [dict get $groups $index] x0 y0 x1 y1
      dict set groups $index [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                   [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set groups $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![dict size $groups]} { error "no spare cell in $::env(PICTURE_DEF)" }

  set die [$block getDieArea]
  dict for {index box} $groups {
    lassign [lmap value $box { expr {double($value) / $dbu}}] x0 y0 x1 y1
    gui::add_label [expr {($x0 + $x1) / 2}] $y1 $index "bottom center" white 9
  }

  # PICTURE
  set title "$::env(PICTURE_LEVEL): [dict size $groups] spare groups"
  gui::add_label [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] [expr {[$die yMax] / double($dbu)}] $title "bottom center" white 14
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true
  gui::set_display_controls "Misc/Labels" visible true
  file delete $::env(PICTURE_PNG)
  # Without an area the picture stays empty in a window that was never shown.
  set x0 [expr {double([$die xMin]) / $dbu}]; set y0 [expr {double([$die yMin]) / $dbu}]
  set x1 [expr {double([$die xMax]) / $dbu}]; set y1 [expr {double([$die yMax]) / $dbu}]
  set edge [expr {0.03 * max($x1 - $x0, $y1 - $y0)}]
  save_image -area [list [expr {$x0 - $edge}] [expr {$y0 - $edge}] [expr {$x1 + $edge}] [expr {$y1 + 3 * $edge}]] \
    -width 900 $::env(PICTURE_PNG)
  if {![file exists $::env(PICTURE_PNG)]} { error "no picture written" }
  puts "picture $::env(PICTURE_PNG): $title"
} message]} {
  puts "picture failed: $message"
  exit 1
}
exit
