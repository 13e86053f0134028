source flow/setup.tcl
source flow/scan.tcl
set stage_dir $::env(STAGE_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
# Timing-driven from the first run, at the real clock.
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SPARE CELLS
# Placed before the chains are stitched, so that their flops join a chain
# and legalization takes them in with the rest. They keep out of the pin
# strips, which are still there to be found.
if {[info exists ::env(SPARE_PITCH)]} { source flow/spares.tcl }

# The half-density strips at the macro pins guide global placement only.
# Detailed placement would clear them of cells altogether.
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }

# SCAN CHAINS
# Stitched by place once the registers have one.
scan_stitch $stage_dir/scan_chains.txt

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# STAGE CHECKS
# The stage fails on an unconstrained endpoint, an illegal macro or a
# supply net that is not joined up.
check_setup -unconstrained_endpoints -verbose > $stage_dir/unconstrained.txt
if {[file size $stage_dir/unconstrained.txt] > 0} {
  error "place: unconstrained endpoints, see $stage_dir/unconstrained.txt"
}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: macro [$inst getName] is not fixed inside the core"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      error "place: macros [$inst getName] and [$other getName] overlap"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $stage_dir/grid_$net.txt
}

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} > $stage_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 > $stage_dir/hold_paths.txt
report_checks -path_delay max -from [get_ports -filter "direction == input" db_*] -group_path_count 3 > $stage_dir/db_paths.txt
report_checks -path_delay max -to [get_ports -filter "direction == output" wqe_*] -group_path_count 3 > $stage_dir/wqe_paths.txt
set worst [open $stage_dir/worst_paths.txt w]
puts $worst "slack_ps\tcells\tstart\tend"
foreach path_end [find_timing_paths -path_delay max -path_group clk -group_path_count 20 -sort_by_slack] {
  set cells {}
  foreach pin [[$path_end path] pins] { lappend cells [get_full_name [$pin instance]] }
  puts $worst [format "%.1f\t%d\t%s\t%s" [sta::time_sta_ui [$path_end slack]] [llength [lsort -unique $cells]] \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}
close $worst
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt
check_setup -unconstrained_endpoints -verbose > $stage_dir/check_setup.txt
report_design_area

proc slack_of {args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {![llength $paths]} { return "none" }
  format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]
}

set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set summary [open $stage_dir/summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary "db_in_slack_ps [slack_of -from [get_ports -filter {direction == input} db_*]]"
puts $summary "wqe_out_slack_ps [slack_of -to [get_ports -filter {direction == output} wqe_*]]"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary "instances [llength [$block getInsts]]"
close $summary

write_db $stage_dir/qps.odb
write_def $stage_dir/qps.def
write_verilog $stage_dir/qps.place.v
