source flow/setup.tcl
# Repair after the tree is timed in every sign-off mode at both corners, so
# that hold between the staggered scan clocks is mended before routing. The
# port budgets count from the built tree, so the constraints are read once
# the wires are estimated.
set ::clock_tree_built 1
load_modes $build_dir/cts_tree.odb $flow_modes {slow fast}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_modes $flow_modes

# REPAIR
repair_design
repair_timing -setup_margin $cts_setup_margin -hold_margin $cts_hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
stage_reports cts

write_stage cts
