# SPARE CELLS
# Groups of unused cells in the base layers, for a later change in metal
# alone (Helvite-CHEST specification, Spare cells). The groups are placed
# after global placement on a grid that is found from the rows, the macros'
# and partitions' halos, the placement blockages (the macros' pin strips)
# and the channels, and are legalized with the design. Every input of a
# group goes to the group's tie cell and every output is left open.

# What a group holds, in RVT, with the number of each kind. The kinds and
# sizes are those that the routed netlists use most (release 1.4, R25), and
# the reasons stand in the specification. The kit has no mux cell, and
# synthesis maps a two-input mux to AO22, which the group takes with its
# inverter.
set spare_kinds {
  nand2  NAND2x1  1
  nor2   NOR2x1   1
  aoi21  AOI21x1  1
  oai21  OAI21x1  1
  inv    INVx1    2
  buf    BUFx2    1
  clkbuf BUFx6f   1
  hold1  HB1xp67  2
  hold2  HB2xp67  1
  mux    AO22x1   1
  xor    XOR2x2   1
  flop   SDFHx1   1
  gate   ICGx2    1
}
set spare_vt R
set spare_tie TIELOx1
# Kinds that are dont_touch only in the repair stages: a dont_touch flop
# stops the tree builder, and the clock gate is a clocked cell as well.
# Their clock pins are tied low, so no tree reaches them, and the spare
# check holds them at every stage.
set spare_clocked {flop gate}

proc guard_spares {on} {
  global spare_clocked
  foreach inst [spare_instances] {
    if {[regsub {[0-9]+$} [lindex [split [$inst getName] _] end] ""] in $spare_clocked} { $inst setDoNotTouch $on }
  }
}

# Reach: the longest route, in um, from a group to any row area that it
# serves, measured as a router measures, along x and y. The specification
# derives it from the delay that such a wire adds to an ECO net at SS.
set spare_reach 25.0
set spare_row_width 2.2                 ;# um of cells in each row of a group
set spare_bin 1.0                       ;# um, the raster of the free area

proc spare_master {master} {
  global spare_vt
  set found [[ord::get_db] findMaster ${master}_ASAP7_75t_$spare_vt]
  if {$found eq "NULL"} { error "spares: no master $master" }
  return $found
}

# FREE AREA
# A raster of the core. A bin is row area when its centre lies in a row and
# outside every macro or partition with its halo, and these bins must lie
# within the reach of a group. A group goes only where the bins are free,
# that is row area outside the placement blockages (the half-density strips
# at the macros' pins, which the routes to the pins need).
proc spare_free_area {} {
  global spare_bin spare_free spare_rows spare_nx spare_ny spare_x0 spare_y0 macro_halo
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set spare_x0 [expr {double([$core xMin]) / $dbu}]
  set spare_y0 [expr {double([$core yMin]) / $dbu}]
  set spare_nx [expr {int((double([$core xMax]) / $dbu - $spare_x0) / $spare_bin)}]
  set spare_ny [expr {int((double([$core yMax]) / $dbu - $spare_y0) / $spare_bin)}]
  array unset spare_free
  array set spare_free {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    spare_mark [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
               [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] 1
  }
  set halo $macro_halo
  if {[info exists ::block_halo]} { set halo [expr {max($macro_halo, $::block_halo)}] }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    spare_mark [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box yMin]) / $dbu - $halo}] \
               [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMax]) / $dbu + $halo}] 0
  }
  array unset spare_rows
  array set spare_rows [array get spare_free]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    spare_mark [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
               [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] 0
  }
}

# Sets the bins whose centres lie in the box.
proc spare_mark {x0 y0 x1 y1 value} {
  global spare_bin spare_free spare_nx spare_ny spare_x0 spare_y0
  set i0 [expr {max(0, int(ceil(($x0 - $spare_x0) / $spare_bin - 0.5)))}]
  set i1 [expr {min($spare_nx - 1, int(floor(($x1 - $spare_x0) / $spare_bin - 0.5)))}]
  set j0 [expr {max(0, int(ceil(($y0 - $spare_y0) / $spare_bin - 0.5)))}]
  set j1 [expr {min($spare_ny - 1, int(floor(($y1 - $spare_y0) / $spare_bin - 0.5)))}]
  for {set i $i0} {$i <= $i1} {incr i} {
    for {set j $j0} {$j <= $j1} {incr j} {
      if {$value} { set spare_free($i,$j) 1 } else { unset -nocomplain spare_free($i,$j) }
    }
  }
}

# A group fits where every bin of its footprint is free, or, as a last
# resort, row area.
proc spare_fits {i j {area spare_free}} {
  global spare_foot_w spare_foot_h
  upvar #0 $area bins
  for {set di [expr {-$spare_foot_w}]} {$di <= $spare_foot_w} {incr di} {
    for {set dj [expr {-$spare_foot_h}]} {$dj <= $spare_foot_h} {incr dj} {
      if {![info exists bins([expr {$i + $di}],[expr {$j + $dj}])]} { return 0 }
    }
  }
  return 1
}

# The fitting bin nearest to a bin, within a distance in bins, or {}.
proc spare_nearest_fit {i j limit} {
  for {set d 0} {$d <= $limit} {incr d} {
    for {set di [expr {-$d}]} {$di <= $d} {incr di} {
      set dj [expr {$d - abs($di)}]
      foreach sj [lsort -unique [list $dj [expr {-$dj}]]] {
        if {[spare_fits [expr {$i + $di}] [expr {$j + $sj}]]} {
          return [list [expr {$i + $di}] [expr {$j + $sj}]]
        }
      }
    }
  }
  return {}
}

# DENSE AREAS
# Control logic, by the names of its units, and the bands where the base's
# hold ends crowd: at a top, round each partition (its scan and port paths);
# in a partition, along the core's edges, where its ports are.
proc spare_dense_boxes {} {
  global spare_dense_units spare_dense_band blocks
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set boxes {}
  foreach unit $spare_dense_units {
    set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
    set count 0
    foreach inst [$block getInsts] {
      if {![string match "$unit.*" [$inst getName]] || ![$inst isPlaced]} continue
      lassign [$inst getLocation] x y
      set x0 [expr {min($x0, $x)}]; set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]; set y1 [expr {max($y1, $y)}]
      incr count
    }
    if {!$count} { error "spares: no cell of the control unit $unit" }
    lappend boxes [list control $unit [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
  }
  if {[llength $blocks]} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $blocks} continue
      set box [$inst getBBox]
      lappend boxes [list hold [$inst getName] \
        [expr {double([$box xMin]) / $dbu - $spare_dense_band}] [expr {double([$box yMin]) / $dbu - $spare_dense_band}] \
        [expr {double([$box xMax]) / $dbu + $spare_dense_band}] [expr {double([$box yMax]) / $dbu + $spare_dense_band}]]
    }
  } else {
    set core [$block getCoreArea]
    set cx0 [expr {double([$core xMin]) / $dbu}]; set cy0 [expr {double([$core yMin]) / $dbu}]
    set cx1 [expr {double([$core xMax]) / $dbu}]; set cy1 [expr {double([$core yMax]) / $dbu}]
    set b $spare_dense_band
    lappend boxes [list hold west $cx0 $cy0 [expr {$cx0 + $b}] $cy1] [list hold east [expr {$cx1 - $b}] $cy0 $cx1 $cy1] \
                  [list hold south $cx0 $cy0 $cx1 [expr {$cy0 + $b}]] [list hold north $cx0 [expr {$cy1 - $b}] $cx1 $cy1]
  }
  return $boxes
}

proc spare_in_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box kind name x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# THE GRID
# Groups first on a lattice in the dense areas, at the reach's spacing
# divided by spare_dense_factor, each moved to the nearest place where a
# group fits. Then groups are added where they bring the most row area
# within the reach (scripts/spare_cover.py), until all of it is or no
# place would add any. Row area that no free place reaches takes a group in
# a pin strip: between the 32-carrier top's skew macros 500 um2 of rows lie
# out of reach otherwise.
proc spare_grid {} {
  global spare_reach spare_bin spare_free spare_rows spare_nx spare_ny spare_x0 spare_y0 spare_foot_w spare_foot_h \
         spare_group_width spare_group_rows spare_dense_factor build_dir
  spare_free_area
  set row_height 0.27
  set spare_foot_w [expr {int(ceil($spare_group_width / 2.0 / $spare_bin))}]
  set spare_foot_h [expr {int(ceil($spare_group_rows * $row_height / 2.0 / $spare_bin))}]
  set dense [spare_dense_boxes]
  set groups {}
  set spacing [expr {$spare_reach / $spare_dense_factor}]
  set width [expr {$spare_nx * $spare_bin}]
  set height [expr {$spare_ny * $spare_bin}]
  for {set row 0} {$row * $spacing <= $height} {incr row} {
    set y [expr {$spacing / 2.0 + $row * $spacing}]
    set shift [expr {($row % 2) * $spacing}]
    for {set x [expr {$spacing / 2.0 + $shift}]} {$x <= $width} {set x [expr {$x + 2 * $spacing}]} {
      if {![spare_in_boxes [expr {$spare_x0 + $x}] [expr {$spare_y0 + $y}] $dense]} continue
      set fit [spare_nearest_fit [expr {int($x / $spare_bin)}] [expr {int($y / $spare_bin)}] \
                 [expr {int($spacing / 2.0 / $spare_bin)}]]
      if {[llength $fit] && $fit ni $groups} { lappend groups $fit }
    }
  }
  set dense_groups [llength $groups]

  set file $build_dir/spare_bins.txt
  set channel [open $file w]
  foreach key [array names spare_rows] {
    lassign [split $key ,] i j
    puts $channel "free $i $j"
    if {[spare_fits $i $j]} {
      puts $channel "fit $i $j"
    } elseif {[spare_fits $i $j spare_rows]} {
      puts $channel "strip $i $j"
    }
  }
  foreach group $groups { puts $channel "group [join $group]" }
  close $channel
  set unreachable ""
  foreach line [split [exec python3 scripts/spare_cover.py $file [expr {int($spare_reach / $spare_bin)}]] \n] {
    switch [lindex $line 0] {
      group { lappend groups [lrange $line 1 3] }
      unreachable { set unreachable [lindex $line 1] }
    }
  }
  if {$unreachable eq ""} { error "spares: no answer from the cover" }
  set ::spare_grid_report [list row_um2 [expr {[array size spare_rows] * $spare_bin * $spare_bin}] \
    groups [llength $groups] dense $dense_groups reach [expr {[llength $groups] - $dense_groups}] \
    unreachable_um2 [expr {$unreachable * $spare_bin * $spare_bin}]]
  return [lmap group $groups {
    lassign $group i j kind
    list [expr {$spare_x0 + ($i + 0.5) * $spare_bin}] [expr {$spare_y0 + ($j + 0.5) * $spare_bin}] \
      [expr {$kind eq "strip" ? "strip" : "fit"}]
  }]
}

# CREATION
# Each group's cells go in rows of about spare_row_width round its point,
# each on the free site nearest to its place in the group and FIRM, and
# detailed placement moves the design's cells off them. Left to the
# legalizer as PLACED cells, groups in crowded rows spread up to 34 um.
proc spare_group_layout {} {
  global spare_kinds spare_tie spare_row_width spare_group_width spare_group_rows
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set cells [list [list tie $spare_tie]]
  foreach {kind master count} $spare_kinds {
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [list [expr {$count > 1 ? "$kind$n" : $kind}] $master]
    }
  }
  set rows {}
  set row {}
  set width 0.0
  set widest 0.0
  foreach cell $cells {
    set w [expr {double([[spare_master [lindex $cell 1]] getWidth]) / $dbu}]
    if {$width > 0 && $width + $w > $spare_row_width} {
      lappend rows $row
      set widest [expr {max($widest, $width)}]
      set row {}
      set width 0.0
    }
    lappend row [list {*}$cell $width]
    set width [expr {$width + $w}]
  }
  lappend rows $row
  set spare_group_width [expr {max($widest, $width)}]
  set spare_group_rows [llength $rows]
  return $rows
}

proc insert_spares {} {
  global spare_kinds spare_clocked spare_row_width
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set layout [spare_group_layout]
  set points [spare_grid]
  set row_height 0.27
  set index 0
  set cells 0
  foreach point $points {
    lassign $point px py area
    set group [format "spare_g%03d" $index]
    set tie_net [odb::dbNet_create $block ${group}_lo]
    $tie_net setSigType SIGNAL
    set y [expr {$py - [llength $layout] * $row_height / 2.0}]
    foreach row $layout {
      foreach cell $row {
        lassign $cell kind master offset
        set inst [odb::dbInst_create $block [spare_master $master] ${group}_$kind]
        set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        place_beside $inst [expr {$px - $spare_row_width / 2.0 + $offset + $width / 2.0}] [expr {$y + $row_height / 2.0}]
        # A fixed cell may not stand in a pin strip, so such a group is
        # legalized as placed and fixed after.
        if {$area eq "strip"} { $inst setPlacementStatus PLACED }
        if {$kind eq "tie"} {
          foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
          }
        } else {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $tie_net }
          }
        }
        $inst setDoNotTouch 1
        incr cells
      }
      set y [expr {$y + $row_height}]
    }
    $tie_net setDoNotTouch 1
    incr index
  }
  global_connect
  puts "spares: $index groups, $cells cells, $::spare_grid_report"
  return [list $index $cells]
}

# RECORD AND CHECK
# After placement each spare's master, place and orientation are written to
# spares.txt with its tie net; after each later stage every spare must match
# it, every input of an unused spare must sit on its group's tie net driven
# by the group's tie cell, and no output may be connected. An ECO that used
# spares names them, and these are checked for master and place only.
proc spare_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { lappend found $inst }
  }
  return $found
}

proc record_spares {file} {
  set channel [open $file w]
  puts $channel "# name master x y orientation status (dbu), written by flow/spares.tcl after placement"
  foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [spare_instances]] {
    lassign [$inst getLocation] x y
    puts $channel "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
  }
  close $channel
}

proc check_spares {file {used {}}} {
  set channel [open $file]
  set record {}
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line]} continue
    dict set record [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  set block [ord::get_db_block]
  set faults {}
  set seen 0
  foreach inst [spare_instances] {
    set name [$inst getName]
    if {![dict exists $record $name]} { lappend faults "$name: not in the record"; continue }
    incr seen
    lassign [dict get $record $name] master x y orient
    lassign [$inst getLocation] ix iy
    if {[[$inst getMaster] getName] ne $master} { lappend faults "$name: master [[$inst getMaster] getName], recorded $master" }
    if {$ix != $x || $iy != $y || [$inst getOrient] ne $orient} {
      lappend faults "$name: at $ix $iy [$inst getOrient], recorded $x $y $orient"
    }
    if {$name in $used} continue
    regexp {^(spare_g[0-9]+)_} $name -> group
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[string match *_tie $name]} {
        if {[$iterm isOutputSignal] && ($net eq "NULL" || [$net getName] ne "${group}_lo")} {
          lappend faults "$name/$pin: not driving ${group}_lo"
        }
      } elseif {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} { lappend faults "$name/$pin: output on [$net getName]" }
      } elseif {$net eq "NULL" || [$net getName] ne "${group}_lo"} {
        lappend faults "$name/$pin: not on its tie net ${group}_lo"
      } else {
        set drivers [lmap d [$net getITerms] { if {![$d isOutputSignal]} continue; $d getInst }]
        if {[llength $drivers] != 1 || [[lindex $drivers 0] getName] ne "${group}_tie" || [llength [$net getBTerms]]} {
          lappend faults "$name/$pin: ${group}_lo is not driven by ${group}_tie alone"
        }
      }
    }
  }
  if {$seen != [dict size $record]} { lappend faults "[expr {[dict size $record] - $seen}] recorded spares are missing" }
  foreach fault [lrange $faults 0 19] { puts "spare check: $fault" }
  if {[llength $faults]} { error "spare check: [llength $faults] faults in [dict size $record] spares" }
  puts "spare check: [dict size $record] spares keep their masters, places and ties"
}
