# DESIGN
set design chest
set sdc_file constraints/chest_flow.sdc
set blocks {tracker}

# PLAN
# The die holds every level's synthesized cells and all twelve macros at the
# starting utilization. Each unit of the top is given to a strip round the
# partition array, sized at the same utilization.
set plan_utilization 0.54
set plan_aspect 1.6                     ;# die width over height
set plan_channel 10.0                   ;# between partitions, at most 12
set plan_array_gap 4.0                  ;# between the array and the strips
set plan_min_strip 12.0
set plan_units {
  west  {u_skew0 u_skew1 u_skew2 u_skew3}
  east  {u_merge}
  north {u_estimate}
  south {u_ring u_clocking u_doppler u_reset_core u_reset_ring u_gate_top}
}
set plan_partitions {
  u_tracker0 {west north}
  u_tracker1 {west south}
  u_tracker2 {east north}
  u_tracker3 {east south}
}
set plan_skew_gap 8.0                   ;# between macro columns, for the outer pins
set plan_skew_halo 2.0

# FLOORPLAN
set core_margin 2.16
set pin_layers {M4 M5}
set pin_sides {
  left   {smp_*}
  top    {dmrs_*}
  right  {llr_*}
  bottom {clk ring_clk rst_n ring_rst_n ring_* scan_clk_* test_mode scan_en scan_in* scan_out*}
}
set lane_ports {
  left  {smp_data 48 smp_lane_valid 1 smp_carrier 3 smp_first 1 smp_symbol 4}
  right {llr_data 48 llr_lane_valid 1 llr_tag_carrier 3 llr_tag_symbol 4 llr_tag_subcarrier 12}
}
set macro_halo 2.0
set macro_pin_keepout 6.0
set block_halo 1.08
set clock_pin clk                       ;# middle of the bottom edge
set tap_distance 25

# POWER
# One bump array at 50 um pitch, VDD and VSS alternating. M8 and M9 hold a
# mesh of both rails, 30% of each layer for each rail.
set m5_strap_pitch 5.4                  ;# um
# The grid leaves out a strap that ends up within a partition's halo, so
# the offset of the M5 straps comes from where the channels lie. It is the
# least offset, in steps of 0.1 um, that gives every channel between
# partition columns as many straps of each rail as fit with 1 um to each
# halo. A hand-set 0.3 um had put the VSS strap beside P0 12 nm outside P0's
# halo, and the channel's VSS ran on one strap (R21).
set m5_strap_step 0.1                   ;# um
set m5_strap_clearance 1.0              ;# um, strap edge to halo
set grid_top M9
set bump_pitch 50.0
set bump_size 16.0
# The array is centred, but for a shift in x by whole mesh pitches that
# each build's drop solve sets (Helvite-CHEST specification, Bumps and power
# grid, and The 16-carrier build). At one lane the skew macros' VSS current
# has one bump in the west column, and three pitches west took the top's
# worst VSS drop from 14.4 to 11.8 mV at 1.25 times full load (R23).
set bump_shift [dict get {2 0 1 -3} $lanes]   ;# mesh pitches
set bump_feed_step 4.0                  ;# um between feed points along a strap
set mesh_width 1.6                      ;# um, under the deck's 2 um limit
set mesh_pitch 5.4                      ;# um, one strap of each rail

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# PLACEMENT
set place_density 0.62
set scan_chains [package_value CHEST_CHAINS]
set max_chain_length 400
set scan_enable_fanout 24
set sync_first_stages [list {*.meta\[*\]*} {*.stages\[0\]*}]
set ring_clock_root *u_mux_ring*
set lockup_cell DLLx1_ASAP7_75t_L

# SPARES
# The ring, the step map and the merge are the top's control logic. Of the
# 48 ends under 10 ps of hold at FF in R25, 25 lay in the skew buffers, at
# their macros' pins, 11 in the merge and 5 at the partitions' pins. These units and a band round each partition get spare groups at a
# closer spacing (Helvite-CHEST specification, Spare cells).
set spare_dense_units {u_ring u_doppler u_merge u_skew0 u_skew1 u_skew2 u_skew3}
set spare_dense_band 10.0               ;# um round each partition
# The top's row area is strips round the partitions and macros, where the
# reach alone takes about 45 groups at one lane. A dense lattice at a
# spacing of reach / 1.414 adds few groups beyond that, and one at half the
# reach would add 13 (R26).
set spare_dense_factor 1.414

# CLOCK TREE
set cts_max_skew 30                     ;# ps
# Trunk wires longer than this gave 105 ps of slew on global routes.
set cts_buffer_distance 50              ;# um
# Slew limit on register clock pins for the tree builder, which aims at four
# fifths of it on estimated wires. Routing raised the estimate by a quarter
# (46.1 ps to 57.7 ps on a gate's 48 flops in R17), so 48 ps here keeps the
# routed leaves near 48 ps at SS (R18).
set cts_sink_slew 48                    ;# ps
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
                   BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# The ring's registers take scan_clk_top in the test modes, as the core's
# do, and meet them on the crossing paths. Their tree is delayed at its root
# to the core tree's mean arrival.
set matched_trees {ring_clk clk}        ;# delayed clock, clock it meets
set match_buffer BUFx4_ASAP7_75t_L
# Routed, the core tree came out 13 ps under its estimate and the ring's
# chain 5 ps over it, which left the ring 39 ps late at SS and set the least
# shift-edge separation (R18). A lead of 30 ps still left the ring's flops
# the top's latest, 1,748.5 ps ahead of partition 0 (R19), and 50 ps gave
# 1,773.6 ps.
set match_lead 50                       ;# ps
set partition_clock_pin clk
set match_step 10                       ;# ps, about half a match buffer
# Repairs give slack beyond their margin to area and power, so the margins
# hold the specification's 20 ps of setup at SS above the sign-off figure,
# which lies a few ps over the flow's own.
set cts_setup_margin 30                 ;# ps
# Hold is repaired where sign-off times it. On estimated wires, the tree and
# global-route stages mend only the ends that miss, without the padding that
# a margin of 0 or more adds to ends that meet narrowly. At the top, 10 ps
# there and 5 ps on global routes had put hold cells on 4,850 scan steps that
# met hold on the routed wires without them (R18).
set cts_hold_margin -1                  ;# ps

# ROUTE
set route_setup_margin 25               ;# ps
set route_hold_margin -1                ;# ps

# ECO
# A round runs while setup or hold slack is under these margins in any
# sign-off mode, and hold repair then aims further on. Sign-off reads the
# top's port paths up to 6.3 ps under the flow (R16), and detailed routing
# can leave the top well under its route margin (16.5 ps in R19), so the
# top's ECO repairs setup to 27 ps.
set eco_setup_margin 27                 ;# ps
set eco_hold_margin 2                   ;# ps
set eco_hold_target 6                   ;# ps
set eco_hold_buffer BUFx2_ASAP7_75t_L
set eco_port_buffer BUFx4_ASAP7_75t_L
set eco_slew_buffer BUFx4_ASAP7_75t_L
set eco_rounds 3

# POWER RECOVERY
# Cells with this much setup slack through them go one threshold up, in
# passes from the largest step down, and setup is kept above the margin in
# every mode.
set recover_steps {60 35}               ;# ps
# A last pass takes SLVT cells with 31 ps through them up one threshold.
# The ECO's setup repair to 27 ps left the top's leakage 0.14 uW over R17's
# with 226 SLVT cells against 198 (R19).
set recover_slvt_steps {31}             ;# ps
# Sign-off read the top's worst path, from the llr_ready port, 6.3 ps under
# the flow's figure (R16), so the top keeps more.
set recover_setup_margin 30             ;# ps
