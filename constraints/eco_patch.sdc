# CHANGE OF THE DERIVATIVE, GATES ONLY
# The patch is combinational between base and spare registers, and its
# spare gates stand up to 25 um apart, so wires set most of its delay. The
# port delays leave its gates no time at all, so that synthesis builds the
# shallowest logic it can, and the bound netlist is timed on the layout.
create_clock -name clk -period 1250
set_input_delay 1000 -clock clk [all_inputs]
set_output_delay 225 -clock clk [all_outputs]

# The spare gates are x1 and far apart, so no gate drives more than four
# others.
set_max_fanout 4 [current_design]
