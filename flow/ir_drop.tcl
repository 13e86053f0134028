source flow/setup.tcl
set out_dir $::env(IR_DIR)
file mkdir $out_dir

# The platform gives M8 and M9 no resistance, which stops the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# INSTANCE POWER
# Each instance takes the power that a reference layout's sign-off gave the
# instance of the same name, macros with their assumed power added. Cells of
# the reference that this layout does not have yet, such as the clock tree
# and hold buffers, have their power spread over the placed cells by area.
# A layout whose macros replace the reference's names, in IR_SPLIT, the
# instances that share each reference macro's power equally.
array set assumed_mw $::env(IR_MACRO_MW)
array set split [expr {[info exists ::env(IR_SPLIT)] ? $::env(IR_SPLIT) : {}}]
set powers [open $::env(IR_POWERS)]
gets $powers header
if {[lrange [split $header "\t"] 0 1] ne {instance cell} || [lindex [split $header "\t"] end] ne "total_w"} {
  error "ir_drop: $::env(IR_POWERS) has no instance, cell and total_w columns"
}
set matched 0.0
set missing 0.0
set counted 0
while {[gets $powers line] >= 0} {
  lassign [split $line "\t"] name cell
  set watts [lindex [split $line "\t"] end]
  if {[info exists assumed_mw($cell)]} { set watts [expr {$watts + $assumed_mw($cell) * 1e-3}] }
  set inst [$block findInst $name]
  if {$inst eq "NULL" && [info exists split($name)]} {
    foreach part $split($name) {
      set inst [$block findInst $part]
      if {$inst eq "NULL"} { error "ir_drop: no instance $part to take a share of $name" }
      set power($inst) [expr {$watts / [llength $split($name)]}]
    }
    set matched [expr {$matched + $watts}]
    incr counted
    continue
  }
  if {$inst eq "NULL"} {
    set missing [expr {$missing + $watts}]
    continue
  }
  set power($inst) $watts
  set matched [expr {$matched + $watts}]
  incr counted
}
close $powers

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
set per_um2 [expr {$missing / $cell_area}]
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set watts [expr {[info exists power($inst)] ? $power($inst) : 0.0}]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    set watts [expr {$watts + $per_um2 * [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total [expr {$total + $watts}]
}

# SUPPLY
# Bumps of both rails in a checkerboard, each rail's 50 um apart, with
# 16 um pads.
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
set_pdnsim_source_settings -bump_dx 25 -bump_dy 25 -bump_size 16 -bump_interval 2

set summary [open $out_dir/summary.txt w]
puts $summary [format "power_mw %.2f matched_mw %.2f spread_mw %.2f instances %d" \
  [expr {$total * 1e3}] [expr {$matched * 1e3}] [expr {$missing * 1e3}] $counted]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type BUMPS -voltage_file $out_dir/$net.voltage.csv \
    -error_file $out_dir/$net.errors.txt
}
close $summary
