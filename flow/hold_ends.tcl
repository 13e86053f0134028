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

# SHIFT LINKS NEAR HOLD
# For each register scan input within 30 ps of hold at the fast corner,
# the path that sets its slack: its start, the clock arrivals at the
# launching and the capturing register (the least over both corners, the
# fast one), the data arrival, the distance between the two registers and
# the pins and routed length of the net that the start drives. A start
# that is a port has no launching register, and its fields read "-".
set scan_inputs {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} { lappend scan_inputs [get_pins [$inst getName]/SI] }
}
set links [open $::env(STAGE_DIR)/shift_links.txt w]
puts $links "# endpoint start slack_ps launch_clock_ps capture_clock_ps arrival_ps distance_um net_pins net_um"
foreach path_end [find_timing_paths -path_delay min -corner fast -to $scan_inputs -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 30] {
  set end_pin [get_full_name [$path_end endpoint]]
  set start_pin [get_full_name [$path_end startpoint]]
  set capture [$block findInst [file dirname $end_pin]]
  set launch [$block findInst [file dirname $start_pin]]
  set capture_clock [get_property [get_pins [file dirname $end_pin]/CLK] arrival_min_rise]
  if {$launch eq "NULL"} {
    set fields [list - - - -]
  } else {
    set from [$launch getLocation]
    set to [$capture getLocation]
    set distance [to_um [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]]
    set net [[$launch findITerm [file tail $start_pin]] getNet]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [to_um [$wire getLength]]}]
    set fields [list [format %.1f [get_property [get_pins [file dirname $start_pin]/CLK] arrival_min_rise]] \
      [format %.1f $distance] [llength [$net getITerms]] [format %.1f $length]]
  }
  puts $links [format "%s %s %.1f %s %.1f %.1f %s %s %s" $end_pin $start_pin [sta::time_sta_ui [$path_end slack]] \
    [lindex $fields 0] $capture_clock [sta::time_sta_ui [$path_end data_arrival_time]] {*}[lrange $fields 1 end]]
}
close $links
