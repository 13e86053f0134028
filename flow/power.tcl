# POWER ESTIMATE
# The final layout's power at the typical corner, with the extraction that
# the views and the hold check use and the switching activity of a netlist
# simulation of the bench's workload run over its measured window. The
# specification's assumed macro power is added to the macros' views by
# power_estimate.py.
# Environment: START_DB, POWER_SPEF, POWER_VCD, POWER_SCOPE, POWER_BEGIN and
# POWER_END (in the dump's time steps), POWER_DIR.
set corners {typical}
source flow/setup.tcl
set out_dir $::env(POWER_DIR)

read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_vcd -scope $::env(POWER_SCOPE) -begin_time $::env(POWER_BEGIN) -end_time $::env(POWER_END) $::env(POWER_VCD)

report_power -corner typical -digits 6 > $out_dir/groups.txt
report_power -corner typical -digits 6 -format json > $out_dir/groups.json
report_power -corner typical -digits 9 -instances [get_cells *] -format json > $out_dir/instances.json
report_activity_annotation > $out_dir/annotation.txt

# Each instance's cell and the cell's kind, which the instance report leaves
# out.
set masters [open $out_dir/masters.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $masters "[$inst getName]\t[$master getName]\t[$master getType]"
}
close $masters
