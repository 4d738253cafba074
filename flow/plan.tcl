# CHIP PLAN
# Both levels take their sizes from one plan, made from the synthesized
# areas of both levels, so the partitions fit the array of the top.

set chip_settings [interp create]
$chip_settings eval [list set lanes $lanes]
$chip_settings eval [list proc package_value {name} [info body package_value]]
$chip_settings eval source flow/chest.tcl
foreach name {utilization aspect channel array_gap min_strip units partitions skew_gap skew_halo} {
  set plan_$name [$chip_settings eval set plan_$name]
}
set chip_core_margin [$chip_settings eval set core_margin]
interp delete $chip_settings

proc read_unit_areas {file} {
  set areas {}
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign $line unit cell_area cells macro_area macros
    dict set areas $unit [list $cell_area $macros $macro_area]
  }
  close $channel
  return $areas
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc snap {value step} { expr {round($value / $step) * $step} }

# AREAS
# A skew buffer's macros stand in one stack, halo to halo.
set site_width 0.054
set row_height 0.27
set chip_units [read_unit_areas build/chest$build_suffix/units.txt]
set skew_stack [lindex [dict get $chip_units [lindex [dict get $plan_units west] 0]] 1]
lassign [master_size $skew_sram] skew_width skew_macro_height
set skew_height [expr {$skew_stack * $skew_macro_height + ($skew_stack - 1) * 2 * $plan_skew_halo}]

set tracker_area 0.0
dict for {unit row} [read_unit_areas build/tracker$build_suffix/units.txt] {
  set tracker_area [expr {$tracker_area + [lindex $row 0] + [lindex $row 2]}]
}
set tracker_need [expr {$tracker_area / $plan_utilization}]

set strip_cells {west 0.0 east 0.0 north 0.0 south 0.0}
dict for {unit row} $chip_units {
  if {[string match u_tracker* $unit]} continue
  set side south
  dict for {strip members} $plan_units {
    if {$unit in $members} { set side $strip }
  }
  dict set strip_cells $side [expr {[dict get $strip_cells $side] + [lindex $row 0] + [lindex $row 2]}]
}
set strip_need [dict map {strip area} $strip_cells { expr {$area / $plan_utilization} }]

# GEOMETRY
# The channels and any strip held at its least width come on top of the
# cells' share, so the die grows until each partition gets its full area.
set extra 0.0
for {set pass 0} {$pass < 50} {incr pass} {
  set die_area [expr {4 * $tracker_need + [tcl::mathop::+ {*}[dict values $strip_need]] + $extra}]
  set die_width [expr {sqrt($plan_aspect * $die_area)}]
  set die_height [expr {$die_area / $die_width}]
  set core_width [expr {$die_width - 2 * $chip_core_margin}]
  set core_height [expr {$die_height - 2 * $chip_core_margin}]

  set skew_rows [expr {$core_height >= 2 * $skew_height + 3 * $plan_skew_halo + $plan_min_strip ? 2 : 1}]
  set skew_columns [expr {4 / $skew_rows}]
  set west_least [expr {$skew_columns * $skew_width + ($skew_columns - 1) * $plan_skew_gap \
                          + 2 * $plan_skew_halo + $plan_min_strip}]
  set west [expr {max([dict get $strip_need west] / $core_height, $west_least)}]
  set east [expr {max([dict get $strip_need east] / $core_height, $plan_min_strip)}]
  set array_width [expr {$core_width - $west - $east}]
  set north [expr {max([dict get $strip_need north] / $array_width, $plan_min_strip)}]
  set south [expr {max([dict get $strip_need south] / $array_width, $plan_min_strip)}]
  set array_height [expr {$core_height - $north - $south}]

  set part_width [expr {($array_width - $plan_channel - 2 * $plan_array_gap) / 2}]
  set part_height [expr {($array_height - $plan_channel - 2 * $plan_array_gap) / 2}]
  set deficit [expr {$tracker_need - $part_width * $part_height}]
  if {abs($deficit) < 1e-4 * $tracker_need} break
  set extra [expr {$extra + 4 * $deficit}]
}

set part_width [snap $part_width [expr {2 * $site_width}]]
set part_height [snap $part_height [expr {2 * $row_height}]]
set die_width [snap $die_width [expr {2 * $site_width}]]
set die_height [snap $die_height [expr {2 * $row_height}]]
set west [snap $west $site_width]
set south [snap $south $row_height]

# BOXES
# Boxes are {x0 y0 x1 y1} in um, in the die of the top.
set margin $chip_core_margin
set array_x [expr {$margin + $west}]
set array_y [expr {$margin + $south}]
set array_x1 [expr {$array_x + 2 * $part_width + $plan_channel + 2 * $plan_array_gap}]
set array_y1 [expr {$array_y + 2 * $part_height + $plan_channel + 2 * $plan_array_gap}]
set plan [dict create \
  die [list $die_width $die_height] \
  partition [list $part_width $part_height] \
  tracker_need $tracker_need \
  skew [list $skew_columns $skew_rows] \
  west [list $margin $margin $array_x [expr {$die_height - $margin}]] \
  east [list $array_x1 $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  north [list $array_x $array_y1 $array_x1 [expr {$die_height - $margin}]] \
  south [list $array_x $margin $array_x1 $array_y] \
  array [list $array_x $array_y $array_x1 $array_y1]]
dict for {instance slot} $plan_partitions {
  lassign $slot column row
  set x [expr {$array_x + $plan_array_gap + ($column eq "east" ? $part_width + $plan_channel : 0)}]
  set y [expr {$array_y + $plan_array_gap + ($row eq "north" ? $part_height + $plan_channel : 0)}]
  dict set plan place $instance [list [snap $x $site_width] [snap $y $row_height]]
}

set channel [open $build_dir/plan.txt w]
dict for {key value} $plan { puts $channel "$key $value" }
close $channel
