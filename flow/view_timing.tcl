# LIBRARIES
# One corner's cells alone, so that no arc of the model takes another
# corner's delay. The macros have a typical view only, which serves every
# corner.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env(VIEW_CELL_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }

# DESIGN
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set_thread_count $::env(THREADS)

# CONSTRAINTS
# The SDC has no port drivers, so the model's arcs start at the pins and the
# top adds its own drivers.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# SLACK
set summary [open $::env(VIEW_SUMMARY) w]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]

# Inputs short of hold. Without drivers an input has an ideal edge at its
# pin, and one whose hold slack is below 0 needs that much delay outside
# the block over the budgets' minimum of 0 ps.
set short [dict create]
foreach path_end [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0] {
  set port [get_full_name [$path_end startpoint]]
  set slack [sta::time_sta_ui [$path_end slack]]
  if {![dict exists $short $port] || $slack < [dict get $short $port]} { dict set short $port $slack }
}
foreach port [lsort -dictionary [dict keys $short]] {
  puts $summary [format "hold_short_input %s %.1f" $port [dict get $short $port]]
}
close $summary

# MODEL
write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)
