create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -hold 8 [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
