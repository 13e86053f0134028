create_clock -name clk -period 1250 [get_ports clk]

source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 500 [get_ports a]
set_output_delay {*}[at_mean_arrival clk] -max 500 [get_ports {y wqe_valid}]
