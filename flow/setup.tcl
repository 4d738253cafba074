set level $::env(LEVEL)
set build_dir build/$level
set platform $::env(FLOW_HOME)/platforms/asap7

# BUILD
# The 16-carrier levels carry the suffix 16 and are built at one lane from
# the same settings. Sizes that follow the lane count come from the package.
set build_suffix [regsub {^(tracker|chest)} $level ""]
set lanes [dict get {{} 2 16 1} $build_suffix]

proc package_value {name} {
  global lanes
  set channel [open rtl/chest_pkg.sv]
  set text [read $channel]
  close $channel
  if {![regexp -line "localparam int $name = (\[^;\]+);" $text -> value]} { error "no $name in chest_pkg" }
  set value [regsub -all {\m(LANES)\M} $value $lanes]
  foreach word [lsort -unique [regexp -all -inline {\m[A-Z][A-Z0-9_]*\M} $value]] {
    set value [regsub -all "\\m$word\\M" $value [package_value $word]]
  }
  return [expr $value]
}

set srams [expr {$lanes == 2 ? {fakeram_256x64 fakeram_256x128} : {fakeram7_128x64}}]
set store_sram [lindex $srams 0]
set skew_sram [lindex $srams end]
source flow/[regsub {16$} $level ""].tcl
source flow/spares.tcl
set_thread_count 4

set vts {L R SL}                        ;# the first gives flops and clock buffers
set corner_tags {slow SS typical TT fast FF}
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
# The delay cells have one input, so their fractional size crowds no pins.
# Hold repair takes one of them for a chain of two or three buffers.
set delay_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

proc bar_cells {} {
  global barred_cells delay_cells
  set_dont_use $barred_cells
  unset_dont_use [get_lib_cells $delay_cells]
}

proc library_files {corner} {
  global platform vts corner_tags blocks srams build_suffix
  set tag [dict get $corner_tags $corner]
  set nldm $platform/lib/NLDM
  set files {}
  foreach vt $vts {
    set name [dict get {L LVT R RVT SL SLVT} $vt]
    foreach file [list AO_${name}_${tag}_nldm_211120.lib.gz INVBUF_${name}_${tag}_nldm_220122.lib.gz \
                    OA_${name}_${tag}_nldm_211120.lib.gz SIMPLE_${name}_${tag}_nldm_211120.lib.gz \
                    SEQ_${name}_${tag}_nldm_220123.lib] {
      lappend files $nldm/asap7sc7p5t_$file
    }
  }
  # The SRAM views are typical only, and the constraints derate them.
  foreach sram $srams { lappend files $nldm/$sram.lib }
  foreach block $blocks {
    lappend files build/$block$build_suffix/${block}_$corner.lib
  }
  return $files
}

proc read_libraries {corner {scene ""}} {
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach file [library_files $corner] {
    read_liberty {*}$option $file
  }
}

proc read_physical {} {
  global platform vts blocks srams build_suffix
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram $srams { read_lef $platform/lef/$sram.lef }
  foreach block $blocks {
    read_lef build/$block$build_suffix/$block.lef
  }
}

# Loads the synthesized netlist, or a stage's database, with the flow
# constraints (or those given) and the wire values of the kit. Several
# corners are timed together, each under its own name.
proc load_design {from {corners slow} {sdc ""}} {
  global platform design sdc_file barred_cells
  if {$sdc eq ""} { set sdc $sdc_file }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners { read_libraries $corner $corner }
  } else {
    read_libraries $corners
  }
  if {[file extension $from] eq ".v"} {
    read_physical
    read_verilog $from
    link_design $design
  } else {
    read_db $from
  }
  read_sdc $sdc
  source $platform/setRC.tcl
  bar_cells
  # Settings of the layout tool's own, kept beside its other commands.
  if {[info exists ::env(FLOW_HOOKS)]} { source $::env(FLOW_HOOKS) }
}

# Loads a stage's database for the sign-off modes, each timed at every
# corner in a scene of its own, as sign-off times them. The constraints are
# read later, once the parasitics are in. These are the repair stages, so
# every spare is dont_touch while they run.
proc load_modes {from modes corners} {
  global platform barred_cells
  foreach corner $corners { read_libraries $corner }
  read_db $from
  guard_spares 1
  source $platform/setRC.tcl
  bar_cells
  if {[info exists ::env(FLOW_HOOKS)]} { source $::env(FLOW_HOOKS) }
  foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [library_files $corner]
    }
  }
}

# The sign-off modes' constraints, one mode each, and the flow constraints
# as a mode of their own. test_mode is constant in every sign-off mode, so
# only the flow mode times its nets and repairs their slew. Once the tree
# stands, every clock of every mode is propagated.
set flow_modes {func shift capture flow}

proc read_modes {modes} {
  global design
  foreach mode $modes {
    read_sdc -mode $mode constraints/${design}_$mode.sdc
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode $modes {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
}

# Every stage after placement ends with the spare check (flow/spares.tcl),
# and stores the spare flops and clock gates free for the tree builder.
# DATA SLEW
# The ECO and the power recovery hold data slews under eco_data_slew, 95%
# of the kit's 320 ps limit, as timed at SS in a session of one mode and
# corner (scripts/slew_scan.tcl).
set eco_data_slew 304                   ;# ps

# Data nets over the aim, by name with a pin of each, from a session of
# their own on a copy of the database.
proc slow_data_nets {copy} {
  global level
  write_db $copy
  set text [exec sh -c "LEVEL=$level SCAN_DB=$copy $::env(SCAN_TOOL) scripts/slew_scan.tcl" 2>@1]
  if {![regexp {slew scan: (\d+) data pins} $text -> count]} { error "the slew scan gave no count" }
  set nets {}
  foreach {match pin net slew} [regexp -all -line -inline {^SLOW (\S+) (\S+) (\S+)$} $text] {
    dict set nets $net $pin
  }
  file delete $copy
  return $nets
}

proc write_stage {name} {
  global build_dir
  if {$name ne "floorplan"} {
    guard_spares 0
    check_spares $build_dir/spares.txt
  }
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# FILL
# Plain fillers only, so that no cell with metal of its own comes in after
# routing. Each gap takes the threshold voltage of its neighbours.
proc fill_rows {} {
  global vts
  # The half-density strips beside the macros have done their work, and fill
  # stays out of a blockage. Left empty, a strip cuts the n-well of its rows,
  # and in the 16-carrier partition the rows between the strips had no tap.
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getInstance] eq "NULL"} { odb::dbBlockage_destroy $blockage }
  }
  set fillers {}
  foreach vt $vts { lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }
  filler_placement $fillers
  global_connect
}

# STAGE REPORTS
# Paths and limits at each corner, and one line per figure in STAGE_timing.txt.
proc worst_at {scene side} {
  with_output_to_variable text { report_checks -path_delay $side -scenes $scene -format end -group_path_count 1 }
  set slacks [lmap {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] { set slack }]
  if {![llength $slacks]} { return none }
  return [tcl::mathfunc::min {*}$slacks]
}

proc stage_reports {stage} {
  global build_dir
  set channel [open $build_dir/${stage}_timing.txt w]
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew capacitance fanout} \
      > $build_dir/${stage}_setup_$scene.txt
    report_checks -path_delay min -scenes $scene -group_path_count 10 -fields {slew capacitance fanout} \
      > $build_dir/${stage}_hold_$scene.txt
    puts $channel "setup_wns_$scene [worst_at $scene max]"
    puts $channel "hold_wns_$scene [worst_at $scene min]"
  }
  puts $channel "setup_tns [sta::total_negative_slack -max]"
  puts $channel "hold_tns [sta::total_negative_slack -min]"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/${stage}_limits.txt
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  puts $channel "limit_violations [regexp -all -line {\(VIOLATED\)} $text]"
  report_clock_latency > $build_dir/${stage}_clock.txt
  report_clock_skew >> $build_dir/${stage}_clock.txt
  report_clock_skew -hold >> $build_dir/${stage}_clock.txt

  set counts {L 0 R 0 SL 0 buffers 0 clock_buffers 0 cells 0}
  set area 0.0
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    dict incr counts cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { dict incr counts $vt }
    if {[regexp {^(BUF|HB)} $name]} {
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { dict incr counts clock_buffers } else { dict incr counts buffers }
    }
  }
  dict for {key count} $counts { puts $channel "$key $count" }
  puts $channel [format "cell_area_um2 %.1f" $area]
  puts $channel [format "slvt_share %.4f" [expr {double([dict get $counts SL]) / [dict get $counts cells]}]]
  with_output_to_variable text { report_design_area }
  if {[regexp {(\d+)% utilization} $text -> percent]} { puts $channel "utilization_pct $percent" }
  close $channel
}
