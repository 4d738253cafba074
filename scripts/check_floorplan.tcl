set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} { expr {double($value) / $::dbu} }

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# The next link of a chain behind a net, through repeaters that repair may
# have put in (a flop's SI, a lockup latch's D or a scan output).
proc chain_step {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set deeper {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port $bterm] }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} { return [list flop $inst] }
        if {[string match DLL* $master] && $pin eq "D"} { return [list latch $inst] }
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend deeper [$output getNet] }
          }
        }
      }
    }
    set nets $deeper
  }
  return {}
}

# Any error fails the check, so one that cannot run never passes.
if {[catch {
  set def $::env(DEF)
  source flow/setup.tcl
  set build_dir [file dirname $def]

  # DESIGN
  read_physical
  read_def $def
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set plan {}
  set channel [open $build_dir/plan.txt]
  while {[gets $channel line] >= 0} { dict set plan [lindex $line 0] [lrange $line 1 end] }
  close $channel
  lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
  lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set die_width [expr {$die_x1 - $die_x0}]
  set die_height [expr {$die_y1 - $die_y0}]

  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { lappend macros $inst } else { lappend cells $inst }
  }

  # DIE
  lassign [dict get $plan [expr {$design eq "tracker" ? "partition" : "die"}]] want_width want_height
  verdict die [expr {abs($die_width - $want_width) < 0.01 && abs($die_height - $want_height) < 0.01}] \
    [format "%.3f x %.3f um, plan %.3f x %.3f" $die_width $die_height $want_width $want_height]
  if {$design eq "chest"} {
    set aspect [expr {$die_width / $die_height}]
    verdict aspect [expr {$aspect > 1.5 && $aspect < 1.7}] [format "%.3f" $aspect]
  }

  # UTILIZATION
  # The plan puts every level's synthesized cells and the macros at the
  # starting utilization, and the placed core may not pass 80%.
  set placed_area 0.0
  foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set macro_area 0.0
  foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {$placed_area / $core_area}]
  verdict utilization [expr {$utilization <= 0.80}] [format "%.1f%% of the core, macros included" [expr {100 * $utilization}]]

  # The standard cells over the core that the macros leave free, with and
  # without the spare cells, for the record.
  set cell_area 0.0
  set spare_area 0.0
  set spare_count 0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spare_count
    }
  }
  set free_area [expr {$core_area - $macro_area}]
  puts [format "NOTE cell_utilization: %.2f%% with the spares, %.2f%% without (%d spare cells, %.1f of %.1f um2 of cells, %.1f um2 free core)" \
    [expr {100 * $cell_area / $free_area}] [expr {100 * ($cell_area - $spare_area) / $free_area}] \
    $spare_count $spare_area $cell_area $free_area]
  set need [dict get $plan tracker_need]
  if {$design eq "tracker"} {
    verdict partition_area [expr {abs($die_width * $die_height - $need) <= 0.02 * $need}] \
      [format "%.0f um2 against %.0f planned at 54%%" [expr {$die_width * $die_height}] $need]
  }

  # MACROS
  # A macro's pins lie on its left edge in R0 and on its right edge in MY.
  # They must face the logic it serves.
  set oriented 1
  set detail {}
  foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set centre [expr {($x0 + $x1) / 2}]
    if {$master eq "tracker"} {
      set slot [dict get [dict get $plan place] $name]
      set good [expr {$orient eq "R0" && abs($x0 - [lindex $slot 0]) < 0.06 && abs($y0 - [lindex $slot 1]) < 0.28}]
    } elseif {[string match u_skew* $name]} {
      lassign [dict get $plan west] wx0 wy0 wx1 wy1
      set good [expr {$orient eq "MY" && $x0 >= $wx0 && $x1 <= $wx1}]
    } else {
      set good [expr {($orient eq "MY" && $centre < $die_width / 2) || ($orient eq "R0" && $centre > $die_width / 2)}]
    }
    if {!$good} { set oriented 0; lappend detail "$name $orient at [format %.2f,%.2f $x0 $y0]" }
  }
  verdict macros $oriented [expr {$oriented ? "[llength $macros] macros in place, pins toward the logic" : [join $detail "; "]}]

  if {$design eq "chest"} {
    set channels {}
    foreach {a b} {u_tracker0 u_tracker2 u_tracker1 u_tracker3 u_tracker1 u_tracker0 u_tracker3 u_tracker2} {
      lassign [box_um [[$block findInst $a] getBBox]] ax0 ay0 ax1 ay1
      lassign [box_um [[$block findInst $b] getBBox]] bx0 by0 bx1 by1
      lappend channels [expr {max($bx0 - $ax1, $by0 - $ay1)}]
    }
    set widest [tcl::mathfunc::max {*}$channels]
    verdict channels [expr {$widest <= 12.0 && [tcl::mathfunc::min {*}$channels] > 0}] \
      "[join [lmap c $channels { format %.2f $c }] {, }] um between the partitions"
    lassign [box_um [[$block findInst u_tracker0] getBBox]] p0x p0y
    lassign [box_um [[$block findInst u_tracker3] getBBox]] p3x p3y
    verdict array [expr {$p0x < $p3x && $p0y > $p3y}] "P0 north-west, P3 south-east"
  }

  # KEEP-OUTS
  set intruders {}
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
    set halo [expr {[[$macro getMaster] getName] eq "tracker" ? 0.0 : $macro_halo - 0.01}]
    foreach cell $cells {
      lassign [box_um [$cell getBBox]] x0 y0 x1 y1
      if {$x1 > $mx0 - $halo && $x0 < $mx1 + $halo && $y1 > $my0 - $halo && $y0 < $my1 + $halo} {
        lappend intruders [$cell getName]
      }
    }
  }
  verdict keep_outs [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells, such as [lindex $intruders 0]" : "no cell within a macro's halo"}]

  # MACRO LEGALITY
  set tech [[ord::get_db] getTech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set die [$block getDieArea]
  set illegal {}
  foreach inst $macros {
    set name [$inst getName]
    if {![$inst isPlaced]} { lappend illegal "$name not placed"; continue }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend illegal "$name outside the die"
    }
    foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$edge % $grid} { lappend illegal "$name off the [um $grid] um grid"; break }
    }
  }
  for {set first 0} {$first < [llength $macros]} {incr first} {
    set a [[lindex $macros $first] getBBox]
    foreach other [lrange $macros [expr {$first + 1}] end] {
      set b [$other getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend illegal "[[lindex $macros $first] getName] overlaps [$other getName]"
      }
    }
  }
  verdict macro_legality [expr {[llength $illegal] == 0}] \
    [expr {[llength $illegal] ? "[llength $illegal]: [join [lrange $illegal 0 4] {; }]" : "[llength $macros] macros inside the die, on the [um $grid] um grid, none overlapping"}]

  # PINS
  set misplaced {}
  set side_of {}
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns { lappend side_of $pattern $side }
  }
  set top_level [lindex [split $signal_layers -] 1]
  set top_index [[[[ord::get_db] getTech] findLayer $top_level] getRoutingLevel]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} { lappend misplaced "$name unplaced"; continue }
    set box [lindex [$bpin getBoxes] 0]
    lassign [box_um $box] x0 y0 x1 y1
    set layer [[$box getTechLayer] getName]
    if {$layer ni $pin_layers} { lappend misplaced "$name on $layer" }
    set edge [expr {$x0 <= $die_x0 + 0.01 ? "left" : $x1 >= $die_x1 - 0.01 ? "right" : $y0 <= $die_y0 + 0.01 ? "bottom" : $y1 >= $die_y1 - 0.01 ? "top" : "inside"}]
    if {$name eq $clock_pin} {
      if {$edge ne "bottom" || abs(($x0 + $x1) / 2 - $die_width / 2) > 1.0} { lappend misplaced "$name not at the middle of the bottom edge" }
      continue
    }
    foreach {pattern side} $side_of {
      if {[string match $pattern $name]} {
        if {$edge ne $side} { lappend misplaced "$name on the $edge edge, not $side" }
        break
      }
    }
  }
  verdict pins [expr {[llength $misplaced] == 0}] \
    [expr {[llength $misplaced] ? "[llength $misplaced]: [join [lrange $misplaced 0 4] {; }]" : "every port on its edge and layer"}]

  # ROUTING LAYERS
  set high {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach {layer} [lsort -unique [lmap shape [$wire getShapes] { expr {[$shape isVia] ? "" : [[$shape getTechLayer] getName]} }]] {
      if {$layer ne "" && [[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] > $top_index} { lappend high [$net getName] }
    }
  }
  verdict signal_layers [expr {[llength $high] == 0}] "signal wiring up to $top_level[expr {[llength $high] ? ", [llength $high] nets above" : ""}]"
  set supply_top 0
  set supply_pins {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} continue
        set supply_top [expr {max($supply_top, [[$sbox getTechLayer] getRoutingLevel])}]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend supply_pins [[$box getTechLayer] getName] }
      }
    }
  }
  set grid_index [[[[ord::get_db] getTech] findLayer $grid_top] getRoutingLevel]
  verdict grid_layers [expr {$supply_top == $grid_index}] "supply straps up to M$supply_top, target $grid_top"
  if {$design eq "tracker"} {
    set pins_ok [expr {[llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq [list $grid_pins]}]
    verdict supply_pins $pins_ok "supply pins on [lsort -unique $supply_pins]"
  }

  # SUPPLY CONNECTIONS
  # The top has no supply terminals before its bumps are placed, so the grid
  # is judged on connection alone, without terminals.
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  verdict supply_nets [expr {[llength $loose] == 0}] \
    [expr {[llength $loose] ? "[llength $loose] supply pins off a net of their kind, such as [lindex $loose 0]" : "every supply pin on a net of its kind"}]
  set apart {}
  set supply_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    lappend supply_nets [$net getName]
    if {[catch {check_power_grid -net [$net getName] -dont_require_terminals} connected] || !$connected} {
      lappend apart [$net getName]
    }
  }
  verdict supply_reach [expr {[llength $supply_nets] > 0 && [llength $apart] == 0}] \
    [expr {[llength $apart] ? "pins or shapes cut off the grid of [join $apart {, }]" : \
           [llength $supply_nets] ? "[join $supply_nets {, }] reach every supply pin in metal" : "no supply net"}]

  # BUMPS
  # Every two bumps keep the bump pitch, every pad lies on the die, nearest
  # neighbours carry different rails, and each feed point lies under a pad
  # of its own net.
  if {$design eq "chest"} {
    set array_file [expr {[info exists ::env(BUMP_ARRAY)] ? $::env(BUMP_ARRAY) : "$build_dir/bump_array.txt"}]
    set feed_file [expr {[info exists ::env(BUMP_FEEDS)] ? $::env(BUMP_FEEDS) : "$build_dir/bumps.txt"}]
    set bumps {}
    set channel [open $array_file]
    if {[gets $channel] ne "bump net x y size"} { error "$array_file has no header line" }
    while {[gets $channel line] >= 0} {
      if {[llength $line] != 5 || [lindex $line 1] ni {VDD VSS}} { error "$array_file: cannot read '$line'" }
      lappend bumps [lrange $line 1 end]
    }
    close $channel
    set closest 1e9
    set same_rail {}
    set off_die {}
    foreach bump $bumps {
      lassign $bump net x y size
      set half [expr {$size / 2}]
      if {$x - $half < $die_x0 || $x + $half > $die_x1 || $y - $half < $die_y0 || $y + $half > $die_y1} {
        lappend off_die "$net at $x,$y"
      }
    }
    for {set first 0} {$first < [llength $bumps]} {incr first} {
      lassign [lindex $bumps $first] net x y
      foreach other [lrange $bumps [expr {$first + 1}] end] {
        lassign $other other_net other_x other_y
        set distance [expr {hypot($x - $other_x, $y - $other_y)}]
        set closest [expr {min($closest, $distance)}]
        if {$distance < 1.01 * $bump_pitch && $net eq $other_net} { lappend same_rail "$x,$y and $other_x,$other_y" }
      }
    }
    set counts [dict create VDD 0 VSS 0]
    foreach bump $bumps { dict incr counts [lindex $bump 0] }
    verdict bump_pitch [expr {[llength $bumps] > 1 && $closest >= $bump_pitch - 0.001 && ![llength $off_die]}] \
      [format "%d bumps, nearest centres %.1f um apart (at least %.0f)%s" [llength $bumps] $closest $bump_pitch \
         [expr {[llength $off_die] ? ", off the die: [join $off_die {; }]" : ""}]]
    verdict bump_rails [expr {![llength $same_rail] && abs([dict get $counts VDD] - [dict get $counts VSS]) <= 1}] \
      "[dict get $counts VDD] VDD and [dict get $counts VSS] VSS[expr {[llength $same_rail] ? ", neighbours on one rail: [join [lrange $same_rail 0 3] {; }]" : ", neighbours alternate"}]"
    set stray {}
    set feeds 0
    set channel [open $feed_file]
    gets $channel
    while {[gets $channel line] >= 0} {
      lassign $line net layer x y
      incr feeds
      set under 0
      foreach bump $bumps {
        lassign $bump bump_net bump_x bump_y size
        if {$bump_net eq $net && abs($x - $bump_x) <= $size / 2 && abs($y - $bump_y) <= $size / 2} { set under 1; break }
      }
      if {!$under} { lappend stray "$net $x,$y" }
    }
    close $channel
    verdict bump_feeds [expr {$feeds > 0 && ![llength $stray]}] \
      "$feeds feed points[expr {[llength $stray] ? ", [llength $stray] under no pad of their net, such as [lindex $stray 0]" : ", each under a pad of its net"}]"
  }

  # SCAN CHAINS
  set flops {}
  foreach cell $cells {
    if {[string match SDFH* [[$cell getMaster] getName]] && ![string match spare_* [$cell getName]]} {
      dict set flops $cell 0
    }
  }
  set lengths {}
  set bad_ends {}
  set broken {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set net [$bterm getNet]
    set length 0
    set last ""
    set end ""
    for {set hop 0} {$hop < 100000} {incr hop} {
      lassign [chain_step $net] kind next
      if {$kind eq "port"} { set end $next; break }
      if {$kind eq ""} break
      if {$kind eq "flop"} {
        if {[dict get $flops $next]} { lappend broken "[$next getName] twice"; break }
        dict set flops $next 1
        incr length
        set last $next
        set net [[$next findITerm QN] getNet]
      } else {
        set net [[$next findITerm Q] getNet]
      }
    }
    if {$length == 0} continue
    if {$end eq ""} { lappend broken "chain from [$bterm getName] ends at no scan output" }
    foreach pattern $sync_first_stages {
      if {[string match $pattern [$last getName]]} { lappend bad_ends [$last getName] }
    }
    lappend lengths $length
  }
  set loose [llength [lmap {flop seen} $flops { if {$seen} continue; set flop }]]
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
  verdict chain_count [expr {[llength $lengths] == $scan_chains}] "[llength $lengths] chains, $scan_chains set"
  verdict chain_flops [expr {$loose == 0 && [llength $broken] == 0}] \
    "[dict size $flops] scan flops, $loose outside every chain[expr {[llength $broken] ? ", [join $broken {; }]" : ""}]"
  verdict chain_length [expr {$longest <= $max_chain_length}] "$shortest to $longest flops, at most $max_chain_length"
  set spread [expr {$shortest ? double($longest) / $shortest - 1 : 1}]
  set other_levels {}
  foreach other [list tracker$build_suffix chest$build_suffix] {
    if {$other eq $level || ![file exists build/$other/scan_chains.txt]} continue
    set channel [open build/$other/scan_chains.txt]
    gets $channel
    while {[gets $channel line] >= 0} { lappend other_levels [lindex $line 1] }
    close $channel
  }
  set all [concat $lengths $other_levels]
  set block_spread [expr {[tcl::mathfunc::max {*}$all] / double([tcl::mathfunc::min {*}$all]) - 1}]
  verdict chain_balance [expr {$block_spread <= 0.05}] \
    [format "%.1f%% in this level, %.1f%% over the block's chains" [expr {100 * $spread}] [expr {100 * $block_spread}]]
  verdict chain_ends [expr {[llength $bad_ends] == 0}] \
    [expr {[llength $bad_ends] ? "ends on [join $bad_ends {, }]" : "no chain ends on a synchronizer's first stage"}]

  set enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
  verdict scan_enable_tree [expr {$enable_loads <= $scan_enable_fanout}] "scan_en drives $enable_loads pins"
} message]} {
  puts "FAIL check: $message"
  exit 1
}

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
