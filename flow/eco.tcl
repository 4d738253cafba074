source flow/setup.tcl
# The ECO is timed as sign-off times the layout: every sign-off mode at both
# corners on extracted wires. The test modes clock the ring, the partitions'
# chains and the top from their own ports, which the flow constraints leave
# out.
set ::clock_tree_built 1
set modes {func shift capture}
load_modes $build_dir/fill.odb $modes {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
foreach mode $modes {
  read_sdc -mode $mode constraints/${design}_$mode.sdc
}

# VIOLATIONS
proc limit_violations {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  regexp -all -line {\(VIOLATED\)} $text
}

proc hold_ends {margin} {
  with_output_to_variable text {
    report_checks -path_delay min -slack_max $margin -format end -group_path_count 10000
  }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \((VIOLATED|MET)\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc state {} {
  list [sta::worst_slack -max] [sta::worst_slack -min] [limit_violations]
}

# Input ports whose net reaches more than one cell, or a cell that is no
# buffer or inverter. A repair before routing can split a port's net and
# leave logic on it: in R20 the partition's scan_en reached its root gate's
# test enable beside its buffer, which sign-off's electrical check refused.
proc unbuffered_inputs {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1} {
      set master [[[lindex $loads 0] getInst] getMaster]
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} continue
    }
    lappend found $bterm
  }
  return $found
}

# Clock buffers whose net gives a register or gate pin a slower edge than
# the leaves' limit on the extracted wires, where a larger size is left. A
# gate's 48 registers on one BUFx16f took 50.9 ps at SS at the 32-carrier
# top of R24, which the tree builder had held to its aim on estimated
# wires.
proc slow_clock_buffers {} {
  global clock_buffers cts_sink_slew
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set index [lsearch -exact $clock_buffers [[$inst getMaster] getName]]
    if {$index < 0 || $index == [llength $clock_buffers] - 1 || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$slew ne "" && $slew > $cts_sink_slew} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# STARTING POINT
stage_reports eco_start

# ROUNDS
# Each round repairs on extracted wires, routes what changed and extracts
# again, until nothing is left under the margins.
set block [ord::get_db_block]
set added_total 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  # The clock slews are read on the wires as the final parasitics give
  # them, which the session's own timing extraction put at half their
  # slew on that gate's long net.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/eco_round.spef
  read_spef $build_dir/eco_round.spef
  set slow_clocks [slow_clock_buffers]
  set slow_data [slow_data_nets $build_dir/eco_scan.odb]
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

  lassign [state] setup hold limits
  puts [format "eco: round %d, setup %.2f ps, hold %.2f ps, %d limit violations" $round $setup $hold $limits]
  set unbuffered [unbuffered_inputs]
  if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin && $limits == 0 && ![llength $unbuffered] &&
      ![llength $slow_clocks] && ![dict size $slow_data]} break

  # OPEN THE LAYOUT
  remove_fillers
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental

  # REPAIR
  # A round that only buffers a port leaves timing alone, since a repair at
  # a margin of 0 or more also pads ends that meet hold narrowly.
  set timing_due [expr {$setup < $eco_setup_margin || $hold < $eco_hold_margin || $limits > 0}]
  if {$timing_due} {
    repair_design
    # Only ends under the margin are repaired, and these are aimed at the
    # target, so that the extracted wires of the new cells leave them met.
    repair_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
      -hold_beyond [expr {$eco_hold_target - $eco_hold_margin}]
  }

  # Each slow clock buffer takes the next size.
  foreach inst $slow_clocks {
    set master [[$inst getMaster] getName]
    set larger [lindex $clock_buffers [expr {[lsearch -exact $clock_buffers $master] + 1}]]
    replace_cell [get_cells [$inst getName]] $larger
    puts "eco: round $round, clock buffer [$inst getName] from $master to $larger"
  }

  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  # Each slow data net gets a buffer beside its driver, in front of all its
  # loads.
  dict for {name pin} $slow_data {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { error "eco: slow data net $name has no driving cell" }
    set box [$driver getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $eco_slew_buffer -net $name -location $location \
      -buffer_name eco_slew -net_name eco_slew
    puts "eco: round $round, buffer after [[$driver getInst] getName] for $pin"
  }

  # Each such port gets a buffer of its own in front of all its loads.
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  foreach bterm $unbuffered {
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $eco_port_buffer -net [[$bterm getNet] getName] -location $location \
      -buffer_name [$bterm getName]_port -net_name [$bterm getName]_port
    puts "eco: round $round, buffer at port [$bterm getName]"
  }

  # repair_timing can leave a few hold ends under the margin, which get a
  # buffer each at the pin. It left two scan_in paths to a partition at
  # 1 ps in the flow and -0.9 ps at sign-off, though their func setup had
  # 53 ps (release 1.4's first 32-carrier build).
  foreach pin [expr {$timing_due ? [hold_ends $eco_hold_margin] : {}}] {
    insert_buffer -buffer_cell $eco_hold_buffer -load_pins [get_pins $pin] \
      -buffer_name eco_hold -net_name eco_hold
  }

  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  incr added_total $added
  puts "eco: round $round, $added cells added, $resized resized"

  # PLACEMENT
  # Cells that kept their size and place are locked, so only new and resized
  # cells move.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }

  # REWIRING
  # Each net at a new, resized or moved cell loses its wires and is routed
  # again.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: round $round, [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/eco_drc.rpt

  fill_rows
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}
if {[llength [unbuffered_inputs]]} {
  error "eco: ports still meet logic: [lmap bterm [unbuffered_inputs] { $bterm getName }]"
}

# POWER RECOVERY
source flow/recover.tcl

check_placement
detailed_route -check_only -output_drc $build_dir/final_drc.rpt

# The router's patches stay only in what is written before extraction.
write_stage final
write_verilog $build_dir/final.v

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
puts [format "eco: final, setup %.2f ps, hold %.2f ps, %d limit violations, %d cells added" {*}[state] $added_total]
stage_reports final
