set corners {slow fast}
source flow/setup.tcl
set stage_dir $::env(STAGE_DIR)
set pass $::env(ECO_PASS)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
unset_dont_use $::env(HOLD_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) { set_global_routing_layer_adjustment $layer $adjustment }

# PARASITICS
# Hold is repaired on the routed layout's own extraction, which reads up to
# 1.2 ps more hold than the sign-off's, so the margin covers that too. The
# port budgets count from the mean clock arrival, which the constraints find
# on the parasitics read before them, so they are read again after each
# extraction.
proc time_extracted {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::stage_dir/$name.spef
  foreach corner $::corners { read_spef -corner $corner $::stage_dir/$name.spef }
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
}
time_extracted ${pass}_start
set start_hold [worst_slack -min -corner fast]
set start_setup [worst_slack -max -corner slow]
puts [format "ECO $pass: routed layout, setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" $start_setup $start_hold]

set before {}
foreach inst [$block getInsts] {
  set location [$inst getLocation]
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}$location [$inst getOrient]]
}

# HOLD AT THE LOADS
# Each register input under the margin gets a delay cell of its own, the
# smallest that clears the margin without costing setup, so that the other
# loads of its driver keep their timing. A cell at a shared driver delays
# every load, most of which had the margin already.
proc worst_hold {pin} {
  sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
}
proc worst_setup {pin} {
  sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
}

proc repair_hold_at_loads {margin} {
  set sizes $::env(HOLD_CELLS)
  set added 0
  set short {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path_end endpoint]
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
      lappend short $name
      continue
    }
    set cell [insert_buffer -buffer_cell [lindex $sizes 0] -load_pins $pin -buffer_name hold_load_$added \
      -net_name hold_load_net_$added]
    set cell_name [$cell getName]
    incr added
    foreach size [lrange $sizes 1 end] {
      if {[worst_hold $pin] >= $margin} break
      set smaller [[$cell getMaster] getName]
      replace_cell [get_cells $cell_name] $size
      if {[worst_setup $pin] < 0} {
        replace_cell [get_cells $cell_name] $smaller
        break
      }
    }
    if {[worst_hold $pin] < $margin} { lappend short $name }
  }
  puts "ECO $::pass: $added delay cells at the loads, [llength $short] inputs still under the margin"
  foreach name $short { puts "ECO $::pass: under the margin after repair: $name" }
}

# REPAIR
# Only hold is repaired, with delay cells, and setup keeps what it has.
global_route -start_incremental
if {[info exists ::env(HOLD_ECO_AT_LOADS)]} {
  repair_hold_at_loads $::env(HOLD_ECO_MARGIN)
} else {
  repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN)
}

# Every cell that repair left as it was is locked, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# ROUTING
# The nets of every new, resized or moved cell lose their wires and are
# routed again, and the rest keep theirs.
set added 0
set changed 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne $now} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO $pass: $added cells added, $changed resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# CHECKS
set violations 0
if {[file exists $stage_dir/drc.rpt]} {
  set report [open $stage_dir/drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} { incr violations }
  }
  close $report
}
time_extracted ${pass}_end
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $stage_dir/${pass}_hold_fast.txt
set summary [open $stage_dir/${pass}_summary.txt w]
puts $summary [format "start_setup_wns_slow_ps %.1f" $start_setup]
puts $summary [format "start_hold_wns_fast_ps %.1f" $start_hold]
foreach corner $corners {
  puts $summary [format "setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
}
puts $summary "cells_added $added"
puts $summary "cells_changed $changed"
puts $summary "nets_rerouted [dict size $touched]"
puts $summary "router_violations $violations"
close $summary
if {$violations > 0} {
  write_db $stage_dir/${pass}_review.odb
  error "hold_eco: $violations router violations in the $pass pass"
}

write_db $stage_dir/$::env(ECO_OUT).odb
write_def $stage_dir/$::env(ECO_OUT).def
