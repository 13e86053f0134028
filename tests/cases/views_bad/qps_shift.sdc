create_clock -name clk -period 10000 [get_ports clk]
set_input_delay -clock clk -max 4000 [get_ports a]
set_output_delay -clock clk -max 4000 [get_ports y]
