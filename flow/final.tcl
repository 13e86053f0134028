set corners {slow fast}
source flow/setup.tcl
set stage_dir $::env(STAGE_DIR)

# FILL
# Every row is filled, after routing: the kit's fillers carry only their
# supply rails.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# NETLIST AND LAYOUT
write_db $stage_dir/qps.odb
write_def $stage_dir/qps.def
write_verilog $stage_dir/qps.final.v

# PARASITICS
# The kit has one set of RC rules, which serves every corner.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/qps.spef
read_spef $stage_dir/qps.spef

# TIMING
# A revision with constraints of its own names them in STAGE_SDC.
set ::clock_tree_built 1
if {[info exists ::env(STAGE_SDC)]} { read_sdc $::env(STAGE_SDC) } else { read_sdc $::env(FUNC_SDC) }
set_propagated_clock [all_clocks]
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} > $stage_dir/setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded > $stage_dir/hold_$corner.txt
  report_clock_skew -corner $corner > $stage_dir/skew_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt

set core [$block getCoreArea]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}

set summary [open $stage_dir/summary.txt w]
foreach corner $corners {
  puts $summary [format "setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $summary [format "hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
}
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary "cells $cells"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $summary
