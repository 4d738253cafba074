# SCAN STITCHING
# Chains are cut after the first global placement. Flops are taken gate by
# gate, so that a chain passes from one clock gate's flops to the next only a
# few times. A step between the branches of two gates carries their skew,
# which hold repair pays for with a delay cell at nearly every such step,
# while a step under one gate has the skew of a single branch.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc clock_root {flop} {
  set iterm [$flop findITerm CLK]
  for {set hop 0} {$hop < 32} {incr hop} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver [driver_of $net]
    if {$driver eq ""} { return [[lindex [$net getBTerms] 0] getName] }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$cell findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$cell findITerm A]
    } else {
      return [$cell getName]
    }
  }
  return ""
}

# The first clock gate ahead of a flop, or the root of its clock where no
# gate is.
proc clock_gate_of {flop} {
  set iterm [$flop findITerm CLK]
  for {set hop 0} {$hop < 32} {incr hop} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver [driver_of $net]
    if {$driver eq ""} { return [[lindex [$net getBTerms] 0] getName] }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return [$cell getName] }
    set iterm [$cell findITerm A]
  }
  return ""
}

# The flop whose D the given net reaches through buffers and inverters.
proc follower_of {net} {
  set nets [list $net]
  for {set hop 0} {$hop < 8 && [llength $nets]} {incr hop} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} { return $cell }
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

# Whether only tie cells, through buffers, drive the net.
proc tied {net} {
  for {set hop 0} {$hop < 8} {incr hop} {
    set driver [driver_of $net]
    if {$driver eq ""} { return 1 }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match TIE* $master]} { return 1 }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return 0 }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}

# Removes a net that nothing reads, and the buffers and tie cells behind it.
proc sweep {net} {
  while {[llength [$net getBTerms]] == 0 && [llength [lmap i [$net getITerms] { if {[$i isOutputSignal]} continue; set i }]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} { odb::dbNet_destroy $net; return }
    set cell [$driver getInst]
    set input [expr {[$cell findITerm A] eq "NULL" ? "" : [[$cell findITerm A] getNet]}]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    if {$input eq "" || $input eq "NULL"} return
    set net $input
  }
}

proc port_index {name} {
  regexp {\[(\d+)\]$} $name -> index
  return $index
}

# UNITS
# A synchronizer's first stage travels with its second stage, right ahead of
# it, so that no chain ends on a first stage and the first stage feeds only
# its own second stage.
set flops {}
foreach inst [$block getInsts] {
  # Spares stay out of the chains, by name.
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { lappend flops $inst }
}
set followers {}
# Names are matched without the backslashes that escape their brackets.
foreach flop $flops {
  foreach pattern $sync_first_stages {
    if {[string match $pattern [string map {\\ {}} [$flop getName]]]} {
      set second [follower_of [[$flop findITerm QN] getNet]]
      if {$second eq ""} { error "no second stage behind [$flop getName]" }
      dict set followers $flop $second
    }
  }
}
set seconds [dict values $followers]

set units {}
foreach flop $flops {
  if {$flop in $seconds} continue
  set members [list $flop]
  if {[dict exists $followers $flop]} { lappend members [dict get $followers $flop] }
  set domain core
  if {[info exists ring_clock_root] && [string match $ring_clock_root [clock_root $flop]]} { set domain ring }
  lassign [$flop getLocation] x y
  lappend units [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $domain $members [clock_gate_of $flop]]
}
set total [llength $flops]

# PORTS
# The chains of this level take the scan ports that nothing else uses. At
# the top, those of the partitions are already wired to them.
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[string match scan_in* $name] && [llength [$net getITerms]] == 0} { lappend inputs $bterm }
  if {[string match scan_out* $name] && [tied $net]} { lappend outputs $bterm }
}
set by_index {apply {{a b} { expr {[port_index [$a getName]] - [port_index [$b getName]]} }}}
set inputs [lsort -command $by_index $inputs]
set outputs [lsort -command $by_index $outputs]
if {[llength $inputs] != $scan_chains || [llength $outputs] != $scan_chains} {
  error "$scan_chains chains, but [llength $inputs] free scan inputs and [llength $outputs] free scan outputs"
}

# ORDER
# The core's gates are visited in vertical bands across the die, up one band
# and down the next, by the centre of their flops. Inside a gate the walk
# goes to the nearest flop left, from where the last gate ended.
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centre {members} {
  set x [expr {[tcl::mathop::+ {*}[lmap unit $members { lindex $unit 0 }]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap unit $members { lindex $unit 1 }]] / [llength $members]}]
  list $x $y
}

proc nearest_walk {members here} {
  set walk {}
  while {[llength $members]} {
    set best 0
    set best_distance 1e30
    for {set index 0} {$index < [llength $members]} {incr index} {
      set step [distance $here [lindex $members $index]]
      if {$step < $best_distance} {
        set best $index
        set best_distance $step
      }
    }
    set here [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend walk $here
  }
  return $walk
}

proc member_count {units} {
  tcl::mathop::+ 0 {*}[lmap unit $units { llength [lindex $unit 3] }]
}

set groups {}
set ring_units {}
foreach unit $units {
  if {[lindex $unit 2] eq "ring"} {
    lappend ring_units $unit
  } else {
    dict lappend groups [lindex $unit 4] $unit
  }
}
set centres [lmap gate [dict keys $groups] { list {*}[centre [dict get $groups $gate]] $gate }]
set core_box [$block getCoreArea]
set left [expr {double([$core_box xMin]) / $dbu}]
set width [expr {double([$core_box xMax] - [$core_box xMin]) / $dbu}]
set bands [expr {max(1, int(round(sqrt([llength $centres]))))}]
set walk {}
set here [list $left 0.0]
for {set band 0} {$band < $bands} {incr band} {
  set in_band [lmap centre $centres {
    if {min($bands - 1, int(([lindex $centre 0] - $left) / $width * $bands)) != $band} continue
    set centre
  }]
  set in_band [lsort -real -index 1 $in_band]
  if {$band % 2} { set in_band [lreverse $in_band] }
  foreach centre $in_band {
    set gate_walk [nearest_walk [dict get $groups [lindex $centre 2]] $here]
    lappend walk {*}$gate_walk
    set here [lindex $gate_walk end]
  }
}

# CHAINS
# The walk is cut into chains of equal count. The ring's flops go to the
# chains that pass nearest to them, half a chain each at most, and never
# start or end one, so that no scan port meets them (see below).
proc cut {walk sizes} {
  set pieces {}
  set start 0
  set taken 0
  set due 0
  foreach size $sizes {
    set due [expr {$due + $size}]
    set end $start
    while {$end < [llength $walk] && $taken < $due} {
      incr taken [llength [lindex [lindex $walk $end] 3]]
      incr end
    }
    lappend pieces [lrange $walk $start [expr {$end - 1}]]
    set start $end
  }
  return $pieces
}

set chain_sizes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chain_sizes [expr {round(double($total) * ($chain + 1) / $scan_chains) - round(double($total) * $chain / $scan_chains)}]
}
set ring_shares [lrepeat $scan_chains 0]
if {[llength $ring_units]} {
  set ring_total [member_count $ring_units]
  set ring_centre [centre $ring_units]
  set ring_chains [expr {int(ceil(2.0 * $ring_total / ($total / double($scan_chains))))}]
  set near {}
  set chain 0
  foreach piece [cut $walk $chain_sizes] {
    if {[llength $piece]} { lappend near [list $chain [distance [centre $piece] $ring_centre]] }
    incr chain
  }
  set near [lrange [lsort -real -index 1 $near] 0 [expr {$ring_chains - 1}]]
  set near [lsort -integer [lmap entry $near { lindex $entry 0 }]]
  set given 0
  foreach chain $near {
    set share [expr {round(double($ring_total) * ([lsearch $near $chain] + 1) / $ring_chains) - $given}]
    lset ring_shares $chain $share
    incr given $share
  }
}
# ENDS
# Both ends of a chain stay near the scan ports on the south edge, since a
# far end puts a long wire on a port's budget. A chain's gates are sorted by
# the height of their centres, and the chain climbs through every other one
# and comes down through the rest, so it starts in the lowest and ends in
# the next. A chain of one gate is split into its west and east halves.
proc chain_order {piece} {
  global core_bottom
  set parts {}
  foreach unit $piece { dict lappend parts [lindex $unit 4] $unit }
  set parts [dict values $parts]
  if {[llength $parts] == 1} {
    set sorted [lsort -real -index 0 [lindex $parts 0]]
    set half [expr {[llength $sorted] / 2}]
    set parts [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  }
  set parts [lsort -real -index 1 [lmap part $parts { list {*}[centre $part] $part }]]
  set climb {}
  set descent {}
  set index 0
  foreach entry $parts {
    if {$index % 2} { set descent [linsert $descent 0 [lindex $entry 2]] } else { lappend climb [lindex $entry 2] }
    incr index
  }
  set order {}
  foreach part $climb {
    set walk [nearest_walk $part [list [lindex [centre $part] 0] $core_bottom]]
    lappend order {*}$walk
  }
  foreach part $descent {
    lappend order {*}[lreverse [nearest_walk $part [list [lindex [centre $part] 0] $core_bottom]]]
  }
  return $order
}
set core_bottom [expr {double([$core_box yMin]) / $dbu}]

set core_sizes [lmap size $chain_sizes share $ring_shares { expr {$size - $share} }]
set pieces [cut $walk $core_sizes]
set ring_walk [nearest_walk $ring_units [lindex $ring_units 0]]
set chains {}
set ring_start 0
foreach piece $pieces share $ring_shares {
  set ring {}
  set ring_taken 0
  while {$ring_taken < $share && $ring_start < [llength $ring_walk]} {
    set unit [lindex $ring_walk $ring_start]
    lappend ring $unit
    incr ring_taken [llength [lindex $unit 3]]
    incr ring_start
  }
  # The ring's flops follow the first core flop, near the ports.
  set order [chain_order $piece]
  lappend chains [list [lrange $order 0 0] $ring [lrange $order 1 end]]
}
if {$ring_start < [llength $ring_walk]} { error "scan stitch: [expr {[llength $ring_walk] - $ring_start}] ring flops left over" }

# WIRING
# SDFH has only QN, so every stage inverts, and scan_chains.txt keeps the
# count.
# The ring's flops never start or end a chain, so that no scan port meets
# them. A scan input budgeted against the core clock in func mode would run
# into the bound of the crossing to the ring, where the hold buffers of
# shift mode leave no room, and a scan output would make a crossing of its
# own. Where a chain passes from ring flops back to core
# flops, a latch on the ring clock holds the data for half a cycle, because
# the two trees are built apart and meet only in shift.
proc link {from_net flop} {
  set si [$flop findITerm SI]
  $si disconnect
  $si connect $from_net
}

set report [open $build_dir/scan_chains.txt w]
puts $report "chain length inversions lockups first last"
set lockups 0
set longest 0
set shortest $total
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lassign [lindex $chains $chain] first ring second
  set order {}
  foreach unit [concat $first $ring $second] { lappend order {*}[lindex $unit 3] }
  set input [lindex $inputs $chain]
  set output [lindex $outputs $chain]

  set net [$input getNet]
  set previous ""
  set chain_lockups 0
  set ring_end [member_count [concat $first $ring]]
  set position 0
  foreach flop $order {
    if {$position == $ring_end && [llength $ring] > 0 && $previous ne ""} {
      set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] "scan_lockup_$chain"]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm Q] connect $net
      incr chain_lockups
    }
    link $net $flop
    set net [[$flop findITerm QN] getNet]
    set previous $flop
    incr position
  }

  set old [$output getNet]
  $output disconnect
  $output connect $net
  sweep $old

  set length [llength $order]
  set longest [expr {max($longest, $length)}]
  set shortest [expr {min($shortest, $length)}]
  incr lockups $chain_lockups
  puts $report [format "%d %d %d %d %s %s" $chain $length $length $chain_lockups \
                  [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

# A chain over the limit is left for the floorplan check to refuse, so the
# rest of the stage can still be judged.
if {$longest > $max_chain_length} { puts "scan stitch: a chain of $longest flops is over $max_chain_length" }
puts [format "scan stitch: %d flops in %d chains of %d to %d, %d lockup latches" \
        $total [llength $chains] $shortest $longest $lockups]

# The lockup latches came in after the grid was connected.
global_connect
