# Sourced by the ECO stage once the last violations are repaired, with every
# sign-off mode at both corners timed on extracted wires.

# CANDIDATES
# Logic cells on signal nets only. Registers, clock gates and the tree keep
# their threshold, because a clock pin of another threshold loads the tree
# differently and moves the arrivals of its neighbours. Macros and the cells
# that a stage fixed in place are left too.
proc recovery_candidates {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base vt]} continue
    if {[regexp {^(ICG|TAPCELL|FILLER|DECAP|TIE)} $base]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock} continue
    lappend cells $inst
  }
  return $cells
}

proc next_threshold {master} {
  regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base vt
  return ${base}_ASAP7_75t_[dict get {SL L L R} $vt]
}

# Worst setup slack through a cell, over every mode and corner.
proc cell_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# SWAPS
# Each pass takes the cells that have more slack than the step, one
# threshold up, and gives back those on paths that then fall under the
# margin. The layouts of the three thresholds are alike, so no wire moves.
set recovered {}
set kept {}
# A slower cell can also take hold slack, through the slew that it gives
# the register's data pin, so hold is kept at what the ECO left or at the
# ECO's target. Setup is kept at the margin, or at what the ECO left where
# that is less.
set hold_floor [expr {min([sta::worst_slack -min], $eco_hold_target)}]
set setup_floor [expr {min([sta::worst_slack -max], $recover_setup_margin)}]

proc give_back {name} {
  upvar recovered recovered kept kept
  if {![dict exists $recovered $name]} { return 0 }
  replace_cell [get_cells $name] [dict get $recovered $name]
  dict unset recovered $name
  dict set kept $name 1
  return 1
}

# SLVT cells leak far more than the others, so they may get a last pass
# closer to the margin.
set passes [lmap step $recover_steps { list $step {L SL} }]
if {[info exists recover_slvt_steps]} {
  foreach step $recover_slvt_steps { lappend passes [list $step {SL}] }
}
foreach pass $passes {
  lassign $pass step thresholds
  set count 0
  foreach inst [recovery_candidates] {
    set name [$inst getName]
    regexp {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> threshold
    if {$threshold ni $thresholds || [dict exists $kept $name] || [cell_slack $inst] < $step} continue
    set old [[$inst getMaster] getName]
    replace_cell [get_cells $name] [next_threshold $old]
    if {![dict exists $recovered $name]} { dict set recovered $name $old }
    incr count
  }
  set given_back 0
  while {[sta::worst_slack -max] < $setup_floor || [sta::worst_slack -min] < $hold_floor
         || [limit_violations] > 0} {
    set undone 0
    set paths [concat [find_timing_paths -path_delay max -slack_max $setup_floor -group_path_count 200] \
                      [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 200]]
    foreach path $paths {
      foreach point [get_property $path points] {
        incr undone [give_back [get_full_name [get_cells -of_objects [get_property $point pin]]]]
      }
    }
    # A swap off the path still moves it through the pin load that it puts
    # on a net of the path, so the loads of those nets go back next.
    if {$undone == 0} {
      foreach path $paths {
        foreach point [get_property $path points] {
          set net [get_nets -quiet -of_objects [get_property $point pin]]
          if {$net eq ""} continue
          foreach pin [get_pins -quiet -of_objects $net] {
            incr undone [give_back [get_full_name [get_cells -of_objects $pin]]]
          }
        }
      }
    }
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
    foreach line [split $text \n] {
      if {[regexp {^(\S+)/\S+\s} $line -> name]} { incr undone [give_back $name] }
    }
    incr given_back $undone
    if {$undone == 0} break
  }
  puts [format "recover: step %.0f ps (%s), %d swaps, %d given back, setup %.2f ps, hold %.2f ps" \
          $step [join $thresholds /] $count $given_back [sta::worst_slack -max] [sta::worst_slack -min]]
}
# DATA SLEW
# The swaps are timed with every mode and corner in one session, which read
# two hold cells at the 16-carrier top's SRAM pins, taken from SLVT to RVT,
# at 221.8 ps. A session of one mode and corner read 318.2 ps and sign-off
# 323.6 ps, over the kit's 320 ps (R28). A cell that drives a net over the
# slew aim there goes back.
for {set pass 0} {$pass < 3} {incr pass} {
  set slow [slow_data_nets $build_dir/eco_scan.odb]
  set undone 0
  dict for {name pin} $slow {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} { incr undone [give_back [[$iterm getInst] getName]] }
    }
  }
  puts "recover: [dict size $slow] data nets over $eco_data_slew ps at SS, $undone cells given back"
  if {!$undone} break
}
if {[dict size $slow]} { error "recover: [dict size $slow] data nets over $eco_data_slew ps at SS" }

if {[sta::worst_slack -max] < $setup_floor} {
  error [format "recover: setup %.2f ps is under %.2f ps" [sta::worst_slack -max] $setup_floor]
}
puts "recover: [dict size $recovered] cells in all"

if {[sta::worst_slack -min] < $hold_floor} {
  error [format "recover: hold %.2f ps is under %.2f ps" [sta::worst_slack -min] $hold_floor]
}
