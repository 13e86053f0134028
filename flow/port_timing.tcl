set corners {slow typical fast}
source flow/setup.tcl
set report $::env(REPORT)

# PARASITICS
# A final layout can be timed on another extraction, such as the SPEF view.
set spef [expr {[info exists ::env(PORT_SPEF)] ? $::env(PORT_SPEF) : "[file rootname $::env(START_DB)].spef"}]
set clock_tree [expr {[file tail [file dirname $::env(START_DB)]] ni {floorplan place}}]
if {[file exists $spef]} {
  foreach corner $corners { read_spef -corner $corner $spef }
} else {
  estimate_parasitics -placement
}

# MODE
# Functional mode with the scan enable held, as the sign-off times it. The
# port budgets count from the mean clock arrival, which the constraints find
# on the parasitics read before them.
set ::scan_free 0
if {$clock_tree} { set ::clock_tree_built 1 }
read_sdc $::env(FUNC_SDC)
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

# LONG PATHS
# Across the block, with the distance between the ends of the worst setup
# path. The stall ends at the registers behind cmp_ready, whose output
# enables the clock of the cmp_ input register.
proc span {path_end} {
  set points {}
  foreach pin [list [lindex [[$path_end path] pins] 0] [lindex [[$path_end path] pins] end]] {
    set inst [$::block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL"} {
      set box [[$::block findBTerm [get_full_name $pin]] getBBox]
    } else {
      set box [$inst getBBox]
    }
    lappend points [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign $points x0 y0 x1 y1
  format %.0f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

set registers [all_registers -cells]
set long_paths [list \
  record "-from [list [get_cells u_cmp_engine.in_record*]] -to [list [get_pins u_cmp_engine.u_state_*.u_*/*]]" \
  stall "-from [list $registers] -to [list [get_pins {u_cmp_engine.ready_q*/D u_cmp_engine.in_valid*/D}]]" \
  cmp_ready "-to [list [get_ports cmp_ready]]" \
  rd_middle "-from [list [get_cells u_wqe_fetch.rd_data_in*]] -to [list [get_cells u_wqe_fetch.stg_wr_data*]]" \
  middle_staging "-from [list [get_cells u_wqe_fetch.stg_wr_data*]] -to [list [get_pins u_wqe_stage.*.u_macro/*]]" \
  state_read "-from [list [get_cells {u_cmp_engine.u_state_*.u_macro u_cmp_engine.u_state_*.u_low u_cmp_engine.u_state_*.u_high}]]"]
# The register-file derivative adds the buffer and tag compares in the
# lookup, the file select of the read data, and the buffer's write.
set files [get_cells -quiet {u_cmp_engine.u_state_*.u_low u_cmp_engine.u_state_*.u_high}]
if {[llength $files]} {
  lappend long_paths \
    buffer_compare "-from [list [get_cells u_cmp_engine.buffer_cqn*]]" \
    pending_compare "-from [list [get_cells u_cmp_engine.cache_cqn*]]" \
    file_select "-from [list [get_cells u_cmp_engine.u_state_*.read_from_high*]]" \
    file_write "-from [list [get_cells u_cmp_engine.buffer_*]] -to [list [get_pins {u_cmp_engine.u_state_*.u_*/w*}]]"
}
puts $file [format "\n%-15s %-7s %9s %9s %8s  %s" path corner setup_ps hold_ps span_um "worst setup endpoint"]
foreach {label selection} $long_paths {
  foreach corner $corners {
    set setup_paths [find_timing_paths -path_delay max -corner $corner {*}$selection -group_path_count 1]
    set hold_paths [find_timing_paths -path_delay min -corner $corner {*}$selection -group_path_count 1]
    if {![llength $setup_paths] || ![llength $hold_paths]} { error "port_timing: no $label path" }
    set path_end [lindex $setup_paths 0]
    puts $file [format "%-15s %-7s %9.1f %9.1f %8s  %s" $label $corner [sta::time_sta_ui [$path_end slack]] \
      [sta::time_sta_ui [[lindex $hold_paths 0] slack]] [span $path_end] [get_full_name [$path_end endpoint]]]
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

# CMP_ INPUT REGISTER CLOCK
# On a layout with its clock tree: the clock arrival at the register behind
# cmp_data[0] at its hold check, against the arrival at the register from
# which the port budgets count, read off the expanded path of each corner.
if {$clock_tree} {
  puts $file "\ncmp_ input register clock at the hold check of cmp_data\[0\]"
  puts $file [format "%-7s %11s %11s %9s  %s" corner register_ps budget_ps later_ps register]
  set expanded [file rootname $report]_cmp_clock.txt
  foreach corner $corners {
    report_checks -path_delay min -corner $corner -from [get_ports {cmp_data[0]}] -format full_clock_expanded > $expanded
    set lines [split [read [set stream [open $expanded]]] "\n"]
    close $stream
    set budget ""
    set register ""
    set previous ""
    set capture 0
    foreach line $lines {
      if {[string match "*input external delay*" $line]} { set budget [lindex $previous 1] }
      if {[string match "*data arrival time*" $line]} { set capture 1 }
      if {$capture && [regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+[\^v]\s+(\S+)/CLK\s} $line -> time pin]} {
        set register $time
        set register_name $pin
      }
      if {[string trim $line] ne ""} { set previous $line }
    }
    if {$budget eq "" || $register eq ""} { error "port_timing: no clock arrivals in $expanded" }
    puts $file [format "%-7s %11.1f %11.1f %9.1f  %s" $corner $register $budget [expr {$register - $budget}] $register_name]
  }
}
close $file
