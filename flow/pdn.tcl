# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 OFFSET
# Channels lie between the halos of neighbouring partition columns. VSS
# straps stand at the offset from the core's edge and VDD straps one width
# and spacing further. Each channel is held to the most straps of each rail
# that any offset gives it, and the least offset that gives all of them wins.
set m5_strap_width 0.12
set m5_strap_spacing 0.072
if {[llength $blocks]} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
  set columns [lsort -real -unique [lmap box $boxes { lindex $box 0 }]]
  set channels {}
  for {set column 0} {$column < [llength $columns] - 1} {incr column} {
    set west [tcl::mathfunc::max {*}[lmap box $boxes {
      if {[lindex $box 0] != [lindex $columns $column]} continue
      lindex $box 1
    }]]
    set east [lindex $columns [expr {$column + 1}]]
    lappend channels [list [expr {$west + $block_halo + $m5_strap_clearance}] \
                           [expr {$east - $block_halo - $m5_strap_clearance}]]
  }
  set core_x [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / $dbu}]
  set half [expr {$m5_strap_width / 2}]
  set steps [expr {int(round($m5_strap_pitch / $m5_strap_step))}]
  set counts {}
  for {set step 0} {$step < $steps} {incr step} {
    set offset [expr {$step * $m5_strap_step}]
    set row {}
    foreach channel $channels {
      lassign $channel low high
      set fitted {}
      foreach shift [list 0.0 [expr {$m5_strap_width + $m5_strap_spacing}]] {
        set first [expr {$core_x + $offset + $shift}]
        set count 0
        for {set strap [expr {int(ceil(($low + $half - $first) / $m5_strap_pitch))}]} \
            {$first + $strap * $m5_strap_pitch + $half <= $high} {incr strap} {
          incr count
        }
        lappend fitted $count
      }
      lappend row [tcl::mathfunc::min {*}$fitted]
    }
    lappend counts $offset $row
  }
  set most {}
  for {set channel 0} {$channel < [llength $channels]} {incr channel} {
    lappend most [tcl::mathfunc::max {*}[lmap {offset row} $counts { lindex $row $channel }]]
  }
  foreach {offset row} $counts {
    if {$row eq $most} { set m5_strap_offset $offset; break }
  }
  puts [format "m5 straps: offset %.2f um, %s straps of each rail in channels %s" $m5_strap_offset $most \
          [lmap channel $channels { format %.3f-%.3f {*}$channel }]]
}

# STANDARD CELLS
if {$design eq "tracker"} {
  define_pdn_grid -name core -voltage_domains CORE -pins $grid_pins
} else {
  define_pdn_grid -name core -voltage_domains CORE
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch \
  -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# UPPER MESH
# M8 and M9 carry no signals, so they form a fine mesh of both rails over the
# whole die, one VDD and one VSS strap to each mesh pitch. The specification
# sizes it from the current of each bump. Vias from M6 to M7 and from M8 to
# M9 take wider cut pitches, because the default arrays break the V6 spacing
# and the M9 wire rules of the deck, and the M8 to M9 arrays are capped at
# four by four cuts, which is far below the mesh's own resistance.
if {$grid_top eq "M9"} {
  set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0
  add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 1.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114 -max_rows 4 -max_columns 4
}

# MACROS
# The SRAMs carry their supplies on M4 under the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# The partitions bring their supplies up on M6 straps, which the top's M7
# crosses.
foreach block $blocks {
  define_pdn_grid -name $block -voltage_domains CORE -macro -cells $block \
    -halo [lrepeat 4 $block_halo]
  add_pdn_connect -grid $block -layers {M6 M7} -cut_pitch 0.078
}

pdngen

# BUMPS
# One array at the bump pitch over the die, one bump to each pitch square
# that the die holds (rounded), centred and then moved by the build's shift.
# VDD takes the bumps whose row and column add up to an even number, so the
# rails alternate as a checkerboard.
# A bump feeds each M9 strap of its net whose centre lies under its pad, at
# points along the strap. The array and the feed points go to two lists.
if {$grid_top eq "M9"} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set columns [expr {int(round($die_width / $bump_pitch))}]
  set rows [expr {int(round($die_height / $bump_pitch))}]
  set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2 + $bump_shift * $mesh_pitch}]
  set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
  set half [expr {$bump_size / 2}]

  set straps {VDD {} VSS {}}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach strap [$swire getWires] {
        if {[$strap isVia] || [[$strap getTechLayer] getName] ne "M9"} continue
        dict lappend straps $net [list [expr {([$strap xMin] + [$strap xMax]) / 2.0 / $dbu}] \
          [expr {double([$strap yMin]) / $dbu}] [expr {double([$strap yMax]) / $dbu}]]
      }
    }
  }

  set array [open $build_dir/bump_array.txt w]
  puts $array "bump net x y size"
  set feeds [open $build_dir/bumps.txt w]
  puts $feeds "net layer x y"
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      set x [expr {$first_x + $column * $bump_pitch}]
      set y [expr {$first_y + $row * $bump_pitch}]
      set name [format "%s%d" [string index ABCDEFGHJK $row] [expr {$column + 1}]]
      puts $array [format "%s %s %.3f %.3f %.1f" $name $net $x $y $bump_size]
      set fed 0
      foreach strap [dict get $straps $net] {
        lassign $strap strap_x low high
        if {abs($strap_x - $x) > $half} continue
        for {set along [expr {-$half + $bump_feed_step / 2}]} {$along < $half} {set along [expr {$along + $bump_feed_step}]} {
          set feed_y [expr {$y + $along}]
          if {$feed_y < $low || $feed_y > $high} continue
          puts $feeds [format "%s M9 %.3f %.3f" $net $strap_x $feed_y]
          incr fed
        }
      }
      if {!$fed} { error "bump $name ($net) at $x $y has no $net strap under its pad" }
    }
  }
  close $array
  close $feeds
  puts "bumps: $columns x $rows at $bump_pitch um, first at [format %.2f,%.2f $first_x $first_y]"
}
