set corners {slow fast}
source flow/setup.tcl
set stage_dir $::env(STAGE_DIR)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
unset_dont_use $::env(HOLD_CELLS)

# LAYERS
# Signals and clocks stay on M7 and below; the grid owns M8 and M9.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) { set_global_routing_layer_adjustment $layer $adjustment }

# GLOBAL ROUTE
# The router writes a congestion report only where it finds congestion, so
# reports of an earlier run go first.
file delete -force $stage_dir/congestion.rpt $stage_dir/congestion_repaired.rpt
global_route -congestion_report_file $stage_dir/congestion.rpt -allow_congestion
estimate_parasitics -global_routing

# REPAIR
# Setup and hold again on the routes' parasitics, then the touched nets are
# routed again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
repair_design
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)

# The last hold pass can leave a delay cell too weak for its load, such as
# one that drives a write data pin on two context ways. A slew or
# capacitance miss then gets one more design repair.
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  puts "groute: slew or capacitance misses after hold repair, design repaired again"
  repair_design
}
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
check_placement

# OVERFLOW
# Counted from a route's congestion report: every gcell edge over its
# adjusted capacity, and the tracks by which it is.
proc overflow_of {path} {
  set edges 0
  set tracks 0
  if {[file exists $path]} {
    set report [open $path]
    while {[gets $report line] >= 0} {
      if {[string match "violation type:*" $line]} { incr edges }
      if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} { incr tracks [expr {max(1, $usage - $capacity)}] }
    }
    close $report
  }
  list $edges $tracks
}
lassign [overflow_of $stage_dir/congestion_repaired.rpt] congested_edges overflow

# An incremental route keeps every net that the repair left alone where it
# was, and can end with a few edges over capacity. Then every net is routed
# again. The router's old markers are cleared first, or its report would
# repeat them.
file delete -force $stage_dir/congestion_rerouted.rpt
if {$overflow > 0} {
  puts "groute: $overflow tracks over capacity after the incremental route, every net routed again"
  odb::dbMarkerCategory_destroy [$block findMarkerCategory "Global route"]
  global_route -congestion_report_file $stage_dir/congestion_rerouted.rpt -allow_congestion
  estimate_parasitics -global_routing
  lassign [overflow_of $stage_dir/congestion_rerouted.rpt] congested_edges overflow
}

# REPORTS
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} > $stage_dir/setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded > $stage_dir/hold_$corner.txt
  report_clock_skew -corner $corner > $stage_dir/skew_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt

set worst_setup [worst_slack -max -corner slow]

set summary [open $stage_dir/summary.txt w]
foreach corner $corners {
  puts $summary [format "setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $summary [format "hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
}
puts $summary "overflow_tracks $overflow"
puts $summary "congested_edges $congested_edges"
puts $summary "instances [llength [$block getInsts]]"
close $summary

# Detailed routing starts only from a global route without overflow and
# with setup nearly met. An edge over its adjusted capacity by one track
# still has free tracks, because the adjustments hold back a quarter of M2
# and M3 and a tenth of M5 to M7, so up to two such edges are let through
# and the route stage must then end without a violation. A route that
# misses is kept for review under another name, so that make does not take
# it for a finished stage.
if {($overflow > 0 && ($overflow != $congested_edges || $congested_edges > 2)) || $worst_setup < -$::env(ROUTE_START_SLACK)} {
  write_db $stage_dir/review.odb
  write_def $stage_dir/review.def
  error "groute: $overflow tracks over capacity on $congested_edges gcell edges, setup WNS [format %.1f $worst_setup] ps"
}
write_db $stage_dir/qps.odb
write_def $stage_dir/qps.def
