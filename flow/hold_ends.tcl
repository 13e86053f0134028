# HOLD SLACK BEFORE THE HOLD ECO
# Writes the hold slack of every endpoint under 100 ps at each corner of
# the routed layout, on the same extraction and constraints as the first
# pass of flow/hold_eco.tcl, so that the pins that the ECO delayed can be
# set against the slack they had before it (scripts/eco_cells.py).
set corners {slow fast}
source flow/setup.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/route.spef
foreach corner $corners { read_spef -corner $corner $::env(STAGE_DIR)/route.spef }
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  puts [format "hold WNS %.1f ps at %s" [worst_slack -min -corner $corner] $corner]
  report_checks -path_delay min -corner $corner -slack_max 100 -group_path_count 1000000 \
    -endpoint_path_count 1 -format end > $::env(STAGE_DIR)/hold_$corner.txt
}
