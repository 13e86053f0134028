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
set top_level [$top_layer getRoutingLevel]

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

# WIRING AS PATHS
# Each path of a wire is kept as its layer, type, rule, points, via and
# patch, with the boxes of its shapes on every layer, so that a path can be
# dropped and the rest encoded again as it was.
set shape [odb::dbShape]
set shape_iterator [odb::dbWireShapeItr]

proc wire_paths {net} {
  set name [$net getName]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set paths {}
  set path {}
  while 1 {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_END_DECODE} {
      if {$path ne {}} { lappend paths $path }
      if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
      set path [dict create layer [$decoder getLayer] type [$decoder getWireType] rule NULL points {} via NULL \
        tech_via 1 rect {} boxes {}]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT} {
      dict lappend path points [$decoder getPoint]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
      dict lappend path points [$decoder getPoint_ext]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA && [dict get $path via] eq "NULL"} {
      dict set path via [$decoder getTechVia]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA && [dict get $path via] eq "NULL"} {
      dict set path via [$decoder getVia]
      dict set path tech_via 0
    } elseif {$opcode == $::odb::dbWireDecoder_RECT && [dict get $path rect] eq {}} {
      dict set path rect [$decoder getRect]
    } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
      dict set path rule [$decoder getRule]
    } else {
      error "eco_route: net $name has wiring of a form that is not kept (opcode $opcode)"
    }
  }

  # The shape iterator walks the wire in the same order, so each path takes
  # the next shapes: a segment for each pair of points, then its via or patch.
  set boxes {}
  $::shape_iterator begin [$net getWire]
  while {[$::shape_iterator next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} { set via [$::shape getVia] }
      set frame [$via getBBox]
      set dx [expr {[$::shape xMin] - [$frame xMin]}]
      set dy [expr {[$::shape yMin] - [$frame yMin]}]
      set parts {}
      foreach box [$via getBoxes] {
        lappend parts [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
      }
      lappend boxes $parts
    } else {
      set layer [[$::shape getTechLayer] getName]
      lappend boxes [list [list $layer [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]]]
    }
  }
  set next 0
  set counted {}
  foreach path $paths {
    set count [expr {max(0, [llength [dict get $path points]] - 1) + ([dict get $path via] ne "NULL") + \
      ([dict get $path rect] ne {})}]
    dict set path boxes [concat {*}[lrange $boxes $next [expr {$next + $count - 1}]]]
    incr next $count
    lappend counted $path
  }
  if {$next != [llength $boxes]} {
    error "eco_route: net $name has $next shapes in its paths and [llength $boxes] in its wire"
  }
  return $counted
}

proc encode_paths {net paths} {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  if {$paths eq {}} return
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach path $paths {
    if {[dict get $path rule] ne "NULL"} {
      $encoder newPath [dict get $path layer] [dict get $path type] [dict get $path rule]
    } else {
      $encoder newPath [dict get $path layer] [dict get $path type]
    }
    foreach point [dict get $path points] { $encoder addPoint {*}$point }
    set via [dict get $path via]
    if {$via ne "NULL"} {
      if {[dict get $path tech_via]} { $encoder addTechVia $via } else { $encoder addVia $via }
    }
    if {[dict get $path rect] ne {}} { $encoder addRect {*}[dict get $path rect] }
  }
  $encoder end
  set written [lmap path [wire_paths $net] { path_key $path }]
  if {$written ne [lmap path $paths { path_key $path }]} {
    error "eco_route: net [$net getName] reads back other paths than were written"
  }
}

proc path_level {path} {
  if {[dict get $path via] ne "NULL"} { return [[[dict get $path via] getTopLayer] getRoutingLevel] }
  return [[dict get $path layer] getRoutingLevel]
}

proc path_key {path} {
  set via [dict get $path via]
  list [[dict get $path layer] getName] [dict get $path points] [expr {$via eq "NULL" ? "" : [$via getName]}] \
    [dict get $path rect] [dict get $path rule]
}

# CONNECTIVITY
# Nodes are paths and pins, each with its boxes, and two nodes touch when
# boxes on one layer overlap or abut. A grid of 1 um cells keeps the pairs
# to compare few.
set cell 1000

proc grid_keys {box} {
  lassign $box layer x0 y0 x1 y1
  set keys {}
  for {set x [expr {$x0 / $::cell}]} {$x <= $x1 / $::cell} {incr x} {
    for {set y [expr {$y0 / $::cell}]} {$y <= $y1 / $::cell} {incr y} { lappend keys $layer,$x,$y }
  }
  return $keys
}

proc touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc neighbours {boxes_of} {
  set grid {}
  dict for {node boxes} $boxes_of {
    foreach box $boxes {
      foreach key [grid_keys $box] { dict lappend grid $key [list $node {*}[lrange $box 1 4]] }
    }
  }
  set found [dict map {node boxes} $boxes_of { list }]
  set pairs {}
  dict for {key entries} $grid {
    set count [llength $entries]
    for {set i 0} {$i < $count} {incr i} {
      set a [lindex $entries $i]
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set b [lindex $entries $j]
        set first [lindex $a 0]
        set second [lindex $b 0]
        if {$first eq $second || [dict exists $pairs $first,$second]} continue
        if {[touch [lrange $a 1 4] [lrange $b 1 4]]} {
          dict set pairs $first,$second 1
          dict set pairs $second,$first 1
          dict lappend found $first $second
          dict lappend found $second $first
        }
      }
    }
  }
  return $found
}

proc reached {graph from gone} {
  set seen [dict create $from 1]
  set queue [list $from]
  while {[llength $queue]} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach other [dict get $graph $node] {
      if {[dict exists $seen $other] || [dict exists $gone $other]} continue
      dict set seen $other 1
      lappend queue $other
    }
  }
  return $seen
}

proc all_reached {graph nodes gone} {
  if {[llength $nodes] < 2} { return 1 }
  set seen [reached $graph [lindex $nodes 0] $gone]
  foreach node $nodes { if {![dict exists $seen $node]} { return 0 } }
  return 1
}

# Takes off, from the nodes next to those already gone, each removable node
# that leads nowhere: one with a single neighbour left, or whose neighbours
# still meet without it, and goes on from its neighbours.
proc take_dead_ends {graph gone frontier removable} {
  while {[llength $frontier]} {
    set node [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {![dict exists $removable $node] || [dict exists $gone $node]} continue
    set live {}
    foreach other [dict get $graph $node] { if {![dict exists $gone $other]} { lappend live $other } }
    if {[llength $live] > 1 && ![all_reached $graph $live [dict merge $gone [dict create $node 1]]]} continue
    dict set gone $node 1
    lappend frontier {*}$live
  }
  return $gone
}

proc pin_boxes {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set boxes {}
    foreach pair [$iterm getGeometries] {
      lassign $pair layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend pins $boxes
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins $boxes
  }
  return $pins
}

# The graph of a net: paths as p<index>, pins as t<index>.
proc net_graph {paths pins} {
  set boxes_of {}
  set index 0
  foreach path $paths { dict set boxes_of p$index [dict get $path boxes]; incr index }
  set index 0
  foreach boxes $pins { dict set boxes_of t$index $boxes; incr index }
  return [neighbours $boxes_of]
}

proc pin_nodes {pins} {
  set nodes {}
  for {set index 0} {$index < [llength $pins]} {incr index} { lappend nodes t$index }
  return $nodes
}

# FOREIGN PINS
# A pin that left a net keeps the base wire of that net on it, which shorts
# the two nets. The pins of every cell that a changed net reaches, other
# than the net's own, are looked up here.
set foreign_grid {}
set seen_instances {}
dict for {name net} $changed {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $seen_instances [$inst getName]]} continue
    dict set seen_instances [$inst getName] 1
    foreach other [$inst getITerms] {
      if {[$other getSigType] in {POWER GROUND}} continue
      set other_net [$other getNet]
      set owner [expr {$other_net eq "NULL" ? "" : [$other_net getName]}]
      foreach pair [$other getGeometries] {
        lassign $pair layer rect
        set box [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        foreach key [grid_keys $box] { dict lappend foreign_grid $key [list $owner {*}[lrange $box 1 4]] }
      }
    }
  }
}

proc on_foreign_pin {name path} {
  foreach box [dict get $path boxes] {
    foreach key [grid_keys $box] {
      if {![dict exists $::foreign_grid $key]} continue
      foreach entry [dict get $::foreign_grid $key] {
        if {[lindex $entry 0] ne $name && [touch [lrange $box 1 4] [lrange $entry 1 4]]} { return 1 }
      }
    }
  }
  return 0
}

# KEEP OR TRIM
# A base path on a pin that left the net shorts the net to that pin, so it
# is taken off, and so is every path that then leads nowhere: one left with
# a single neighbour, or whose neighbours still meet without it. A stub left
# on M1 to M4 would neither short nor open, but it is a dead end that adds
# load and antenna area and fails the wiring check, so the branch goes back
# to its junction. Paths above the top layer are never taken off, even
# where their branch now ends.
set kept {}
set open_pins {}
set above {}
set scratch_count 0
set trimmed_count 0
set emptied_count 0
set trimmed_paths 0
dict for {name net} $changed {
  set pins [pin_boxes $net]
  if {[$net getWire] eq "NULL"} {
    dict set open_pins $name $pins
    incr scratch_count
    continue
  }
  set paths [wire_paths $net]
  set graph [net_graph $paths $pins]
  set gone {}
  set frontier {}
  set removable {}
  for {set index 0} {$index < [llength $paths]} {incr index} {
    set low [expr {[path_level [lindex $paths $index]] <= $top_level}]
    if {$low} { dict set removable p$index 1 }
    if {![on_foreign_pin $name [lindex $paths $index]]} continue
    if {!$low} { error "eco_route: net $name has wiring above $::env(ECO_TOP_LAYER) on a pin that left it" }
    dict set gone p$index 1
    lappend frontier {*}[dict get $graph p$index]
  }
  set gone [take_dead_ends $graph $gone $frontier $removable]
  incr trimmed_paths [dict size $gone]

  set keep {}
  for {set index 0} {$index < [llength $paths]} {incr index} {
    if {[dict exists $gone p$index]} continue
    lappend keep [lindex $paths $index]
    if {[path_level [lindex $paths $index]] > $top_level} { dict set above $name 1 }
  }
  set unreached {}
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set reached 0
    foreach other [dict get $graph t$index] {
      if {[string index $other 0] eq "p" && ![dict exists $gone $other]} { set reached 1 }
    }
    if {!$reached} { lappend unreached [lindex $pins $index] }
  }
  dict set open_pins $name $unreached
  if {$keep eq {}} {
    odb::dbWire_destroy [$net getWire]
    dict set open_pins $name $pins
    incr emptied_count
    continue
  }
  if {[dict size $gone]} { incr trimmed_count }
  dict set kept $name $keep
}

# CROWDED PINS
# Kept paths become FIXED, so that the router joins the new pins to them and
# neither moves nor routes them again. A kept wire can shut in a pin that
# now needs a wire of another net, as tie wires do along the pins of their
# spare cells, so a net with kept paths on the access layers within a track
# of such a pin stays ROUTED, which lets the router move it. This is done
# for whole nets only: with part of a net FIXED, the router moved the rest
# and left FIXED pieces without a connection. The router sees no connection
# above the top layer and would route the lower paths of a net with wiring
# there again, so such a net stays FIXED throughout.
set bottom_layer [$tech findLayer $::env(MIN_ROUTING_LAYER)]
set bottom_level [$bottom_layer getRoutingLevel]
set pitch [$bottom_layer getPitch]
set access_layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] eq "CUT" && [$layer getUpperLayer] ne "NULL"} { set level [[$layer getUpperLayer] getRoutingLevel] }
  if {[$layer getType] in {ROUTING CUT} && $level > 0 && $level <= $bottom_level} { dict set access_layers [$layer getName] 1 }
}
set kept_grid {}
dict for {name paths} $kept {
  foreach path $paths {
    foreach box [dict get $path boxes] {
      if {![dict exists $access_layers [lindex $box 0]]} continue
      foreach key [grid_keys $box] { dict lappend kept_grid $key [list $name {*}[lrange $box 1 4]] }
    }
  }
}
set movable {}
set shut_in {}
dict for {name pins} $open_pins {
  foreach boxes $pins {
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set window [list [expr {$x0 - $pitch}] [expr {$y0 - $pitch}] [expr {$x1 + $pitch}] [expr {$y1 + $pitch}]]
      foreach access [dict keys $access_layers] {
        foreach key [grid_keys [list $access {*}$window]] {
          if {![dict exists $kept_grid $key]} continue
          foreach entry [dict get $kept_grid $key] {
            set owner [lindex $entry 0]
            if {$owner eq $name || ![touch $window [lrange $entry 1 4]]} continue
            if {[dict exists $above $owner]} { dict set shut_in $owner 1 } else { dict set movable $owner 1 }
          }
        }
      }
    }
  }
}
dict for {name paths} $kept {
  if {![dict exists $movable $name]} {
    encode_paths [dict get $changed $name] [lmap path $paths { dict set path type FIXED }]
  } elseif {[llength $paths] != [llength [wire_paths [dict get $changed $name]]]} {
    encode_paths [dict get $changed $name] $paths
  }
}
puts "eco_route: [dict size $kept] nets keep their wiring ($trimmed_count of them trimmed, [dict size $above] with wiring above\
  $::env(ECO_TOP_LAYER), [dict size $movable] left for the router to move); $emptied_count nets trimmed to nothing and\
  $scratch_count without wiring are routed from scratch; $trimmed_paths paths taken off, at [seconds] s"
if {[dict size $shut_in]} {
  puts "eco_route: nets with wiring above $::env(ECO_TOP_LAYER) and kept paths beside a new pin: [dict keys $shut_in]"
}

# HELD NETS
# Every other net, clocks included, becomes special, with its shapes as
# special boxes, so that the router keeps it as a fixed obstacle. The
# conversion is made here in the database and not on the DEF text, because
# the shape iterator gives each segment with the end extension and rule
# width that the base has, which a text conversion would have to rebuild
# from the LEF. A special box keeps no spacing of its net's rule, so the
# metal boxes of nets with a wider rule are noted for the check after the
# route.
set held 0
set held_shapes 0
set ruled_grid {}
set rule_spacing {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set spacing {}
  if {[$net getNonDefaultRule] ne "NULL"} {
    foreach layer_rule [[$net getNonDefaultRule] getLayerRules] {
      set layer [$layer_rule getLayer]
      if {[$layer getRoutingLevel] > $top_level || [$layer_rule getSpacing] <= [$layer getSpacing]} continue
      set name [$layer getName]
      dict set spacing $name [$layer_rule getSpacing]
      if {![dict exists $rule_spacing $name] || [dict get $rule_spacing $name] < [$layer_rule getSpacing]} {
        dict set rule_spacing $name [$layer_rule getSpacing]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set box [$via getBBox]
        set dx [expr {[$shape xMin] - [$box xMin]}]
        set dy [expr {[$shape yMin] - [$box yMin]}]
        odb::dbSBox_create $special_wire $via $dx $dy NONE
        set metal {}
        foreach part [$via getBoxes] {
          lappend metal [list [[$part getTechLayer] getName] [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}] \
            [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]]
        }
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        set metal [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
      foreach box $metal {
        lassign $box name x0 y0 x1 y1
        if {![dict exists $spacing $name]} continue
        set reach [dict get $spacing $name]
        set entry [list [$net getName] {*}$box $reach]
        foreach key [grid_keys [list $name [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] \
          [expr {$y1 + $reach}]]] {
          dict lappend ruled_grid $key $entry
        }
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
proc count_violations {report_path} {
  set count 0
  set report [open $report_path]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} { incr count }
  }
  close $report
  return $count
}

proc route_round {round} {
  file delete -force $::drc_report
  detailed_route -output_drc $::drc_report -bottom_routing_layer $::bottom -top_routing_layer $::top -verbose 1
  if {![file exists $::drc_report]} { error "eco_route: the router wrote no report to $::drc_report" }
  set violations [count_violations $::drc_report]
  puts "eco_route: $violations router violations after round $round, at [seconds] s"
  return $violations
}

set bottom $::env(MIN_ROUTING_LAYER)
set top $::env(ECO_TOP_LAYER)
set drc_report $stage_dir/eco_drc.rpt
set_routing_layers -signal $bottom-$top
global_route -guide_file $stage_dir/eco_route.guide -critical_nets_percentage 0 -verbose
puts "eco_route: global route done at [seconds] s"

# A FIXED kept net can leave the router no clean way into a new pin beside
# it. Such a net, if it has no wiring above the top layer, is made ROUTED and
# the route is run again, at most twice.
set round 1
set violations [route_round $round]
while {$violations > 0} {
  set released {}
  set report [open $drc_report]
  while {[gets $report line] >= 0} {
    if {![string match "*srcs:*" $line]} continue
    foreach word [split $line] {
      if {![string match net:* $word]} continue
      set name [string range $word 4 end]
      if {[dict exists $kept $name] && ![dict exists $above $name] && ![dict exists $movable $name]} {
        dict set released $name 1
      }
    }
  }
  close $report
  if {$round == 3 || [dict size $released] == 0} {
    write_def $stage_dir/eco_review.def
    error "eco_route: $violations router violations, see $drc_report"
  }
  dict for {name unused} $released {
    set net [dict get $changed $name]
    encode_paths $net [lmap path [wire_paths $net] { dict set path type ROUTED }]
    dict set movable $name 1
  }
  incr round
  puts "eco_route: nets made ROUTED for round $round: [dict keys $released]"
  set violations [route_round $round]
}

# RULE SPACING
# The router keeps the wider spacing of a clock rule only while it routes
# the clock itself, so new wire can come closer to a held clock wire than
# its rule allows. A changed net that does loses what was added to it and
# is routed once more under a rule of its own, with the widths of the
# layers and the largest clock spacing, which is then taken off again.
proc ruled_intrusions {name} {
  set net [dict get $::changed $name]
  if {[$net getWire] eq "NULL"} { return 0 }
  set count 0
  foreach path [wire_paths $net] {
    foreach box [dict get $path boxes] {
      lassign $box layer x0 y0 x1 y1
      set owners {}
      foreach key [grid_keys $box] {
        if {![dict exists $::ruled_grid $key]} continue
        foreach entry [dict get $::ruled_grid $key] {
          lassign $entry owner ruled_layer u0 v0 u1 v1 spacing
          if {$ruled_layer ne $layer} continue
          set dx [expr {max(0, $u0 - $x1, $x0 - $u1)}]
          set dy [expr {max(0, $v0 - $y1, $y0 - $v1)}]
          if {$dx * $dx + $dy * $dy < $spacing * $spacing} { dict set owners $owner 1 }
        }
      }
      if {[dict size $owners]} {
        puts "eco_route: net $name on $layer at ($x0 $y0) ($x1 $y1) lies within the rule spacing of [dict keys $owners]"
        incr count
      }
    }
  }
  return $count
}

# A round under the rule can move other changed nets that the router may
# still move, so the rounds go on, each adding the nets that now lie too
# close, up to four, and every spaced net keeps the rule until the last.
set spaced {}
set close {}
dict for {name net} $changed { if {[ruled_intrusions $name]} { lappend close $name } }
set spacing_rounds 0
while {[llength $close]} {
  if {$spacing_rounds == 4} { error "eco_route: nets within the rule spacing of a clock wire after round $round: $close" }
  incr spacing_rounds
  if {$spacing_rounds == 1} {
    set spacing_rule [odb::dbTechNonDefaultRule_create $block eco_spacing]
    dict for {layer_name spacing} $rule_spacing {
      set layer [$tech findLayer $layer_name]
      set layer_rule [odb::dbTechLayerRule_create $spacing_rule $layer]
      $layer_rule setWidth [$layer getWidth]
      $layer_rule setSpacing $spacing
    }
  }
  foreach name $close {
    set net [dict get $changed $name]
    set left {}
    if {[dict exists $kept $name]} {
      foreach path [dict get $kept $name] { dict incr left [path_key $path] }
    }
    set paths {}
    foreach path [wire_paths $net] {
      set key [path_key $path]
      if {![dict exists $left $key] || [dict get $left $key] == 0} continue
      dict incr left $key -1
      lappend paths $path
    }
    encode_paths $net $paths
    $net setNonDefaultRule $spacing_rule
    if {$name ni $spaced} { lappend spaced $name }
  }
  incr round
  puts "eco_route: nets routed again for round $round under the clock spacing: $close"
  set violations [route_round $round]
  if {$violations > 0} {
    write_def $stage_dir/eco_review.def
    error "eco_route: $violations router violations, see $drc_report"
  }
  set close {}
  dict for {name net} $changed { if {[ruled_intrusions $name]} { lappend close $name } }
}
foreach name $spaced {
  set net [dict get $changed $name]
  $net setNonDefaultRule NULL
  if {[$net getWire] ne "NULL"} { encode_paths $net [lmap path [wire_paths $net] { dict set path rule NULL }] }
}

# CHECKS
# Antenna repair in the router can add cells, which a metal-only change
# must not have.
if {[llength [$block getInsts]] != [dict size $instances]} {
  error "eco_route: the router changed the instance count from [dict size $instances] to [llength [$block getInsts]]"
}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict get $instances [$inst getName]] ne $now} { error "eco_route: the router changed instance [$inst getName]" }
}

# ADDED WIRING
# Where the router did not see a connection above the top layer, it joins
# the pieces below it again beside the kept wire, which closes a ring. Each
# added via, or added wire of a track or longer, that does not touch a pin
# and without which the pins and kept paths still meet is taken off, last
# routed first, and with it the added paths that then lead nowhere. Short
# stubs, patches and the ways into pins stay unless their branch goes,
# because the router put them there for area and access. Every net must
# then hold its pins and all of its paths in one piece.
set extended 0
set moved_count 0
set moved_paths 0
set pruned_paths 0
set pruned_nets {}
dict for {name net} $changed {
  set pins [pin_boxes $net]
  if {[$net getWire] eq "NULL"} {
    if {[llength $pins] > 1} { error "eco_route: net $name with [llength $pins] pins has no wiring" }
    continue
  }
  set base {}
  set added {}
  set left {}
  if {[dict exists $kept $name]} {
    foreach path [dict get $kept $name] { dict incr left [path_key $path] }
  }
  foreach path [wire_paths $net] {
    set key [path_key $path]
    if {[dict exists $left $key] && [dict get $left $key] > 0} {
      dict incr left $key -1
      lappend base $path
    } else {
      lappend added $path
      if {[path_level $path] > $top_level} { error "eco_route: net $name has new wiring on [[dict get $path layer] getName]" }
    }
  }
  set moved 0
  dict for {key count} $left { incr moved $count }
  if {$moved && ![dict exists $movable $name]} { error "eco_route: the router moved FIXED wiring of net $name" }
  if {$moved} {
    incr moved_count
    incr moved_paths $moved
  }

  set paths [concat $base $added]
  set graph [net_graph $paths $pins]
  set terminals [pin_nodes $pins]
  if {![all_reached $graph $terminals {}]} { error "eco_route: net $name is open after routing" }
  set gone {}
  set first_added [llength $base]
  set removable {}
  for {set index $first_added} {$index < [llength $paths]} {incr index} { dict set removable p$index 1 }
  set anchors $terminals
  for {set index 0} {$index < $first_added} {incr index} { lappend anchors p$index }
  for {set index [expr {[llength $paths] - 1}]} {$index >= $first_added} {incr index -1} {
    set path [lindex $paths $index]
    if {[dict exists $gone p$index] || [dict get $path rect] ne {}} continue
    if {[dict get $path via] eq "NULL"} {
      lassign [lindex [dict get $path points] 0] x0 y0
      lassign [lindex [dict get $path points] end] x1 y1
      if {abs($x1 - $x0) + abs($y1 - $y0) < $pitch} continue
    }
    if {[lsearch -glob [dict get $graph p$index] t*] >= 0} continue
    set trial [dict merge $gone [dict create p$index 1]]
    if {![all_reached $graph $anchors $trial]} continue
    set gone [take_dead_ends $graph $trial [dict get $graph p$index] $removable]
  }
  set nodes {}
  for {set index 0} {$index < [llength $paths]} {incr index} { if {![dict exists $gone p$index]} { lappend nodes p$index } }
  if {$terminals ne {} && ![all_reached $graph [concat $terminals $nodes] $gone]} {
    error "eco_route: net $name has wiring apart from its pins after routing"
  }

  # The base paths go back in their own order and type, the added ones after them.
  set final {}
  set matched {}
  foreach path $base { dict incr matched [path_key $path] }
  if {[dict exists $kept $name]} {
    foreach path [dict get $kept $name] {
      set key [path_key $path]
      if {![dict exists $matched $key] || [dict get $matched $key] == 0} continue
      dict incr matched $key -1
      lappend final $path
    }
  }
  for {set index $first_added} {$index < [llength $paths]} {incr index} {
    if {![dict exists $gone p$index]} { lappend final [lindex $paths $index] }
  }
  if {[dict exists $kept $name] || [dict size $gone]} { encode_paths $net $final }
  if {[dict exists $kept $name] && [llength $final] > [llength $base]} { incr extended }
  if {[dict size $gone]} {
    incr pruned_paths [dict size $gone]
    lappend pruned_nets $name
  }
}
puts "eco_route: of [dict size $kept] kept nets, $extended extended, $moved_count with $moved_paths paths moved by the router;\
  [llength $pruned_nets] nets lost $pruned_paths added paths again; every changed net connected, at [seconds] s"

# Taking wire off cannot bring wires closer, but it can leave an end short
# of area, so the area of the nets that lost added paths is checked again.
if {[llength $pruned_nets]} {
  set box [[[dict get $changed [lindex $pruned_nets 0]] getWire] getBBox]
  set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach name $pruned_nets {
    set box [[[dict get $changed $name] getWire] getBBox]
    lassign $area x0 y0 x1 y1
    set area [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] \
      [expr {max($y1, [$box yMax])}]]
  }
  lassign $area x0 y0 x1 y1
  set report_path $stage_dir/eco_drc_pruned.rpt
  set area [list [expr {$x0 - $cell}] [expr {$y0 - $cell}] [expr {$x1 + $cell}] [expr {$y1 + $cell}]]
  drt::check_drc -output_file $report_path -box $area
  set violations [count_violations $report_path]
  if {$violations > 0} { error "eco_route: $violations violations after taking added paths off, see $report_path" }
  puts "eco_route: no violation around the [llength $pruned_nets] nets that lost added paths, at [seconds] s"
}

write_def $::env(ECO_OUT)
