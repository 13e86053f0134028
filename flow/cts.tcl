set corners {slow fast}
source flow/setup.tcl
set stage_dir $::env(STAGE_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform estimates clock wires at 51 ohm/um. The tree runs on M5,
# which has 19.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Hold repair may use the delay cells.
unset_dont_use $::env(HOLD_CELLS)

# PORT BUFFERS
# Every input gets a buffer of its own, so that the port sees one known load
# and the sign-off finds a buffer at each port that switches. Clock pins,
# and inputs that drive only buffers, stay as they are. A register input
# that needs no hold repair would otherwise stay wired straight to its port.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} continue
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
  }
  if {!$logic} continue
  insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name input_buffer -net_name input_buffer_net
  puts "CTS: buffer on input [$bterm getName]"
}
detailed_placement

# SRAM CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked far
# from the registers that they talk to. Their clock pins are taken off the
# clock before the tree and hung on the register tree after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend sram_clocks [list $iterm $net]
    $iterm disconnect
  }
}
puts "CTS: [llength $sram_clocks] SRAM clock pins taken off the clock"

# TREE
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# Rising-edge latency of a clock pin, midway between early and late.
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set total 0.0
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} { return "" }
    set total [expr {$total + [sta::time_sta_ui [$path arrival]]}]
  }
  expr {$total / 2}
}

# The leaf nets below a clock net, through the buffers of the tree.
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set below {}
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend below [$output getNet] }
    }
    if {[llength $below]} { lappend pending {*}$below } else { lappend leaves $current }
  }
  return $leaves
}

# Each SRAM clock pin gets a buffer of its own beside it, driven from a net
# of the register tree near the macro: a leaf net, its parent or the net
# above that. The net is chosen so that the macro is clocked at the mean
# latency of the registers below the same root.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc net_arrival {net} {
  set driver [driver_of $net]
  if {$driver eq ""} { return "" }
  latency [sta::find_pin [$driver getName]]
}

proc place_beside {buffer iterm} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [[$iterm getInst] getBBox]
  set offset [um [expr {$::env(MACRO_HALO) + 0.5}]]
  set west [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2}]
  set x [expr {$west ? [$box xMin] - $offset - [[$buffer getMaster] getWidth] : [$box xMax] + $offset}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
}

proc feed_from {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $net
  estimate_parasitics -placement
}

# Nets of the register tree near a point: leaf nets whose drivers lie
# within reach, their parents and the nets above those.
proc candidate_nets {root x y reach} {
  set candidates {}
  foreach leaf [leaf_nets $root] {
    set driver [driver_of $leaf]
    if {$driver eq "" || [string match clkbuf_sram_* [[$driver getInst] getName]]} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} continue
    set net $leaf
    for {set level 0} {$level < 3} {incr level} {
      set up [driver_of $net]
      if {$up eq ""} break
      dict set candidates [$net getName] $net
      set input [[$up getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }
  }
  return $candidates
}

proc register_mean {root} {
  set latencies {}
  foreach leaf [leaf_nets $root] {
    set driver [driver_of $leaf]
    foreach sink [$leaf getITerms] {
      if {$sink ne $driver && [set value [latency [sta::find_pin [$sink getName]]]] ne ""} { lappend latencies $value }
    }
  }
  if {![llength $latencies]} { error "cts: no registers below [$root getName]" }
  expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
}

# The arrivals are read from the timer, which a report brings up to date.
estimate_parasitics -placement
report_worst_slack -max
set sram_buffers {}
foreach entry $sram_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set target [register_mean $root]

  set name [llength $sram_buffers]
  set buffer [odb::dbInst_create $block [$db findMaster $::env(CTS_SRAM_BUFFER)] clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  place_beside $buffer $iterm
  lappend sram_buffers $buffer

  # The delay from the first candidate to the pin predicts that from the
  # others, and the few best predictions are tried in turn. Where none
  # comes close to the mean, the reach doubles.
  set best ""
  set best_error 1e30
  set tried {}
  for {set reach [um $::env(CTS_SRAM_REACH)]} {$best_error > $::env(CTS_SRAM_TOLERANCE) && $reach < [um 400]} {set reach [expr {2 * $reach}]} {
    set candidates [candidate_nets $root $pin_x $pin_y $reach]
    if {![dict size $candidates]} continue
    set first [lindex [dict values $candidates] 0]
    feed_from $buffer $first
    set delay [expr {[latency [sta::find_pin [$iterm getName]]] - [net_arrival $first]}]
    set ranked {}
    dict for {candidate_name candidate} $candidates {
      if {$candidate_name in $tried} continue
      lappend ranked [list [expr {abs([net_arrival $candidate] + $delay - $target)}] $candidate]
    }
    foreach pair [lrange [lsort -real -index 0 $ranked] 0 [expr {$::env(CTS_SRAM_TRIES) - 1}]] {
      set candidate [lindex $pair 1]
      lappend tried [$candidate getName]
      feed_from $buffer $candidate
      set error [expr {abs([latency [sta::find_pin [$iterm getName]]] - $target)}]
      if {$error < $best_error} {
        set best $candidate
        set best_error $error
      }
    }
  }
  if {$best eq ""} { error "cts: no net of the register tree near [[$iterm getInst] getName]" }
  feed_from $buffer $best
  puts [format "CTS: %s/%s by %s from %s at %.1f ps, registers at %.1f ps on average" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$buffer getName] [$best getName] [latency [sta::find_pin [$iterm getName]]] $target]
}
detailed_placement
estimate_parasitics -placement
report_clock_skew > $stage_dir/skew_tree.txt

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again now.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_design
detailed_placement
estimate_parasitics -placement
# The last gasp of setup repair skews the clock to close near misses, which
# breaks the balance of the tree and costs hold buffers: it is left out.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# The delay cells of hold repair are weak, and those on long wires break the
# slew limit until they are sized up. That takes some hold back, which a
# second round of hold repair restores.
repair_design
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} > $stage_dir/setup_$corner.txt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded > $stage_dir/hold_$corner.txt
  report_clock_skew -corner $corner > $stage_dir/skew_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt
check_setup -unconstrained_endpoints -verbose > $stage_dir/unconstrained.txt
if {[file size $stage_dir/unconstrained.txt] > 0} {
  error "cts: unconstrained endpoints, see $stage_dir/unconstrained.txt"
}

set summary [open $stage_dir/summary.txt w]
foreach corner $corners {
  puts $summary [format "setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]]
  puts $summary [format "setup_tns_%s_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
  puts $summary [format "hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
}
puts $summary "instances [llength [$block getInsts]]"
close $summary

write_db $stage_dir/qps.odb
write_def $stage_dir/qps.def
