source flow/setup.tcl
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# DESIGN
# One corner a session, so that the view keeps its own clock-to-output. The
# constraints come without driving cells, which the model would add into
# every arc, and are read after the parasitics, because the port budgets
# count from the built tree.
set ::clock_tree_built 1
read_libraries $corner
read_db $build_dir/final.odb
source $platform/setRC.tcl
set_dont_use $barred_cells
if {[info exists ::env(FLOW_HOOKS)]} { source $::env(FLOW_HOOKS) }
read_spef $build_dir/final.spef
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# VIEWS
# A test mode's view carries the mode in its name, and the abstract comes
# with the func views only.
set view [expr {$mode eq "func" ? "${level}_$corner" : "${level}_${mode}_$corner"}]
write_timing_model -library_name $view -cell_name $design $views_dir/$view.lib
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}
