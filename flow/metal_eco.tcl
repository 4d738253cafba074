source flow/setup.tcl
source scripts/base_digest.tcl

set base [expr {[info exists ::env(BASE)] ? $::env(BASE) : $build_dir}]
set out $::env(OUT)
set change_file $::env(CHANGE)
file mkdir $out

# Every stop ends the session with a message and a failing status.
proc stop {message} {
  puts "metal eco: stopped, $message"
  exit 1
}

# START
# The base is timed as sign-off times it, every mode at both corners, on
# the parasitics that the base wrote.
set ::clock_tree_built 1
set modes {func shift capture}
set corners {slow fast}
load_modes $base/final.odb $modes $corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules
read_spef $base/final.spef
foreach mode $modes {
  read_sdc -mode $mode constraints/${design}_$mode.sdc
}
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# DIGEST
if {![file exists $base/base_digest.txt]} { stop "no digest of the base ($base/base_digest.txt)" }
set base_sum [read_digest $base/base_digest.txt]
set start_sum [layout_digest $out/start_digest.txt]
if {$start_sum ne $base_sum} {
  set differing [digest_differences $base/base_digest.txt $out/start_digest.txt]
  stop "the start's digest $start_sum is not the base's $base_sum ([llength $differing] instance lines differ, first [lrange $differing 0 1])"
}
puts "metal eco: start digest $start_sum matches the base"
# The released base's digest, as its run record gives it, when one is named.
if {[info exists ::env(RELEASED_DIGEST)] && $::env(RELEASED_DIGEST) ne ""} {
  if {$start_sum ne $::env(RELEASED_DIGEST)} {
    stop "the start's digest $start_sum is not the released base's $::env(RELEASED_DIGEST)"
  }
  puts "metal eco: start digest matches the released base"
}
check_spares $base/spares.txt

# FIGURES
proc worst_slews {} {
  set clock 0.0
  set data 0.0
  foreach net [[ord::get_db_block] getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK} || [string match spare_g*_lo [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL"} continue
      set slew [get_property $pin slew_max]
      if {$slew eq ""} continue
      if {$type eq "CLOCK"} { set clock [expr {max($clock, $slew)}] } else { set data [expr {max($data, $slew)}] }
    }
  }
  return [list $clock $data]
}

proc limit_count {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  regexp -all -line {\(VIOLATED\)} $text
}

proc figures {} {
  global modes corners
  set result {}
  foreach corner $corners {
    foreach mode $modes {
      dict set result setup_${mode}_$corner [worst_at ${mode}_$corner max]
      dict set result hold_${mode}_$corner [worst_at ${mode}_$corner min]
    }
  }
  lassign [worst_slews] clock data
  dict set result clock_slew_ps [format %.1f $clock]
  dict set result data_slew_ps [format %.1f $data]
  dict set result limit_violations [limit_count]
  return $result
}

set start_figures [figures]
dict for {key value} $start_figures { puts "metal eco: start $key $value" }

# SPARES
set spare_kind_of {}
foreach {kind master count} $spare_kinds {
  dict set spare_kind_of ${master}_ASAP7_75t_$spare_vt $kind
}
set spares {}
foreach inst [spare_instances] {
  set master [[$inst getMaster] getName]
  if {![string match *_tie [$inst getName]] && [dict exists $spare_kind_of $master]} {
    dict set spares $inst [dict get $spare_kind_of $master]
  }
}
set used {}

# A spare is free while every input sits on its group's tie net and every
# output is open.
proc spare_free {inst} {
  regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} { return 0 }
    } elseif {$net eq "NULL" || [$net getName] ne "${group}_lo"} {
      return 0
    }
  }
  return 1
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# The nearest free spare of the kinds within the reach, along x plus y.
proc nearest_spare {kinds x y reach} {
  global spares used
  set best ""
  set best_distance $reach
  dict for {inst kind} $spares {
    if {$kind ni $kinds || [dict exists $used $inst] || ![spare_free $inst]} continue
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance <= $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# CONNECTIONS
# Spares and tie nets are dont_touch, which also bars the database's own
# edits, so each edit lifts it and sets it again.
set touched {}

proc move_pin {iterm net} {
  global touched
  set old [$iterm getNet]
  set held {}
  foreach object [list [$iterm getInst] $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] $old
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    dict set touched [$net getName] $net
  }
  foreach object $held { $object setDoNotTouch 1 }
}

proc new_net {name type} {
  global block
  set base_name $name
  for {set n 1} {[$block findNet $name] ne "NULL"} {incr n} { set name ${base_name}_$n }
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  return $net
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}

proc iterm_point {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} { return [centre [$iterm getInst]] }
  list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

proc object_point {object} {
  global dbu
  if {[string match *dbBTerm $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  iterm_point $object
}

proc take_spare {inst role} {
  global used
  dict set used $inst $role
  puts "metal eco: [$inst getName] ([[$inst getMaster] getName]) $role"
}

# A spare of the kinds in front of one input pin, where one is in reach.
proc delay_pin {iterm kinds role} {
  global spare_reach
  lassign [iterm_point $iterm] x y
  set spare [nearest_spare $kinds $x $y $spare_reach]
  if {$spare eq ""} { return "" }
  set net [$iterm getNet]
  set delayed [new_net [$spare getName]_y [$net getSigType]]
  move_pin [$spare findITerm A] $net
  move_pin [output_of $spare] $delayed
  move_pin $iterm $delayed
  take_spare $spare $role
  return $spare
}

# A share of a net's loads goes to a spare buffer: the spare nearest to the
# centre of the half farthest from the driver, and the loads nearest to that
# spare. Half of a clock gate's 48 registers on one spare BUFx6f gave
# 70.1 ps of clock slew at the 32-carrier top (R29), against 60 ps.
proc split_net {net kinds role {share 0.5}} {
  global spare_reach
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { set driver [lindex [$net getBTerms] 0] }
  if {$driver eq ""} { stop "net [$net getName] has no driver to split from" }
  lassign [object_point $driver] dx dy
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [iterm_point $iterm] x y
    lappend loads [list $iterm [expr {abs($x - $dx) + abs($y - $dy)}] $x $y]
  }
  if {[llength $loads] < 2} { return "" }
  set loads [lsort -real -index 1 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  set sx 0.0
  set sy 0.0
  foreach load $far {
    set sx [expr {$sx + [lindex $load 2]}]
    set sy [expr {$sy + [lindex $load 3]}]
  }
  set x [expr {$sx / [llength $far]}]
  set y [expr {$sy / [llength $far]}]
  set spare [nearest_spare $kinds $x $y $spare_reach]
  if {$spare eq ""} {
    puts "metal eco: no free spare of kind [join $kinds /] within $spare_reach um of ([format %.1f $x], [format %.1f $y]) for net [$net getName]"
    return ""
  }
  lassign [centre $spare] spare_x spare_y
  set count [expr {max(1, min([llength $loads] - 1, int(round($share * [llength $loads]))))}]
  set taken [lrange [lsort -real -index 1 [lmap load $loads {
    list [lindex $load 0] [expr {abs([lindex $load 2] - $spare_x) + abs([lindex $load 3] - $spare_y)}]
  }]] 0 [expr {$count - 1}]]
  set branch [new_net [$spare getName]_y [$net getSigType]]
  move_pin [$spare findITerm A] $net
  move_pin [output_of $spare] $branch
  foreach load $taken { move_pin [lindex $load 0] $branch }
  take_spare $spare "$role, [llength $taken] of [llength $loads] loads of [$net getName]"
  return $spare
}

# QUERIES
proc db_pins {pins} {
  set found {}
  foreach pin $pins {
    set object [sta::sta_to_db_pin $pin]
    if {[string match *dbITerm $object]} { lappend found $object }
  }
  return $found
}

# Ends with the least hold slack in any mode at a corner, with at least
# the given setup slack left for the delay.
proc hold_ends {corner count setup_floor} {
  global modes
  set slacks {}
  foreach mode $modes {
    foreach path_end [find_timing_paths -path_delay min -scenes ${mode}_$corner -group_path_count [expr {$count * 4}] \
                        -endpoint_path_count 1] {
      set pin [$path_end pin]
      set slack [sta::time_sta_ui [$path_end slack]]
      set name [get_full_name $pin]
      if {![dict exists $slacks $name] || [lindex [dict get $slacks $name] 1] > $slack} {
        dict set slacks $name [list $pin $slack]
      }
    }
  }
  set ends {}
  foreach item [lsort -real -index 1 [dict values $slacks]] {
    lassign $item pin slack
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup < $setup_floor} continue
    set iterm [db_pins [list $pin]]
    if {$iterm eq "" || [string match spare_* [[$iterm getInst] getName]]} continue
    lappend ends $iterm
    if {[llength $ends] == $count} break
  }
  return $ends
}

# The clock net whose loads see the slowest edge.
proc slowest_clock_net {} {
  set worst ""
  set worst_slew 0.0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL"} continue
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst_slew} {
        set worst $net
        set worst_slew $slew
      }
    }
  }
  puts "metal eco: slowest clock net [$worst getName], [format %.1f $worst_slew] ps"
  return $worst
}

# CHANGE FILE
set targets {}
set nets {}
set actions {}
set patch ""
set channel [open $change_file]
set number 0
foreach line [split [read $channel] \n] {
  incr number
  set meaning ""
  regexp {^(.*?)\s+--\s+(.*)$} $line -> line meaning
  regsub {#.*$} $line "" line
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words]} continue
  set rest [lrange $words 2 end]
  set name [lindex $words 1]
  switch -- [lindex $words 0] {
    patch {
      set patch $name
    }
    target {
      lassign $rest query
      switch -- $query {
        pins {
          set found [db_pins [get_pins -quiet [lrange $rest 1 end]]]
        }
        ports {
          set found [lmap port [get_ports -quiet [lrange $rest 1 end]] { $block findBTerm [get_full_name $port] }]
        }
        nets {
          set found [lmap net [get_nets -quiet [lrange $rest 1 end]] { $block findNet [get_full_name $net] }]
        }
        hold_ends {
          lassign [lrange $rest 1 end] corner count word floor
          if {$word ne "" && $word ne "setup_above"} { stop "line $number: '$word' is no option of hold_ends" }
          if {$floor eq ""} { set floor 0 }
          set found [hold_ends $corner $count $floor]
        }
        slowest_clock_net {
          set found [slowest_clock_net]
        }
        default { stop "line $number: no query '$query'" }
      }
      set found [lsearch -all -inline -not $found NULL]
      if {![llength $found]} { stop "target $name ([join $rest]) matches nothing" }
      dict set targets $name $found
      puts "metal eco: target $name, [llength $found] objects"
    }
    net {
      lassign $rest query pattern
      switch -- $query {
        pin { set found [lmap iterm [db_pins [get_pins -quiet $pattern]] { $iterm getNet }] }
        net { set found [lmap net [get_nets -quiet $pattern] { $block findNet [get_full_name $net] }] }
        default { stop "line $number: no net query '$query'" }
      }
      set found [lsort -unique [lsearch -all -inline -not $found NULL]]
      if {[llength $found] != 1} { stop "net $name ($query $pattern) matches [llength $found] nets, not one" }
      dict set nets $name [lindex $found 0]
    }
    delay - split - gate - drive {
      lappend actions [list [lindex $words 0] $name $rest $meaning $number]
    }
    default { stop "line $number: no statement '[lindex $words 0]'" }
  }
}
close $channel

# EDITS
# Every query and net is resolved on the base before the first edit.
global_route -start_incremental
set gates {}
set delays_taken 0
set delays_missed 0
foreach action $actions {
  lassign $action verb name rest meaning number
  if {$verb ne "gate" && ![dict exists $targets $name]} { stop "line $number: no target $name" }
  switch -- $verb {
    delay {
      foreach iterm [dict get $targets $name] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[delay_pin $iterm $rest "hold cell before $pin"] eq ""} {
          puts "metal eco: no spare [join $rest /] within $spare_reach um of $pin"
          incr delays_missed
        } else {
          incr delays_taken
        }
      }
    }
    split {
      set share 0.5
      set kinds {}
      foreach word $rest {
        if {[regexp {^share=([0-9.]+)$} $word -> share]} continue
        lappend kinds $word
      }
      foreach net [dict get $targets $name] {
        if {[split_net $net $kinds "branch buffer" $share] eq ""} { stop "no free spare of kind [join $kinds /] in reach to split [$net getName]" }
      }
    }
    gate {
      lassign $rest kind word near
      if {$word ne "near" || ![dict exists $targets $near]} { stop "line $number: gate $name needs 'near TARGET'" }
      set reach $spare_reach
      set inputs {}
      foreach word [lrange $rest 3 end] {
        if {[regexp {^within=([0-9.]+)$} $word -> limit]} {
          set reach [expr {min($reach, $limit)}]
        } elseif {[regexp {^(\w+)=(\S+)$} $word -> pin source]} {
          lappend inputs $pin $source
        } else {
          stop "line $number: '$word' is no PIN=NET"
        }
      }
      set sx 0.0
      set sy 0.0
      set objects [dict get $targets $near]
      foreach object $objects {
        lassign [object_point $object] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set x [expr {$sx / [llength $objects]}]
      set y [expr {$sy / [llength $objects]}]
      set spare [nearest_spare [list $kind] $x $y $reach]
      if {$spare eq ""} {
        stop "no free spare of kind $kind within $reach um of ([format %.1f $x], [format %.1f $y]) for gate $name near $near"
      }
      set output [new_net eco_$name SIGNAL]
      foreach {pin source} $inputs {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} { stop "line $number: $kind has no input $pin" }
        if {[dict exists $nets $source]} {
          set net [dict get $nets $source]
        } elseif {[dict exists $gates $source]} {
          set net [dict get $gates $source]
        } else {
          stop "line $number: no net or gate $source"
        }
        move_pin $iterm $net
      }
      move_pin [output_of $spare] $output
      dict set gates $name $output
      take_spare $spare "gate $name[expr {$meaning eq "" ? "" : ", $meaning"}]"
    }
    drive {
      if {![dict exists $gates $rest]} { stop "line $number: no gate $rest" }
      foreach iterm [dict get $targets $name] { move_pin $iterm [dict get $gates $rest] }
    }
  }
}
if {![dict size $used]} { stop "the change used no spare" }

# REWIRING
# Only the touched nets lose their wires. A pin left without an access
# point (DRT-1231) on a net that the change did not touch gets its net
# rerouted as well, and the router runs again.
set rerouted {}

proc reroute {} {
  global touched rerouted out block
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set rerouted $name 1
  }
  set touched {}
  global_route -end_incremental
  for {set attempt 1} {[catch {detailed_route -output_drc $out/eco_drc.rpt} message]} {incr attempt} {
    puts "metal eco: detailed route failed: $message"
    set stuck {}
    foreach {match inst pin} [regexp -all -inline {([^\s/]+)/([A-Za-z0-9_]+)} $message] {
      set object [$block findInst $inst]
      if {$object eq "NULL"} continue
      set iterm [$object findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set stuck [[$iterm getNet] getName] [$iterm getNet] }
    }
    if {$attempt == 3 || ![dict size $stuck]} { stop "detailed routing failed: $message" }
    global_route -start_incremental
    dict for {name net} $stuck {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      dict set rerouted $name 1
    }
    global_route -end_incremental
  }
}

proc extract {name} {
  global platform out
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$name.spef
  read_spef $out/$name.spef
}

reroute
extract eco_change
set change_figures [figures]
dict for {key value} $change_figures { puts "metal eco: after the change $key $value" }

# REPAIR
# Hold misses get a spare delay cell in front of their end, where the end
# keeps the setup floor, and slew misses on data nets a spare buffer for
# the far half of their net's loads. Nothing is sized, added or moved. A
# clock net is left as it is, because a second spare buffer in a branch
# moved the latency of its registers further: on the 16-carrier partition
# it took setup from -37 to -104 ps for 28 ps less slew.
set repair_rounds 2
set repair_setup_floor 40               ;# ps
set unmended {}
for {set round 1} {$round <= $repair_rounds} {incr round} {
  set misses {}
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    foreach path_end [find_timing_paths -path_delay min -scenes $scene -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
      foreach iterm [db_pins [list [$path_end pin]]] { dict set misses $iterm 1 }
    }
  }
  with_output_to_variable text { report_check_types -max_slew -violators }
  set slow_nets {}
  foreach {match name} [regexp -all -line -inline {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    foreach iterm [db_pins [get_pins -quiet $name]] {
      if {[$iterm getNet] ne "NULL"} { dict set slow_nets [[$iterm getNet] getName] [$iterm getNet] }
    }
  }
  # Data slews as sign-off times them, one corner at a time, with the
  # base's aim under the kit's limit.
  dict for {name pin} [slow_data_nets $out/eco_scan.odb] {
    dict set slow_nets $name [$block findNet $name]
  }
  puts "metal eco: repair round $round, [dict size $misses] hold misses, [dict size $slow_nets] slew misses"
  if {![dict size $misses] && ![dict size $slow_nets]} break

  global_route -start_incremental
  set before [dict size $used]
  set unmended {}
  foreach iterm [dict keys $misses] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set setup [get_property [sta::find_pin $pin] slack_max]
    if {$setup ne "" && $setup < $repair_setup_floor} {
      lappend unmended "hold $pin (setup [format %.1f $setup] ps)"
    } elseif {[delay_pin $iterm {hold2 hold1} "hold repair before $pin"] eq ""} {
      lappend unmended "hold $pin (no spare in reach)"
    }
  }
  dict for {name net} $slow_nets {
    if {[$net getSigType] eq "CLOCK"} {
      lappend unmended "slew $name (clock net)"
    } elseif {[split_net $net {buf clkbuf} "slew repair"] eq ""} {
      lappend unmended "slew $name (no spare in reach)"
    }
  }
  if {[dict size $used] == $before} {
    global_route -end_incremental
    break
  }
  reroute
  extract eco_round$round
}

# END CHECKS
set end_sum [layout_digest $out/end_digest.txt]
if {$end_sum ne $start_sum} {
  set differing [digest_differences $out/start_digest.txt $out/end_digest.txt]
  stop "cells were added, removed, moved or resized: [lrange $differing 0 3]"
}
check_spares $base/spares.txt [lmap inst [dict keys $used] { $inst getName }]
detailed_route -check_only -output_drc $out/final_drc.rpt

# RESULT
# The router's patches stay only in what is written before extraction.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
set end_figures [figures]

# REPORT
set channel [open $out/eco_report.txt w]
puts $channel "change $change_file"
if {$patch ne ""} { puts $channel "patch $patch" }
puts $channel "base $base, digest $start_sum, unchanged at the end"
puts $channel ""
puts $channel [format "%-22s %10s %14s %10s" figure start "after change" end]
dict for {key value} $start_figures {
  puts $channel [format "%-22s %10s %14s %10s" $key $value [dict get $change_figures $key] [dict get $end_figures $key]]
}
puts $channel ""
puts $channel "nets_rerouted [dict size $rerouted]"
puts $channel "spares_used [dict size $used]"
if {$delays_taken + $delays_missed} {
  puts $channel "delay_ends_taken $delays_taken"
  puts $channel "delay_ends_without_spare $delays_missed"
}
puts $channel "unmended [llength $unmended]"
foreach item $unmended { puts $channel "  $item" }
puts $channel ""
puts $channel "spares"
dict for {inst role} $used {
  lassign [centre $inst] x y
  puts $channel [format "  %-22s %-22s %7.2f %7.2f  %s" [$inst getName] [[$inst getMaster] getName] $x $y $role]
}
puts $channel ""
puts $channel "nets"
foreach name [lsort [dict keys $rerouted]] { puts $channel "  $name" }
close $channel
puts "metal eco: done, [dict size $used] spares, [dict size $rerouted] nets rerouted, report $out/eco_report.txt"
