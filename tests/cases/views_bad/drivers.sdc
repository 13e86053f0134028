create_clock -name clk -period 1250 [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports a]
set_load 4 [all_outputs] ;# the same load as under set_driving_cell
