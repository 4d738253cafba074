# DESIGN
set design tracker
set sdc_file constraints/tracker_flow.sdc
set model_sdc_file constraints/tracker_model.sdc
set blocks {}

# FLOORPLAN
set core_margin 1.08                    ;# die edge to rows, in um
set pin_layers {M4 M5}                  ;# horizontal, vertical
set pin_sides {
  left   {re_valid re_carrier* re_data* re_symbol* re_subcarrier*}
  top    {est_*}
  right  {soft_*}
  bottom {rst_n re_active cfg_* test_mode scan_en scan_in* scan_out*}
}
set clock_pin clk                       ;# middle of the bottom edge
set macro_halo 2.0                      ;# rows cut round each macro
set macro_pin_keepout 6.0               ;# half-density strip on the pin side
set tap_distance 25

# POWER
# Row ends beside a macro halo are fed from one side only, so the M5 straps
# stand at half the top's pitch to meet the partition's drop.
set m5_strap_pitch 2.7                  ;# um
set m5_strap_offset 0.3                 ;# um
set grid_top M6
set grid_pins M6

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6

# PLACEMENT
set place_density 0.62
set scan_chains [package_value TRACKER_CHAINS]
set max_chain_length 400
set scan_enable_fanout 24
set sync_first_stages {}

# SPARES
# The partition's update loop is its control logic, and its hold ends
# crowd at its ports along the core's edges (R25's census), so both get
# spare groups at half the spacing (Helvite-CHEST specification, Spare
# cells).
set spare_dense_units {u_update}
set spare_dense_band 10.0               ;# um in from the core's edges
set spare_dense_factor 2.0              ;# reach over the dense lattice's spacing

# CLOCK TREE
# LVT buffers, as for the flops, keep the tree short and the OCV share of its
# latency small.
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
# sign-off mode, and hold repair then aims further on.
set eco_setup_margin 20                 ;# ps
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
# Sign-off read the partition's setup 6.4 ps above the flow's figure in
# R17, so 22 ps here still leaves the specification's 20 ps, and the extra
# swaps take back the leakage of the 91 SLVT cells more than R17 that the
# first layout with the new scan order and hold margins kept (R19).
set recover_setup_margin 22             ;# ps
