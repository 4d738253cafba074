set level $::env(LEVEL)
set build $::env(BUILD)
set corner $::env(CORNER)
lassign $::env(ACTIVITY) activity_file scope
set out $::env(OUT)
foreach file [list $build/$level/final.def $activity_file] {
  if {![file exists $file]} { error "no input $file" }
}

# The flow's library lists are reused, with their block views taken from the
# build folder given.
source flow/setup.tcl
proc from_build {file} { return [regsub {^build/} $file "$::build/"] }

# DESIGN
foreach file [library_files $corner] { read_liberty [from_build $file] }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
foreach block $blocks { read_lef $build/$block/$block.lef }
read_def $build/$level/final.def
read_sdc constraints/${level}_func.sdc
if {[file exists $build/$level/final.spef]} { read_spef $build/$level/final.spef }
read_saif -scope $scope $activity_file
report_activity_annotation

# POWER BY INSTANCE
set table [open $out w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list $name [get_property $inst ref_name] {*}$power] \t]
}
close $table
puts "POWER TABLE $out corner $corner"
