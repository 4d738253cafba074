source flow/setup.tcl
set corner $::env(CORNER)
# The views are timed without the driving cells of the flow constraints,
# which the model would add into every arc, and with one corner loaded, so
# that each keeps its own clock-to-output.
set ::clock_tree_built 1
load_design $build_dir/final.odb $corner $model_sdc_file
read_spef $build_dir/final.spef
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $design $build_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
