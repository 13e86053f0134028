# LIBRARIES
set corners {slow fast}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $::env(CELL_LIBS_[string toupper $corner]) $::env(MACRO_LIBS)] { read_liberty -corner $corner $lib }
}
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)

# NETLIST AND LAYOUT
# The spliced layout is read from its DEF, and nothing is placed or routed
# here: fill and every base cell are the base's.
read_def $::env(ECO_FINAL_DEF)
source $::env(RC_TCL)
write_db $stage_dir/qps.odb
write_verilog $stage_dir/qps.final.v

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/qps.spef
read_spef $stage_dir/qps.spef

# TIMING
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} > $stage_dir/setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded > $stage_dir/hold_$corner.txt
  report_clock_skew -corner $corner > $stage_dir/skew_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt

# THE CHANGE'S ENDPOINTS
# The D pins that the change drives, read from the bound stage's list.
set endpoints {}
set list [open $::env(ECO_ENDPOINTS)]
while {[gets $list pin] >= 0} { if {$pin ne ""} { lappend endpoints [get_pins $pin] } }
close $list
set summary [open $stage_dir/summary.txt w]
foreach corner $corners {
  puts $summary [format "setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $summary [format "hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
  puts $summary [format "change_setup_%s_ps %.1f" $corner \
    [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -corner $corner -to $endpoints] 0] slack]]]
  puts $summary [format "change_hold_%s_ps %.1f" $corner \
    [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -corner $corner -to $endpoints] 0] slack]]]
}
report_checks -path_delay max -corner slow -to $endpoints -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} > $stage_dir/change_setup_slow.txt
report_checks -path_delay min -corner fast -to $endpoints -group_path_count 5 -format full_clock_expanded > $stage_dir/change_hold_fast.txt
close $summary
