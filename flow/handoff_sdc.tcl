source flow/setup.tcl
set views_dir $::env(VIEWS_DIR)
set modes {func shift capture}

# DESIGN
# Port budgets count from the built tree, so the constraints are read once
# the parasitics are in, with every corner loaded. The reference register is
# then the one nearest the mean arrival at all three.
set ::clock_tree_built 1
load_modes $build_dir/final.odb $modes {slow typical fast}
read_spef $build_dir/final.spef

# CONSTRAINTS
# The writer names the first corner's library in every driving cell, which
# the other corners lack, so the name is dropped and each corner finds the
# cell in its own library. Derates on the SRAMs come once for each corner's
# copy of their library and are written once.
foreach mode $modes {
  read_sdc -mode $mode constraints/${design}_$mode.sdc
  set file $views_dir/${level}_$mode.sdc
  write_sdc -mode $mode -digits 6 $file

  set channel [open $file]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set kept {}
  set derates {}
  foreach line $lines {
    if {[string match set_timing_derate* $line]} {
      if {$line in $derates} continue
      lappend derates $line
    }
    lappend kept [regsub {^(set_driving_cell) -library \S+} $line {\1}]
  }
  set channel [open $file w]
  puts $channel [join $kept \n]
  close $channel
}

# NETLIST WITHOUT PHYSICAL CELLS
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $views_dir/$level.v
