lassign $argv level out_dir                 ;# then the RTL files
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

# LIBRARIES
# SS corner. The first Vt gives the flops and clock gates, and the macros
# come last because the first library sets the units.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vts {L R SL}
foreach vt $vts {
  set name [dict get {L LVT R RVT SL SLVT} $vt]
  read_liberty [list \
    $nldm/asap7sc7p5t_AO_${name}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_INVBUF_${name}_SS_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_OA_${name}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SIMPLE_${name}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SEQ_${name}_SS_nldm_220123.lib]
}
read_liberty [list $nldm/fakeram_256x64.lib $nldm/fakeram_256x128.lib $nldm/fakeram7_128x64.lib]

# CELLS
# DFFHQx4 and DFFLQx4 have no scan twin, the fractional sizes crowd the
# pins, and scan flops come from the layout flow only. The one clock gate
# left free is the one that synthesis infers.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx1_* ICGx2p* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx2_*_R ICGx2_*_SL DFFHQx4* DFFLQx4* DFFASRHQN*}
set first [lindex $vts 0]
foreach vt [lrange $vts 1 end] {
  lappend barred DFF*_ASAP7_75t_$vt DHL*_ASAP7_75t_$vt DLL*_ASAP7_75t_$vt
}
set_dont_use $barred
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$first H] -low [list TIELOx1_ASAP7_75t_$first L]
set_thread_count 4

# CLOCK GATES
# Register enables of eight bits or more become clock gates, which the
# architecture asks for below the root gates. Their test enables are joined
# to scan_en by the layout flow. One gate serves up to 128 bits of an
# enable and the clock tree is built behind it. Left to drive strength, the
# gates took 13 to 15 bits each, and the ungated tree then reached 698 gates
# at the top, each switching in every cycle.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 8 -max_bits 128

# REGISTERS
# Registers keep their names and polarity, so that the RTL check of sign-off
# can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# The level's build settings come as NAME=VALUE words in SYNTH_DEFINES.
set design [regsub {16$} $level ""]
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) { lappend defines -define $define }
}
if {$design eq "chest"} {
  read_rtl -top chest {*}$defines -blackbox tracker $rtl_files
} else {
  read_rtl -top $design {*}$defines $rtl_files
}
read_sdc -read_dir constraints -read_dir /opt/signoff constraints/${design}_flow.sdc

synthesize -effort medium
report_results > $out_dir/synth_results.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
report_cell_usage > $out_dir/synth_cells.txt
