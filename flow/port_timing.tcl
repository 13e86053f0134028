set corners {slow typical fast}
source flow/setup.tcl
set report $::env(REPORT)

# MODE
# Functional mode with the scan enable held, as the sign-off times it.
set ::scan_free 0
set spef [file rootname $::env(START_DB)].spef
set clock_tree [expr {[file tail [file dirname $::env(START_DB)]] ni {floorplan place}}]
if {$clock_tree} { set ::clock_tree_built 1 }
read_sdc $::env(FUNC_SDC)

# PARASITICS
if {[file exists $spef]} {
  foreach corner $corners { read_spef -corner $corner $spef }
} else {
  estimate_parasitics -placement
}
if {$clock_tree} { set_propagated_clock [all_clocks] }

proc worst {side corner args} {
  set paths [find_timing_paths -path_delay $side -corner $corner {*}$args -group_path_count 1]
  if {![llength $paths]} { return [list none -] }
  set path [lindex $paths 0]
  list [format %.1f [sta::time_sta_ui [$path slack]]] [get_full_name [$path endpoint]]
}

# PORT GROUPS
set file [open $report w]
puts $file [format "%-6s %-6s %-7s %9s %9s  %s" group dir corner setup_ps hold_ps "worst setup endpoint"]
foreach group {db wqe cmp rr rd hw} {
  foreach direction {input output} {
    set ports [get_ports -quiet -filter "direction == $direction" ${group}_*]
    if {![llength $ports]} continue
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach corner $corners {
      lassign [worst max $corner $side $ports] setup endpoint
      lassign [worst min $corner $side $ports] hold
      puts $file [format "%-6s %-6s %-7s %9s %9s  %s" ${group}_ $direction $corner $setup $hold $endpoint]
    }
  }
}

# WORST PATHS OF CLK
set failing [llength [find_timing_paths -path_delay max -corner slow -path_group clk -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
puts $file "\nfailing clk endpoints at slow: $failing"
puts $file "\nslack_ps  cells  start  end"
foreach path_end [find_timing_paths -path_delay max -corner slow -path_group clk -group_path_count 50 -endpoint_path_count 1] {
  set cells {}
  foreach pin [[$path_end path] pins] { lappend cells [get_full_name [$pin instance]] }
  puts $file [format "%.1f  %d  %s  %s" [sta::time_sta_ui [$path_end slack]] [llength [lsort -unique $cells]] \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}
close $file
