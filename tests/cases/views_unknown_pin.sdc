create_clock -name clk -period 1017.25 [get_ports clk]
set_input_delay 356 -clock clk [get_ports re_valid]
set_max_delay 500 -to [get_pins u_no_such_register/D]
