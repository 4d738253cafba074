create_clock -name clk -period 10000 [get_ports clk]
set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports re_valid]
