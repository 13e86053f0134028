# SPARE CLUSTERS
# A cluster of spare cells stands at the centre of each cell of a grid of
# about SPARE_PITCH over the rows, unless that centre falls on a macro or its
# halo. The cells go in a few short rows around the centre and are
# legalized with the rest of the design.
set spare_mix {
  NAND2x1_ASAP7_75t_R nand2 4
  NOR2x1_ASAP7_75t_R  nor2  4
  INVx1_ASAP7_75t_R   inv   2
  BUFx2_ASAP7_75t_R   buf   2
  AOI22x1_ASAP7_75t_R aoi22 2
  OAI22x1_ASAP7_75t_R oai22 2
  XOR2x1_ASAP7_75t_R  xor2  2
  XNOR2x1_ASAP7_75t_R xnor2 2
  HB1xp67_ASAP7_75t_R hold  1
  SDFHx1_ASAP7_75t_R  flop  2
}
# Gates whose output is high with low inputs take the high tie, so that
# every spare output rests at the value its inputs give without a change.
set spare_high_inputs {nor2 oai22 xnor2}

set rows_x0 {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$rows_x0 eq {}} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] rows_x0 rows_y0 rows_x1 rows_y1
  }
  set rows_x0 [expr {min($rows_x0, [$box xMin])}]
  set rows_y0 [expr {min($rows_y0, [$box yMin])}]
  set rows_x1 [expr {max($rows_x1, [$box xMax])}]
  set rows_y1 [expr {max($rows_y1, [$box yMax])}]
}
set halo [um $::env(MACRO_HALO)]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# A centre in a pin strip moves out over the strip's nearest edge, as the
# strips must keep their low density.
set strips {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] >= 100.0} continue
  set box [$blockage getBBox]
  lappend strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set pitch [um $::env(SPARE_PITCH)]
set columns [expr {max(1, int(ceil(double(($rows_x1 - $rows_x0)) / $pitch)))}]
set grid_rows [expr {max(1, int(ceil(double(($rows_y1 - $rows_y0)) / $pitch)))}]
set step_x [expr {double(($rows_x1 - $rows_x0)) / $columns}]
set step_y [expr {double(($rows_y1 - $rows_y0)) / $grid_rows}]

proc inside {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $box }
  }
  return {}
}

proc out_of_strips {x y} {
  set strip [inside $::strips $x $y]
  if {$strip eq {}} { return [list $x $y] }
  lassign $strip x0 y0 x1 y1
  set clearance [um 2.0]
  set best {}
  foreach point [list [list [expr {$x0 - $clearance}] $y] [list [expr {$x1 + $clearance}] $y] \
                      [list $x [expr {$y0 - $clearance}]] [list $x [expr {$y1 + $clearance}]]] {
    lassign $point px py
    if {[inside $::keepouts $px $py] ne {} || [inside $::strips $px $py] ne {}} continue
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq {} || $distance < [lindex $best 2]} { set best [list $px $py $distance] }
  }
  if {$best eq {}} { return {} }
  lrange $best 0 1
}

set clusters {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round($rows_x0 + ($column + 0.5) * $step_x)}]
    set y [expr {round($rows_y0 + ($row + 0.5) * $step_y)}]
    if {[inside $keepouts $x $y] ne {}} continue
    set point [out_of_strips $x $y]
    if {$point eq {}} continue
    lappend clusters [list "spare_${column}_${row}" {*}$point]
  }
}

# TIMER CLUSTERS
# The clusters nearest the middle of the tmr_clk registers clock their
# flops from tmr_clk, so that a change in the event timers can take a flop
# without adding a sink to the other tree.
set timer_x 0.0
set timer_y 0.0
set timer_count 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock]} continue
  if {[clock_source $clock_pin] ne "tmr_clk"} continue
  lassign [$inst getLocation] x y
  set timer_x [expr {$timer_x + $x}]
  set timer_y [expr {$timer_y + $y}]
  incr timer_count
}
if {!$timer_count} { error "spares: no tmr_clk register found" }
set timer_x [expr {$timer_x / $timer_count}]
set timer_y [expr {$timer_y / $timer_count}]
set by_distance [lsort -real -index 1 [lmap cluster $clusters {
  lassign $cluster name x y
  list $name [expr {hypot($x - $timer_x, $y - $timer_y)}]
}]]
set timer_clusters [lmap entry [lrange $by_distance 0 [expr {$::env(SPARE_TIMER_CLUSTERS) - 1}]] { lindex $entry 0 }]

# CREATE
set clock_nets {}
foreach port {clk tmr_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "spares: no net on port $port" }
  dict set clock_nets $port [$bterm getNet]
}
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "spares: no scan_en net" }
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cluster_rows 3

set created 0
foreach cluster $clusters {
  lassign $cluster name centre_x centre_y
  set low_net [odb::dbNet_create $block "${name}_low"]
  set high_net [odb::dbNet_create $block "${name}_high"]
  set cells {}
  set low_tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] "${name}_tie_low"]
  [$low_tie findITerm L] connect $low_net
  set high_tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] "${name}_tie_high"]
  [$high_tie findITerm H] connect $high_net
  lappend cells $low_tie $high_tie
  set clock [dict get $clock_nets [expr {$name in $timer_clusters ? "tmr_clk" : "clk"}]]

  foreach {master_name kind count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master "${name}_${kind}_$index"]
      if {$kind eq "flop"} {
        [$inst findITerm CLK] connect $clock
        [$inst findITerm D] connect $low_net
        [$inst findITerm SE] connect $scan_enable
      } else {
        set tie [expr {$kind in $spare_high_inputs ? $high_net : $low_net}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect $tie }
        }
        $inst setDoNotTouch 1
      }
      lappend cells $inst
    }
  }
  foreach tie [list $low_tie $high_tie] { $tie setDoNotTouch 1 }
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1

  # A few short rows around the centre. Legalization takes them to free
  # sites nearby.
  set widths 0
  foreach inst $cells { incr widths [[$inst getMaster] getWidth] }
  set row_width [expr {$widths / $cluster_rows}]
  set x [expr {$centre_x - $row_width / 2}]
  set y [expr {$centre_y - $row_height}]
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    if {$x > $centre_x + $row_width / 2} {
      set x [expr {$centre_x - $row_width / 2}]
      incr y $row_height
    }
    incr created
  }
}
global_connect
puts [format "Spares: %d clusters of %d cells on a %d x %d grid, %.2f x %.2f um, %s on tmr_clk" \
  [llength $clusters] [expr {$created / max(1, [llength $clusters])}] $columns $grid_rows \
  [to_um $step_x] [to_um $step_y] [join $timer_clusters {, }]]
