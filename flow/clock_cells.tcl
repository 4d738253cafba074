# CLOCK NETWORK QUERIES
# The clock cells are found from the clock ports of the loaded constraints,
# through buffers, so the same queries serve before and after repairs.
proc is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Input pins behind the net and its buffers and inverter pairs, blocks' pins
# included.
proc far_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {$current eq "NULL"} continue
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && [is_repeater $inst]} {
        lappend nets [output_net $inst]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach port [get_ports -quiet [get_property $clock sources]] { lappend names [get_name $port] }
  }
  lsort -unique $names
}

# Cells that a clock port drives, other than gates and blocks, select clocks.
proc clock_muxes {} {
  set block [ord::get_db_block]
  set muxes {}
  foreach name [clock_ports] {
    foreach iterm [far_loads [[$block findBTerm $name] getNet]] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [is_clock_gate $inst]} continue
      if {$inst ni $muxes} { lappend muxes $inst }
    }
  }
  lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $muxes
}

# Gates whose clock comes from a port or a mux, ahead of the level's tree.
proc root_gates {} {
  set block [ord::get_db_block]
  set nets [lmap name [clock_ports] { [$block findBTerm $name] getNet }]
  foreach mux [clock_muxes] { lappend nets [output_net $mux] }
  set gates {}
  foreach net $nets {
    foreach iterm [far_loads $net] {
      set inst [$iterm getInst]
      if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK" && $inst ni $gates} { lappend gates $inst }
    }
  }
  return $gates
}

# Input ports, other than the clock ports, whose every load is a mux input:
# the clocks that the muxes select in the test modes.
proc scan_clock_ports {} {
  set muxes [clock_muxes]
  set clock_names [clock_ports]
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_names} continue
    set loads [far_loads [$bterm getNet]]
    if {![llength $loads]} continue
    set only_muxes 1
    foreach iterm $loads {
      if {[$iterm getInst] ni $muxes} { set only_muxes 0 }
    }
    if {$only_muxes} { lappend names [$bterm getName] }
  }
  return $names
}

proc center_of {box} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc port_center {name} {
  center_of [[[ord::get_db_block] findBTerm $name] getBBox]
}

if {[info exists clock_cells_placed]} return

# OCCUPIED SITES
# Cells that stand before placement (taps, end caps, macros, partitions),
# by row, so that a clock cell goes to a free legal site.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set taken {}
set blocks_placed {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend blocks_placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Puts a cell on the free site nearest to the point, fixed. A dont_touch
# would also keep the repairs off every net at the cell, scan_en among them.
proc place_beside {inst x y} {
  global block dbu taken blocks_placed
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set target_x [expr {round($x * $dbu) - $width / 2}]
  set target_y [expr {round($y * $dbu) - $height / 2}]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if {abs($row_y - $target_y) > 20 * $dbu || [$box xMax] - [$box xMin] < $width} continue
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + max(0, min([$box xMax] - $width - [$box xMin], \
                       round(double($target_x - [$box xMin]) / $site) * $site))}]
    for {set step 0} {$step < 400} {incr step} {
      set offset [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
      set x0 [expr {$start + $offset}]
      set x1 [expr {$x0 + $width}]
      if {$x0 < [$box xMin] || $x1 > [$box xMax]} continue
      set free 1
      foreach span [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} { set free 0; break }
      }
      foreach other $blocks_placed {
        lassign $other bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $row_y < $by1 && $row_y + $height > $by0} { set free 0; break }
      }
      if {!$free} continue
      set cost [expr {abs($x0 - $target_x) + abs($row_y - $target_y)}]
      if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $x0 $row_y [$row getOrient]] }
      break
    }
  }
  if {![llength $best]} { error "no free site near $x $y for [$inst getName]" }
  lassign $best cost x0 y0 orient
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus FIRM
  dict lappend taken $y0 [list $x0 [expr {$x0 + $width}]]
  puts [format "clock cell %s (%s) at %.3f %.3f, %.2f um from its point" [$inst getName] [$master getName] \
          [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($cost) / $dbu}]]
}

# MUXES
# A mux that clocks a partition stands in front of the partition's clock pin,
# so that the partition's tree starts at the mux. The muxes of the top's own
# tree and of the ring stand between their clock ports.
set mux_ports {}
foreach name [concat [clock_ports] [scan_clock_ports]] {
  foreach iterm [far_loads [[$block findBTerm $name] getNet]] {
    dict lappend mux_ports [$iterm getInst] $name
  }
}
foreach mux [clock_muxes] {
  set pin ""
  foreach iterm [far_loads [output_net $mux]] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set pin $iterm }
  }
  if {$pin ne ""} {
    lassign [center_of [$pin getBBox]] x y
  } else {
    set points [lmap name [lsort -unique [dict get $mux_ports $mux]] { port_center $name }]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  }
  place_beside $mux $x $y
}

# ROOT GATES
# Each root gate stands beside what clocks it, its mux or its clock port.
foreach gate [root_gates] {
  set source [[$gate findITerm CLK] getNet]
  set driver ""
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne ""} {
    lassign [center_of [$driver getBBox]] x y
  } else {
    lassign [port_center [[lindex [$source getBTerms] 0] getName]] x y
  }
  place_beside $gate $x $y
}
