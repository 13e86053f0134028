set corners {slow fast}
source flow/setup.tcl
set stage_dir $::env(STAGE_DIR)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
unset_dont_use $::env(HOLD_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) { set_global_routing_layer_adjustment $layer $adjustment }

# Port budgets count from the mean clock arrival, so the constraints are
# read again whenever new parasitics are loaded.
proc time_extracted {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::stage_dir/$name.spef
  read_spef $::stage_dir/$name.spef
  set ::clock_tree_built 1
  read_sdc $::env(STAGE_SDC)
  set_propagated_clock [all_clocks]
}

# Worst setup slack of each port group at each corner, in ps.
proc port_slacks {} {
  set found {}
  foreach corner $::corners {
    foreach {label side ports} [list \
        db_in -from [get_ports -filter "direction == input" db_*] \
        wqe_out -to [get_ports -filter "direction == output" wqe_*] \
        hw_in -from [get_ports -filter "direction == input" hw_*] \
        hw_out -to [get_ports -filter "direction == output" hw_*]] {
      set ends [find_timing_paths $side $ports -path_delay max -corner $corner]
      dict set found ${label}_slack_${corner}_ps [format %.1f [get_property [lindex $ends 0] slack]]
    }
  }
  return $found
}

# START
# Revision A's layout is timed with the budgets of revision B before any
# change, so that the log shows what the budgets alone cost.
time_extracted start
set start_slacks [port_slacks]
dict for {key value} $start_slacks { puts "ECO: revision A $key $value" }

# Instances that are neither fill nor taps, by name: master, place, nets.
proc instance_record {} {
  set record {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
    }
    dict set record [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] $nets]
  }
  return $record
}
set start_record [instance_record]

# CLOCK NETWORK
# Clock cells are found from the clock ports down: every buffer, inverter
# and clock gate on the way is part of the tree, and registers and macros
# end it. Tree, registers and clock nets are then kept out of repair.
set clock_cells {}
set clock_nets {}
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend pending [[$block findBTerm [get_full_name $source]] getNet] }
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} continue
    if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} {
      puts "ECO: [$inst getName] ([$master getName]) on clock net [$net getName] taken as a sink"
      continue
    }
    dict set clock_cells [$inst getName] $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
}
puts "ECO: [dict size $clock_cells] clock cells on [dict size $clock_nets] clock nets"
foreach inst [dict values $clock_cells] { $inst setDoNotTouch 1 }
foreach net [dict values $clock_nets] { $net setDoNotTouch 1 }
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}

# FILL
# Fill goes back in at the final stage, as in revision A.
remove_fillers

# HOST WRITE PINS
# The bus keeps revision A's order, which ran north to south on the west
# edge, and now runs west to east along the south edge from the corner.
set die_width [to_um [[$block getDieArea] xMax]]
set host_write {}
foreach bterm [$block getBTerms] {
  if {![string match hw_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  lappend host_write [list [to_um [expr {([$box yMin] + [$box yMax]) / 2}]] $bterm]
}
if {![llength $host_write]} { error "eco: no host write ports" }
set host_write [lmap entry [lsort -real -decreasing -index 0 $host_write] { lindex $entry 1 }]
set corner_room 4.0
set pitch $::env(REVB_PIN_PITCH)
set last_x [expr {$corner_room + $pitch * ([llength $host_write] - 1)}]
if {$last_x >= $die_width / 3} { error "eco: [llength $host_write] host write pins reach x = $last_x um, past a third of the die" }

global_route -start_incremental
set x $corner_room
foreach bterm $host_write {
  place_pin -pin_name [$bterm getName] -layer $::env(REVB_PIN_LAYER) -location [list $x 0] -force_to_die_boundary
  set wire [[$bterm getNet] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set x [expr {$x + $pitch}]
}
global_route -end_incremental
puts "ECO: [llength $host_write] host write pins on $::env(REVB_PIN_LAYER) from x = $corner_room to $last_x um"

# REPAIR
# Global routes give the parasitics of the moved nets. The moved outputs
# now drive up to about 130 um of wire, so their slew is held to about the
# worst of revision A's outputs. Repair may size cells and add buffers, and
# moves, copies and rebuilds nothing. Setup and hold repair run only where
# an end misses, so that paths the ECO did not change keep their cells.
estimate_parasitics -global_routing
dict for {key value} [port_slacks] { puts "ECO: moved pins, routed globally, $key $value" }
set_max_transition $::env(REVB_PORT_SLEW) [get_ports -filter "direction == output" hw_*]
global_route -start_incremental
repair_design
set setup_wns [worst_slack -max]
puts "ECO: setup WNS after repair_design $setup_wns ps"
if {$setup_wns < $::env(SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp -skip_cell_moves -skip_pin_swap \
    -skip_gate_cloning -skip_buffer_removal -skip_remap
}
set hold_wns [worst_slack -min]
puts "ECO: hold WNS $hold_wns ps"
if {$hold_wns < 0} {
  repair_timing -hold -hold_margin 0 -hold_missed_only
}

# LEGALIZATION
# Every cell that repair left as it was is locked, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_record $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [dict get $start_record $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# CHANGES
set added {}
set resized {}
set moved {}
set removed {}
set touched_nets {}
set end_record [instance_record]
dict for {name entry} $end_record {
  lassign $entry master x y orient nets
  if {![dict exists $start_record $name]} {
    lappend added $name
  } else {
    lassign [dict get $start_record $name] start_master start_x start_y start_orient
    if {$master ne $start_master} { lappend resized $name }
    if {$x != $start_x || $y != $start_y || $orient ne $start_orient} { lappend moved $name }
    if {$master eq $start_master && $x == $start_x && $y == $start_y && $orient eq $start_orient} continue
  }
  foreach net $nets { dict set touched_nets $net 1 }
}
dict for {name entry} $start_record {
  if {[dict exists $end_record $name]} continue
  lappend removed $name
  foreach net [lindex $entry 4] { dict set touched_nets $net 1 }
}
set clock_changed [llength [lmap name [dict keys $clock_cells] {
  if {[dict exists $end_record $name] && [lrange [dict get $end_record $name] 0 3] eq [lrange [dict get $start_record $name] 0 3]} continue
  set name
}]]
set moved_registers [llength [lmap name $moved { if {![[[$block findInst $name] getMaster] isSequential]} continue; set name }]]
set placed [dict size $start_record]
set disturbed [llength [lsort -unique [concat $added $resized $moved]]]
puts "ECO: $placed instances of revision A, [llength $added] added, [llength $resized] resized,\
  [llength $moved] moved ($moved_registers registers), [llength $removed] removed, $clock_changed clock cells changed"

# ROUTING
# Only nets whose pins changed or moved lose their wires.
global_route -start_incremental
set destroyed 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
global_route -end_incremental
puts "ECO: wires of $destroyed nets removed for routing again"
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set violations 0
if {[file exists $stage_dir/drc.rpt]} {
  set report [open $stage_dir/drc.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} { incr violations }
  }
  close $report
}
check_placement

# TIMING
time_extracted eco
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} > $stage_dir/setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded > $stage_dir/hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt
set port_slew 0.0
foreach port [get_ports -filter "direction == output" hw_*] {
  set port_slew [expr {max($port_slew, [get_property $port slew_max])}]
}

# PIN ORDER
# Every port by edge, west and east from north to south, north and south
# from west to east.
set die [$block getDieArea]
set edges {west {} east {} north {} south {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x < 1.0} {
    dict lappend edges west [list [expr {-$y}] $bterm $x $y]
  } elseif {$x > [to_um [$die xMax]] - 1.0} {
    dict lappend edges east [list [expr {-$y}] $bterm $x $y]
  } elseif {$y > [to_um [$die yMax]] - 1.0} {
    dict lappend edges north [list $x $bterm $x $y]
  } else {
    dict lappend edges south [list $x $bterm $x $y]
  }
}
set order_file [open $stage_dir/pin_order.txt w]
dict for {edge entries} $edges {
  foreach entry [lsort -real -index 0 $entries] {
    lassign $entry key bterm x y
    set port [$bterm getName]
    set label [expr {[regexp {^(db|rr|rd|hw|wqe|cmp)_} $port -> prefix] ? $prefix : "test"}]
    puts $order_file [format "%-6s %-5s %-16s %9.3f %9.3f" $edge $label $port $x $y]
  }
}
close $order_file

# SUMMARY
set summary [open $stage_dir/summary.txt w]
foreach corner $corners {
  puts $summary [format "setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $summary [format "hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
  puts $summary [format "hold_tns_%s_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
}
dict for {key value} $start_slacks { puts $summary "start_$key $value" }
dict for {key value} [port_slacks] { puts $summary "$key $value" }
puts $summary [format "hw_out_slew_ps %.1f" $port_slew]
puts $summary "revision_a_instances $placed"
puts $summary "cells_added [llength $added]"
puts $summary "cells_resized [llength $resized]"
puts $summary "cells_moved [llength $moved]"
puts $summary "registers_moved $moved_registers"
puts $summary "cells_removed [llength $removed]"
puts $summary [format "disturbed_pct %.2f" [expr {100.0 * $disturbed / $placed}]]
puts $summary "clock_cells [dict size $clock_cells]"
puts $summary "clock_cells_changed $clock_changed"
puts $summary "nets_routed_again $destroyed"
puts $summary "router_violations $violations"
puts $summary "instances [llength [$block getInsts]]"
close $summary

# A layout that breaks the ECO's bounds is kept for review under another
# name, so that make does not take it for a finished stage.
if {$violations > 0 || $clock_changed > 0 || $moved_registers > 0 || [llength $removed] > 0} {
  write_db $stage_dir/review.odb
  write_def $stage_dir/review.def
  error "eco: $violations router violations, $clock_changed clock cells changed, $moved_registers registers moved,\
    [llength $removed] cells removed"
}
write_db $stage_dir/qps.odb
write_def $stage_dir/qps.def
