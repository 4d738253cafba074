source flow/setup.tcl
load_design $build_dir/synth.v
source flow/plan.tcl

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc um {value} { expr {round($value * $::dbu)} }

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found]
}

# The rows round a macro are cut at the halo by tapcell. Beyond the halo, a
# strip at half density on the pin side leaves room for the hold buffers of
# the macro's inputs. It stops short of the halo of a neighbouring macro,
# where the end caps of the cut rows stand.
proc keep_out {inst pin_side} {
  global macro_halo macro_pin_keepout dbu
  set box [$inst getBBox]
  lassign [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
             [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] x0 y0 x1 y1
  set clear [expr {$macro_halo + 0.216}]
  if {$pin_side eq "right"} {
    set near [expr {$x1 + $clear}]
    set far [expr {$near + $macro_pin_keepout}]
  } else {
    set far [expr {$x0 - $clear}]
    set near [expr {$far - $macro_pin_keepout}]
  }
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock] || ![$other isPlaced]} continue
    set other_box [$other getBBox]
    set ox0 [expr {double([$other_box xMin]) / $dbu - $clear}]
    set ox1 [expr {double([$other_box xMax]) / $dbu + $clear}]
    set oy0 [expr {double([$other_box yMin]) / $dbu}]
    set oy1 [expr {double([$other_box yMax]) / $dbu}]
    if {$oy1 <= $y0 || $oy0 >= $y1} continue
    if {$pin_side eq "right" && $ox0 < $far && $ox0 > $near} { set far $ox0 }
    if {$pin_side ne "right" && $ox1 > $near && $ox1 < $far} { set near $ox1 }
  }
  if {$far - $near > 0.5} {
    create_blockage -max_density 50 -region [list $near $y0 $far $y1]
  }
}

# DIE
if {$design eq "tracker"} {
  lassign [dict get $plan partition] die_width die_height
} else {
  lassign [dict get $plan die] die_width die_height
}
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
set pin_sides_of {}
if {$design eq "tracker"} {
  # The channel store is the SRAM that estimate beats write, found because
  # its inputs reach est_data within a few cells. It goes to the north edge beside the
  # estimate pins, the tracked store beside it, pins facing each other
  # across the copy and prefetch logic.
  proc reaches_port {inst pattern depth} {
    set frontier {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend frontier [$iterm getNet] }
    }
    set seen {}
    for {set step 0} {$step < $depth && [llength $frontier]} {incr step} {
      set next {}
      foreach net $frontier {
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
          if {[string match $pattern [$bterm getName]]} { return 1 }
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} continue
          foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
          }
        }
      }
      set frontier $next
    }
    return 0
  }
  set stores [instances_of $store_sram]
  set channel_store [lindex $stores 0]
  foreach store $stores {
    if {[reaches_port $store est_data* 6]} { set channel_store $store }
  }
  lassign [master_size $store_sram] width height
  set top [expr {$die_height - $core_margin - $macro_halo - $height}]
  foreach store $stores {
    if {$store eq $channel_store} {
      set x [expr {0.3 * $die_width - $width}]
      set orientation MY
      set pin_side right
    } else {
      set x [expr {0.7 * $die_width}]
      set orientation R0
      set pin_side left
    }
    place_macro -macro_name [$store getName] -location [list [snap $x $site_width] [snap $top $row_height]] \
      -orientation $orientation
    $store setPlacementStatus FIRM
    lappend pin_sides_of $store $pin_side
    puts "macro [$store getName] at [snap $x $site_width] [snap $top $row_height] $orientation"
  }
} else {
  # Partitions in their slots of the array, all R0.
  dict for {instance location} [dict get $plan place] {
    place_macro -macro_name $instance -location $location -orientation R0
    [$block findInst $instance] setPlacementStatus FIRM
  }

  # Skew buffers in the west column, mirrored so their pins face the array.
  # Lane p feeds partition p, so lanes 0 and 2 sit in the north row, lanes 1
  # and 3 in the south row, and lanes 0 and 1 take the inner column. A lane
  # with two macros stacks them, the first by name on top.
  lassign [dict get $plan skew] columns rows
  lassign [dict get $plan west] x0 y0 x1 y1
  set skew_buffers [lmap inst [instances_of $skew_sram] {
    if {![string match u_skew* [$inst getName]]} continue
    set inst
  }]
  foreach buffer $skew_buffers {
    if {![regexp {^u_skew(\d)} [$buffer getName] -> lane]} { error "no lane for [$buffer getName]" }
    set stack [lmap other $skew_buffers { if {![string match u_skew$lane* [$other getName]]} continue; set other }]
    set below [expr {[llength $stack] - 1 - [lsearch $stack $buffer]}]
    if {$rows == 2} {
      set column [expr {$lane < 2 ? 1 : 0}]
      set y [expr {$lane % 2 == 0 ? $y1 - $plan_skew_halo - $skew_height : $y0 + $plan_skew_halo}]
    } else {
      set column [lsearch {2 3 0 1} $lane]
      set y [expr {($y0 + $y1 - $skew_height) / 2}]
    }
    set y [expr {$y + $below * ($skew_macro_height + 2 * $plan_skew_halo)}]
    set x [expr {$x0 + $plan_skew_halo + $column * ($skew_width + $plan_skew_gap)}]
    place_macro -macro_name [$buffer getName] -location [list [snap $x $site_width] [snap $y $row_height]] \
      -orientation MY
    $buffer setPlacementStatus FIRM
    lappend pin_sides_of $buffer right
  }
}
foreach {macro side} $pin_sides_of {
  keep_out $macro $side
}

# PINS
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set lane_names {}
if {$design eq "chest"} {
  # Lanes face their skew buffer and partition row. From the top down, lanes
  # 2 and 0 take the north half of an edge and lanes 1 and 3 the south half.
  # The handshakes that serve every lane stay free.
  lassign [dict get $plan array] ax0 ay0 ax1 ay1
  set middle [expr {($ay0 + $ay1) / 2}]
  set north_split [expr {($middle + $ay1) / 2}]
  set south_split [expr {($ay0 + $middle) / 2}]
  set spans [list 2 [list $north_split $ay1] 0 [list $middle $north_split] \
                  1 [list $south_split $middle] 3 [list $ay0 $south_split]]
  foreach {side ports} $lane_ports {
    foreach {lane span} $spans {
      set names {}
      foreach {port width} $ports {
        for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
          lappend names "$port\[$bit\]"
        }
      }
      set_io_pin_constraint -region $side:[format %.2f-%.2f {*}$span] -pin_names $names
      lappend lane_names {*}$names
    }
  }
}
foreach {side patterns} $pin_sides {
  set names [lmap name [ports_matching $patterns] { if {$name in $lane_names} continue; set name }]
  if {[llength $names]} {
    set_io_pin_constraint -region $side:* -pin_names $names
  }
}

# The clock enters at the middle of the south edge, on an M5 track.
set clock_x [expr {[snap [expr {$die_width / 2 - 0.012}] 0.048] + 0.012}]
place_pin -pin_name $clock_pin -layer [lindex $pin_layers 1] -location [list $clock_x 0.05] \
  -pin_size {0.024 0.1}
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -min_distance 2 -min_distance_in_tracks

# TAPS
set first_vt [lindex $vts 0]
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_$first_vt \
  -endcap_master TAPCELL_ASAP7_75t_$first_vt -halo_width_x $macro_halo -halo_width_y $macro_halo

# A macro's half-density strip is cut at any tap column under it, since the
# placement check fails on fixed cells under a blockage.
set taps [lmap inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
  set inst
}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set spans [list [list $x0 $x1]]
  foreach tap $taps {
    set tap_box [$tap getBBox]
    if {[$tap_box yMax] <= $y0 || [$tap_box yMin] >= $y1} continue
    set tx0 [$tap_box xMin]
    set tx1 [$tap_box xMax]
    set spans [concat {*}[lmap span $spans {
      lassign $span low high
      expr {$tx1 <= $low || $tx0 >= $high ? [list $span] : [list [list $low $tx0] [list $tx1 $high]]}
    }]]
  }
  if {[llength $spans] == 1} continue
  set density [$blockage getMaxDensity]
  odb::dbBlockage_destroy $blockage
  foreach span $spans {
    lassign $span low high
    if {$high - $low > [um 0.5]} {
      create_blockage -max_density $density -region [list [expr {double($low) / $dbu}] [expr {double($y0) / $dbu}] \
        [expr {double($high) / $dbu}] [expr {double($y1) / $dbu}]]
    }
  }
}

# POWER
source flow/pdn.tcl

# SCAN
source flow/scan_swap.tcl

write_stage floorplan
