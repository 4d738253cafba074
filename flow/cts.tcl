source flow/setup.tcl
load_design $build_dir/place.odb {slow fast}

# CLOCK WIRES
# The kit's estimate for clock wires (51 ohm/um) is close to M2. The tree is
# routed on M4 and above, so it is estimated on M5.
set_wire_rc -clock -layer M5

# CLOCK PORTS
# Each clock port drives a buffer of its own, ahead of its muxes or its root
# gate, as every other port does.
foreach clock [all_clocks] {
  foreach port [get_ports -quiet [get_property $clock sources]] {
    set name [get_name $port]
    insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [get_name [get_nets -of_objects $port]] \
      -buffer_name ${name}_port -net_name ${name}_port
  }
}

# SCAN CLOCK CHAINS
# The scan clocks are not clocks in the flow constraints, so the tree builder
# leaves their nets alone and repair is free to slow them. Each scan clock
# port drives its muxes through a chain of buffers at most
# scan_clock_spacing apart, on a path round the partitions and macros.
set clock_cells_placed 1
source flow/clock_cells.tcl
set scan_clock_spacing 40.0             ;# um
set grid_step 2.0                       ;# um
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

set core [$block getCoreArea]
set grid_x0 [expr {double([$core xMin]) / $dbu}]
set grid_y0 [expr {double([$core yMin]) / $dbu}]
set columns [expr {int(([$core xMax] - [$core xMin]) / $dbu / $grid_step)}]
set rows [expr {int(([$core yMax] - [$core yMin]) / $dbu / $grid_step)}]
array set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set i0 [expr {max(0, int((double([$box xMin]) / $dbu - $macro_halo - $grid_x0) / $grid_step))}]
  set i1 [expr {min($columns - 1, int((double([$box xMax]) / $dbu + $macro_halo - $grid_x0) / $grid_step))}]
  set j0 [expr {max(0, int((double([$box yMin]) / $dbu - $macro_halo - $grid_y0) / $grid_step))}]
  set j1 [expr {min($rows - 1, int((double([$box yMax]) / $dbu + $macro_halo - $grid_y0) / $grid_step))}]
  for {set i $i0} {$i <= $i1} {incr i} {
    for {set j $j0} {$j <= $j1} {incr j} { set blocked($i,$j) 1 }
  }
}

proc grid_cell {point} {
  global grid_x0 grid_y0 grid_step columns rows
  lassign $point x y
  list [expr {max(0, min($columns - 1, int(($x - $grid_x0) / $grid_step)))}] \
       [expr {max(0, min($rows - 1, int(($y - $grid_y0) / $grid_step)))}]
}

# Shortest way on the grid between two points, as the centres of its cells.
proc free_path {from to} {
  global blocked grid_x0 grid_y0 grid_step columns rows
  lassign [grid_cell $from] start_i start_j
  lassign [grid_cell $to] goal_i goal_j
  array set parent [list $start_i,$start_j start]
  set queue [list [list $start_i $start_j]]
  for {set head 0} {$head < [llength $queue]} {incr head} {
    lassign [lindex $queue $head] i j
    if {$i == $goal_i && $j == $goal_j} break
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set ni [expr {$i + $di}]
      set nj [expr {$j + $dj}]
      if {$ni < 0 || $nj < 0 || $ni >= $columns || $nj >= $rows || [info exists parent($ni,$nj)]} continue
      if {[info exists blocked($ni,$nj)] && !($ni == $goal_i && $nj == $goal_j)} continue
      set parent($ni,$nj) $i,$j
      lappend queue [list $ni $nj]
    }
  }
  if {![info exists parent($goal_i,$goal_j)]} { error "no free path from $from to $to" }
  set path {}
  for {set cell $goal_i,$goal_j} {$cell ne "start"} {set cell $parent($cell)} {
    lassign [split $cell ,] i j
    set path [linsert $path 0 [list [expr {$grid_x0 + ($i + 0.5) * $grid_step}] [expr {$grid_y0 + ($j + 0.5) * $grid_step}]]]
  }
  return $path
}

set chain_cell [lindex $clock_buffers 0]
foreach port [scan_clock_ports] {
  # The port buffer takes the chain's cell, and whatever repair put between
  # it and the muxes is taken out.
  set port_buffer ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} { set port_buffer [$iterm getInst] }
  }
  # Placement times the scan clocks as clocks, so it leaves their ports
  # without the buffer that every other port has.
  if {$port_buffer eq ""} {
    insert_buffer -buffer_cell $chain_cell -net [[[$block findBTerm $port] getNet] getName] -location [port_center $port] \
      -buffer_name ${port}_port -net_name ${port}_port
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} { set port_buffer [$iterm getInst] }
    }
  }
  if {$port_buffer eq "" || ![regexp {^(BUF|HB)} [[$port_buffer getMaster] getName]]} {
    error "scan clock $port has no port buffer"
  }
  set trunk [output_net $port_buffer]
  set loads [far_loads $trunk]
  set between {}
  set nets [list $trunk]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || ![is_repeater $inst]} continue
      lappend between $inst
      lappend nets [output_net $inst]
    }
  }
  foreach iterm $loads {
    if {[$iterm getNet] ne $trunk} {
      $iterm disconnect
      $iterm connect $trunk
    }
  }
  foreach inst $between {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
  }
  if {[[$port_buffer getMaster] getName] ne $chain_cell} {
    replace_cell [get_cells [$port_buffer getName]] $chain_cell
  }

  # CHAIN
  # The chain is kept as it stands, so that no repair adds to it or takes it
  # apart.
  set from [center_of [$port_buffer getBBox]]
  set points [lmap iterm $loads { center_of [[$iterm getInst] getBBox] }]
  set to [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
               [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
  set path [free_path $from $to]
  set length [expr {([llength $path] - 1) * $grid_step}]
  set count [expr {max(0, int(ceil($length / $scan_clock_spacing)) - 1)}]

  set chain [list [$port_buffer getName]]
  set net [$trunk getName]
  for {set index 1} {$index <= $count} {incr index} {
    set point [lindex $path [expr {int(round($index * ([llength $path] - 1) / double($count + 1)))}]]
    set buffer [insert_buffer -buffer_cell $chain_cell -net $net -location $point \
                  -buffer_name ${port}_chain -net_name ${port}_chain]
    lappend chain [get_full_name $buffer]
    set net [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
  }
  set_dont_touch [get_cells $chain]
  puts [format "scan clock %s: %.0f um to %d mux pins, %d chain buffers, %d repair cells taken out" $port $length \
          [llength $loads] $count [llength $between]]
}

# CLOCK TREE
# Gates in the clock network are not copied, so each clock mux stays the
# single root of its scan tree.
# The hooks can add the builder's own options, as for the slew at the leaves.
if {![info exists cts_tool_options]} { set cts_tool_options {} }
clock_tree_synthesis -max_skew $cts_max_skew -buf_list $clock_buffers -no_gate_clones \
  -distance_between_buffers $cts_buffer_distance {*}$cts_tool_options

# A gate whose few registers the tree builder left on its own output gets a
# buffer, so that no clock pin hangs on an unbuilt tree.
set block [ord::get_db_block]
set mended 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [string match spare_* [$gate getName]]} continue
  set net [[$gate findITerm GCLK] getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
  }
  if {$buffered} continue
  insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [$net getName] \
    -buffer_name [$gate getName]_leaf -net_name [$gate getName]_leaf
  incr mended
}
puts "clock gates given a leaf buffer: $mended"

# TREE SLEW
# The builder holds the register pins to its aim, but not the pins of the
# tree itself. A buffer of the tree whose net gives any pin a slower edge
# than nine tenths of the leaves' limit takes the next size, until none
# does or it is the largest. A gate's branch in the partition, six leaves
# 50 um apart on one BUFx6f, had 51.6 ps estimated and 53.0 ps routed at SS
# (R18), so these nets route close to their estimate.
set tree_slew_aim [expr {0.9 * $cts_sink_slew}]
estimate_parasitics -placement
set resized 0
for {set pass 0} {$pass < 4} {incr pass} {
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set index [lsearch -exact $clock_buffers [[$inst getMaster] getName]]
    if {$index < 0 || $index == [llength $clock_buffers] - 1 || [$inst isDoNotTouch]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    set worst 0.0
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    if {$worst > $tree_slew_aim} {
      replace_cell [get_cells [$inst getName]] [lindex $clock_buffers [expr {$index + 1}]]
      incr changed
    }
  }
  if {!$changed} break
  incr resized $changed
  estimate_parasitics -placement
}
puts "tree buffers given a larger size: $resized"

# MATCHED TREES
# A clock whose registers meet another clock's registers in some mode gets
# buffers at the root of its tree, behind its last gate or mux, until its
# mean arrival at the slow corner comes within match_lead of the other's.
# The lead is what routing takes off the wire-bound tree against the
# cell-bound chain.
proc tree_root {clock} {
  set pin [lindex [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] 0]
  set net [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
}

set ::clock_tree_built 1
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
estimate_parasitics -placement
foreach {late early} [expr {[info exists matched_trees] ? $matched_trees : {}}] {
  set root [tree_root $late]
  set driver [lindex [lmap iterm [$root getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
  set location [lmap value [[$driver getInst] getLocation] { expr {double($value) / $dbu} }]
  set added 0
  while {[mean_clock_arrival $late slow] < [mean_clock_arrival $early slow] - $match_lead && $added < 60} {
    insert_buffer -buffer_cell $match_buffer -net [$root getName] -location $location \
      -buffer_name ${late}_match -net_name ${late}_match
    estimate_parasitics -placement
    incr added
  }
  puts [format "tree of %s: %d buffers at its root, mean arrival %.1f ps against %.1f ps of %s" $late $added \
          [mean_clock_arrival $late slow] [mean_clock_arrival $early slow] $early]
}

# MATCHED PARTITIONS
# The tree builder balances a partition's clock pin against the latest
# register behind it, which the partition's model gives as its largest
# insertion delay, so the partitions' registers came out 22 ps ahead of the
# top's on average (R19). That skew sits on every path between the levels,
# and port budgets count from the top's mean arrival alone. Each partition's
# clock pin gets buffers until the pin's mean arrival plus the middle of the
# model's least and largest insertion delays (at the least input slew) comes
# within match_step of the top registers' mean arrival at the slow corner.
# The view of the build's own partition: the 16-carrier top had read the
# 32-carrier partition's view here, whichever build had written it (R26).
proc model_insertion {block corner} {
  global build_suffix
  set channel [open build/$block$build_suffix/${block}_$corner.lib]
  set text [read $channel]
  close $channel
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(\\w+\\)\\s*.\\s*values\\(\"(\[0-9.\]+)," \
            $text -> value($kind)]} {
      error "no ${kind}_clock_tree_path in the $corner model of $block"
    }
  }
  expr {($value(min) + $value(max)) / 2}
}

proc pin_arrival {pin clock scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 [get_pins $pin] }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no arrival of $clock at $pin"
  }
  expr {($early + $late) / 2}
}

foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $blocks} continue
  set pin [$inst getName]/$partition_clock_pin
  set insertion [model_insertion $master slow]
  set iterm [$inst findITerm $partition_clock_pin]
  set location [center_of [$iterm getBBox]]
  set added 0
  while {[pin_arrival $pin clk slow] + $insertion < [mean_clock_arrival clk slow] - $match_step && $added < 10} {
    insert_buffer -buffer_cell $match_buffer -net [[$iterm getNet] getName] -location $location \
      -buffer_name [$inst getName]_match -net_name [$inst getName]_match
    estimate_parasitics -placement
    incr added
  }
  puts [format "partition %s: %d buffers at its clock pin, registers at %.1f ps against %.1f ps of the top" \
          [$inst getName] $added [expr {[pin_arrival $pin clk slow] + $insertion}] [mean_clock_arrival clk slow]]
}

write_stage cts_tree
