# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name tmr_clk -period 10000 [get_ports tmr_clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST MODE
# Synthesis and layout set scan_free to leave the scan enable free, so that
# the scan paths are timed and repaired for hold in the one functional mode.
if {![info exists ::scan_free] || !$::scan_free} {
  # Scan shift is off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
  # Test mode is off in functional operation.
  set_case_analysis 0 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set tmr_edge [at_mean_arrival tmr_clk]

# HOST INTERFACE, WEST EDGE
# The neighbours run on the same clock, so every budget is revision A's
# scaled by 1000/1250.
set db_in [get_ports -filter "direction == input" db_*]
set_input_delay {*}$clk_edge -max 400 $db_in
set_input_delay {*}$clk_edge -min 0 $db_in
set_output_delay {*}$clk_edge -max 400 [get_ports db_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports db_ready]

set host_in [get_ports -filter "direction == input" {rr_* rd_* hw_*}]
set host_out [get_ports -filter "direction == output" {rr_* rd_* hw_*}]
set_input_delay {*}$clk_edge -max 448 $host_in
set_input_delay {*}$clk_edge -min 0 $host_in
set_output_delay {*}$clk_edge -max 448 $host_out
set_output_delay {*}$clk_edge -min 0 $host_out

# TRANSMIT AND RECEIVE ENGINES, EAST EDGE
set wqe_out [get_ports -filter "direction == output" wqe_*]
set_input_delay {*}$clk_edge -max 400 [get_ports wqe_ready]
set_input_delay {*}$clk_edge -min 0 [get_ports wqe_ready]
set_output_delay {*}$clk_edge -max 400 $wqe_out
set_output_delay {*}$clk_edge -min 0 $wqe_out

set cmp_in [get_ports -filter "direction == input" cmp_*]
set_input_delay {*}$clk_edge -max 400 $cmp_in
set_input_delay {*}$clk_edge -min 0 $cmp_in
set_output_delay {*}$clk_edge -max 400 [get_ports cmp_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports cmp_ready]

# TEST PORTS, NORTH EDGE
# Test ports get 40% of their clock. The last scan chain holds the tmr_clk
# registers, so its ports count from tmr_clk.
set tmr_chain [expr {[llength [get_ports scan_in*]] - 1}]
set test_in [get_ports {scan_en test_mode}]
set test_out {}
for {set chain 0} {$chain < $tmr_chain} {incr chain} {
  lappend test_in {*}[get_ports "scan_in\[$chain\]"]
  lappend test_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_edge -max 400 $test_in
set_input_delay {*}$clk_edge -min 0 $test_in
set_output_delay {*}$clk_edge -max 400 $test_out
set_output_delay {*}$clk_edge -min 0 $test_out
set_input_delay {*}$tmr_edge -max 4000 [get_ports "scan_in\[$tmr_chain\]"]
set_input_delay {*}$tmr_edge -min 0 [get_ports "scan_in\[$tmr_chain\]"]
set_output_delay {*}$tmr_edge -max 4000 [get_ports "scan_out\[$tmr_chain\]"]
set_output_delay {*}$tmr_edge -min 0 [get_ports "scan_out\[$tmr_chain\]"]

# RESETS
# The reset pins get a zero delay only to give the bounds below a start.
set_input_delay {*}$clk_edge 0 [get_ports rst_n]
set_input_delay {*}$tmr_edge 0 [get_ports tmr_rst_n]
# rst_n is asynchronous at the pin and enters a three-stage synchronizer, so
# only its wire to the first stage is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# The first synchronizer stage of rst_n has no hold relation to the pin.
set_false_path -hold -from [get_ports rst_n]
# tmr_rst_n is asynchronous at the pin and enters its own tmr_clk
# synchronizer, so only its wire to the first stage is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_ports tmr_rst_n]
# The first synchronizer stage of tmr_rst_n has no hold relation to the pin.
set_false_path -hold -from [get_ports tmr_rst_n]

# CLOCK CROSSINGS
# clk and tmr_clk are asynchronous. Periods go to the timer by a handshake
# and expiries come back by toggle synchronizers. One clk period bounds the
# wires and keeps the held period stable before its request is synchronized.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tmr_clk]
# The timer's first synchronizer stages and held registers have no hold
# relation to clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tmr_clk]
# Expiry toggles and acknowledges reach clk through synchronizers; one clk
# period bounds their wires.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tmr_clk] -to [get_clocks clk]
# The first synchronizer stages in the clk domain have no hold relation to
# tmr_clk.
set_false_path -hold -from [get_clocks tmr_clk] -to [get_clocks clk]
