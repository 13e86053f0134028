# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }

# DESIGN
set start [clock milliseconds]
proc seconds {} { format %.1f [expr {([clock milliseconds] - $::start) / 1000.0}] }
read_def $::env(ECO_DEF)
set_thread_count $::env(THREADS)
set stage_dir $::env(STAGE_DIR)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_layer [$tech findLayer $::env(ECO_TOP_LAYER)]
if {$top_layer eq "NULL" || [$top_layer getRoutingLevel] == 0} {
  error "eco_route: $::env(ECO_TOP_LAYER) is no routing layer"
}

# CHANGED NETS
set changed {}
set list_file [open $::env(ECO_NETS)]
foreach name [split [read $list_file] "\n"] {
  set name [string trim $name]
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_route: net $name is not in $::env(ECO_DEF)" }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { error "eco_route: net $name is a special or supply net" }
  dict set changed $name $net
}
close $list_file
if {[dict size $changed] == 0} { error "eco_route: $::env(ECO_NETS) lists no net" }

dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# HELD NETS
# Every other net, clocks included, becomes special, with its shapes as
# special boxes, so that the router keeps it as a fixed obstacle. The
# conversion is made here in the database and not on the DEF text, because
# the shape iterator gives each segment with the end extension and rule
# width that the base has, which a text conversion would have to rebuild
# from the LEF.
set held 0
set held_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set box [$via getBBox]
        odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco_route: [dict size $changed] nets to route, $held nets held with $held_shapes shapes, at [seconds] s"

set instances {}
foreach inst [$block getInsts] {
  dict set instances [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ROUTING
set bottom $::env(MIN_ROUTING_LAYER)
set top $::env(ECO_TOP_LAYER)
set_routing_layers -signal $bottom-$top
global_route -guide_file $stage_dir/eco_route.guide -critical_nets_percentage 0 -verbose
puts "eco_route: global route done at [seconds] s"
set drc_report $stage_dir/eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# CHECKS
if {![file exists $drc_report]} { error "eco_route: the router wrote no report to $drc_report" }
set violations 0
set report [open $drc_report]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} { incr violations }
}
close $report
puts "eco_route: $violations router violations, detailed route done at [seconds] s"
if {$violations > 0} {
  write_def $stage_dir/eco_review.def
  error "eco_route: $violations router violations, see $drc_report"
}

# Antenna repair in the router can add cells, which a metal-only change
# must not have.
if {[llength [$block getInsts]] != [dict size $instances]} {
  error "eco_route: the router changed the instance count from [dict size $instances] to [llength [$block getInsts]]"
}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict get $instances [$inst getName]] ne $now} { error "eco_route: the router changed instance [$inst getName]" }
}

set top_level [$top_layer getRoutingLevel]
dict for {name net} $changed {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {$pins > 1} { error "eco_route: net $name with $pins pins has no wiring" }
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > $top_level} { error "eco_route: net $name has wiring on [$layer getName]" }
  }
}

write_def $::env(ECO_OUT)
