set corners {slow typical fast}
source flow/setup.tcl
source flow/scan.tcl
set stage_dir $::env(STAGE_DIR)
set ::clock_tree_built 1

# The change is routed on M2 to M4 alone, so its wires are estimated with
# those layers' resistance and capacitance, not the average of M2 to M7.
set_wire_rc -signal -layers {M2 M3 M4}
set_propagated_clock [all_clocks]

# BASE NAMES
# Registers are found by their RTL names, which synthesis keeps ahead of a
# suffix of its own, with their brackets escaped.
set by_register {}
foreach inst [$block getInsts] {
  regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} register
  dict set by_register $register $inst
}
proc base_inst {name} {
  if {![dict exists $::by_register $name]} { error "eco: no instance $name in the base" }
  dict get $::by_register $name
}
proc base_pin {name pin} {
  set iterm [[base_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
  return $iterm
}
proc read_table {path} {
  set rows {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend rows [split $line "\t"]
  }
  close $file
  return $rows
}

# PATCH NETLIST
# Cells of the patch, each with its master and its pins' nets.
set netlist [read [open $::env(ECO_NETLIST)]]
set patch_cells {}
set inputs {}
set outputs {}
foreach {all direction range names} [regexp -all -inline {\n\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);} $netlist] {
  foreach name [split [string map {" " ""} $names] ","] {
    if {$range eq ""} {
      set bits [list $name]
    } else {
      regexp {\[(\d+):(\d+)\]} $range -> high low
      set bits {}
      for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$name\[$bit\]" }
    }
    foreach bit $bits { if {$direction eq "input"} { lappend inputs $bit } else { lappend outputs $bit } }
  }
}
foreach {all master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_R)\s+(\S+)\s*\(([^;]*)\);} $netlist] {
  set connections {}
  foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^)]+)\)} $pins] {
    dict set connections $pin [string trim $net]
  }
  lappend patch_cells [list $name $master $connections]
}
puts "ECO: patch of [llength $patch_cells] gates, [llength $inputs] inputs, [llength $outputs] outputs"

# SPARES
# A spare is free while every input is on its cluster's tie nets. Flops on
# tmr_clk are kept for that domain.
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster]} continue
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} continue
  set tied 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^spare_\d+_\d+_(low|high)$} [$net getName]]} { set tied 0 }
  }
  if {!$tied} continue
  if {[string match SDF* $master] && [clock_source [$inst findITerm CLK]] ne "clk"} continue
  dict lappend free $master $inst
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# SUBSTITUTES
# A spare of another type can take a gate's function with some inputs on
# its cluster's tie nets, so that a cluster's INV, NAND2 and NOR2 are not
# the only ones of their kind. Each entry maps the spare's pins to the
# gate's inputs or to a tie.
set substitutes {
  INVx1_ASAP7_75t_R {
    INVx1_ASAP7_75t_R   {A A}
    NAND2x1_ASAP7_75t_R {A A B A}
    NOR2x1_ASAP7_75t_R  {A A B A}
    XOR2x1_ASAP7_75t_R  {A A B high}
    XNOR2x1_ASAP7_75t_R {A A B low}
    AOI22x1_ASAP7_75t_R {A1 A A2 high B1 low B2 low}
    OAI22x1_ASAP7_75t_R {A1 A A2 low B1 high B2 high}
  }
  NAND2x1_ASAP7_75t_R {
    NAND2x1_ASAP7_75t_R {A A B B}
    AOI22x1_ASAP7_75t_R {A1 A A2 B B1 low B2 low}
    OAI22x1_ASAP7_75t_R {A1 A A2 low B1 B B2 low}
  }
  NOR2x1_ASAP7_75t_R {
    NOR2x1_ASAP7_75t_R  {A A B B}
    OAI22x1_ASAP7_75t_R {A1 A A2 B B1 high B2 high}
    AOI22x1_ASAP7_75t_R {A1 A A2 high B1 B B2 high}
  }
  BUFx2_ASAP7_75t_R {
    BUFx2_ASAP7_75t_R   {A A}
    XOR2x1_ASAP7_75t_R  {A A B low}
    XNOR2x1_ASAP7_75t_R {A A B high}
  }
  XOR2x1_ASAP7_75t_R      {XOR2x1_ASAP7_75t_R {A A B B}}
  XNOR2x1_ASAP7_75t_R     {XNOR2x1_ASAP7_75t_R {A A B B}}
  AOI22x1_ASAP7_75t_R     {AOI22x1_ASAP7_75t_R {A1 A1 A2 A2 B1 B1 B2 B2}}
  OAI22x1_ASAP7_75t_R     {OAI22x1_ASAP7_75t_R {A1 A1 A2 A2 B1 B1 B2 B2}}
  SDFHx1_ASAP7_75t_R      {SDFHx1_ASAP7_75t_R {D D}}
}
proc take_nearest {function x y} {
  set best {}
  set best_distance 0
  foreach master [dict keys [dict get $::substitutes $function]] {
    if {![dict exists $::free $master]} continue
    foreach inst [dict get $::free $master] {
      lassign [centre $inst] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} { error "eco: no free spare left for $function" }
  take_spare $best
  return $best
}
proc take_spare {inst} {
  set master [[$inst getMaster] getName]
  set spares [dict get $::free $master]
  set index [lsearch -exact $spares $inst]
  dict set ::free $master [lreplace $spares $index $index]
}
proc give_spare {inst} {
  dict lappend ::free [[$inst getMaster] getName] $inst
}

# NETS OF THE PATCH PORTS
# An input port reads an existing net: a register's output, a pin's net, or
# the net on a D pin before the change. An output port gets a net of its
# own, to which its D pin moves.
set port_net {}
set moved_pins {}
foreach row [read_table $::env(ECO_TAPS)] {
  lassign $row port register pin
  set iterm [base_pin $register $pin]
  if {$port in $inputs} {
    dict set port_net $port [$iterm getNet]
  } elseif {$port in $outputs} {
    dict set moved_pins $port $iterm
  } else {
    error "eco: $port is not a port of the patch"
  }
}

# SPARE FLOPS
# The change's registers bind to free spare flops on clk and move with the
# gates below. A flop keeps its scan chain, so its QN net is the chain's.
set flop_master SDFHx1_ASAP7_75t_R
set flop_ports {}
set bound {}
# A flop that does not move stays at the spare nearest its anchor: the
# drop's first register beside stage B and its second at the decoder, so
# that the crossing has its own cycle.
set held_cells {}
foreach row [read_table $::env(ECO_FLOPS)] {
  lassign $row register near qn_port d_port moves
  if {$moves eq "no"} { dict set held_cells "flop:$register" 1 }
  lassign [centre [base_inst $near]] x y
  set name "flop:$register"
  lappend patch_cells [list $name $flop_master [dict create QN $qn_port D $d_port]]
  dict set flop_ports $qn_port $name
  dict set flop_ports $d_port $name
  dict set bound $name [take_nearest $flop_master $x $y]
}
foreach port $inputs {
  if {![dict exists $port_net $port] && ![dict exists $flop_ports $port]} { error "eco: input $port has no net" }
}
foreach port $outputs {
  if {![dict exists $moved_pins $port] && ![dict exists $flop_ports $port]} { error "eco: output $port has no pin" }
}

# PLACES
# Each port's place is its register or pin. The gates first take the nearest
# free spare of their type to the middle of what they connect, nearest the
# decoder first, and then move to other free spares or swap with bound
# gates of their type while that shortens the patch's wires.
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
  }
  error "eco: net [$net getName] has no driver"
}
set fixed_point {}
dict for {port net} $port_net { dict set fixed_point $port [driver_point $net] }
dict for {port iterm} $moved_pins { dict set fixed_point $port [centre [$iterm getInst]] }
set cell_nets {}
set net_cells {}
foreach cell $patch_cells {
  lassign $cell name master connections
  dict for {pin net} $connections {
    dict lappend cell_nets $name $net
    dict lappend net_cells $net $name
  }
}

set place {}
foreach cell $patch_cells {
  dict set place [lindex $cell 0] [centre [base_inst u_cfg_decode.payload[40]]]
}
for {set round 0} {$round < 30} {incr round} {
  foreach cell $patch_cells {
    set name [lindex $cell 0]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach net [dict get $cell_nets $name] {
      set points [lmap other [dict get $net_cells $net] { if {$other eq $name} continue; dict get $place $other }]
      if {[dict exists $fixed_point $net]} { lappend points [dict get $fixed_point $net] [dict get $fixed_point $net] }
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr count
      }
    }
    if {$count} { dict set place $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]] }
  }
}
lassign [centre [base_inst u_cfg_decode.payload[40]]] decoder_x decoder_y
set order [lsort -integer -index 1 [lmap cell $patch_cells {
  lassign $cell name
  lassign [dict get $place $name] x y
  list $name [expr {abs($x - $decoder_x) + abs($y - $decoder_y)}]
}]]
foreach entry $order {
  set name [lindex $entry 0]
  if {[dict exists $bound $name]} continue
  set cell [lsearch -inline -index 0 $patch_cells $name]
  lassign [dict get $place $name] x y
  dict set bound $name [take_nearest [lindex $cell 1] $x $y]
}

proc net_length {net} {
  set xs {}
  set ys {}
  foreach other [dict get $::net_cells $net] {
    lassign [centre [dict get $::bound $other]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[dict exists $::fixed_point $net]} {
    lassign [dict get $::fixed_point $net] x y
    lappend xs $x
    lappend ys $y
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
# A net's length counts by its weight, which timing raises on the nets of
# late paths.
set weight {}
proc cells_length {names} {
  set nets {}
  foreach name $names { foreach net [dict get $::cell_nets $name] { dict set nets $net 1 } }
  set total 0.0
  foreach net [dict keys $nets] {
    set factor [expr {[dict exists $::weight $net] ? [dict get $::weight $net] : 1.0}]
    set total [expr {$total + $factor * [net_length $net]}]
  }
  return $total
}
set masters {}
foreach cell $patch_cells { dict set masters [lindex $cell 0] [lindex $cell 1] }
proc total_length {} {
  set total 0
  foreach net [dict keys $::net_cells] { incr total [net_length $net] }
  return $total
}
proc improve_binding {round} {
  global patch_cells masters bound free substitutes
  for {set pass 0} {$pass < 6} {incr pass} {
    set improved 0
    foreach cell $patch_cells {
      set name [lindex $cell 0]
      if {[dict exists $::held_cells $name]} continue
      set function [dict get $masters $name]
      set here [dict get $bound $name]
      set before [cells_length [list $name]]
      set best {}
      set best_gain 0
      # Free spares that can take the function
      foreach master [dict keys [dict get $substitutes $function]] {
        if {![dict exists $free $master]} continue
        foreach spare [dict get $free $master] {
          dict set bound $name $spare
          set gain [expr {$before - [cells_length [list $name]]}]
          if {$gain > $best_gain} { set best_gain $gain; set best [list move $spare] }
        }
      }
      dict set bound $name $here
      # Bound cells of the same function
      foreach other [dict keys $bound] {
        if {$other eq $name || [dict get $masters $other] ne $function || [dict exists $::held_cells $other]} continue
        set there [dict get $bound $other]
        set pair_before [cells_length [list $name $other]]
        dict set bound $name $there
        dict set bound $other $here
        set gain [expr {$pair_before - [cells_length [list $name $other]]}]
        dict set bound $name $here
        dict set bound $other $there
        if {$gain > $best_gain} { set best_gain $gain; set best [list swap $other] }
      }
      if {$best eq {}} continue
      incr improved
      lassign $best kind target
      if {$kind eq "move"} {
        take_spare $target
        give_spare $here
        dict set bound $name $target
      } else {
        set there [dict get $bound $target]
        dict set bound $target $here
        dict set bound $name $there
      }
    }
    puts [format "ECO: round %d, patch wires %.0f um after pass %d, %d gates moved" $round [to_um [total_length]] $pass $improved]
    if {!$improved} break
  }
}

# CONNECT
# Internal nets of the patch are new, named eco_ after the patch's own.
proc patch_net {name} {
  if {[dict exists $::port_net $name]} { return [dict get $::port_net $name] }
  set base_name "eco_[string map {\[ _ \] {} _ {}} $name]"
  set net [$::block findNet $base_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $base_name]
    dict set ::port_net $name $net
  }
  return $net
}
proc release_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $kept
}
set changed_nets {}
dict for {port iterm} $moved_pins {
  set old [$iterm getNet]
  if {$old ne "NULL"} { dict set changed_nets [$old getName] 1 }
  release_tie $iterm
  set net [patch_net $port]
  $iterm connect $net
  dict set changed_nets [$net getName] 1
}

# A spare that a round gives back takes its tie nets again.
set tie_of {}
proc connect_patch {{only {}}} {
  global patch_cells bound tie_of port_net
  foreach cell $patch_cells {
    lassign $cell name master connections
    if {![string match flop:* $name]} continue
    dict set port_net [dict get $connections QN] [[[dict get $bound $name] findITerm QN] getNet]
  }
  foreach cell $patch_cells {
    lassign $cell name master connections
    if {[llength $only] && $name ni $only} continue
    set inst [dict get $bound $name]
    set flop [string match flop:* $name]
    if {!$flop} { $inst setDoNotTouch 0 }
    set spare_master [[$inst getMaster] getName]
    set pins [dict get $::substitutes $master $spare_master]
    if {!$flop} { lappend pins Y Y }
    regexp {^(spare_\d+_\d+)_} [$inst getName] -> cluster
    foreach {pin source} $pins {
      if {$flop && $pin eq "QN"} continue
      set iterm [$inst findITerm $pin]
      switch $source {
        low     { set net [$::block findNet ${cluster}_low] }
        high    { set net [$::block findNet ${cluster}_high] }
        default { set net [patch_net [dict get $connections $source]] }
      }
      if {[$iterm getNet] eq $net} continue
      if {![dict exists $tie_of [$inst getName] $pin]} {
        set original [$iterm getNet]
        dict set tie_of [$inst getName] $pin [expr {$original eq "NULL" ? "" : $original}]
      }
      if {[$iterm getNet] ne "NULL"} { release_tie $iterm }
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm connect $net
      $net setDoNotTouch $kept
    }
    if {!$flop} { $inst setDoNotTouch 1 }
  }
}
proc release_patch {} {
  global tie_of block
  dict for {name pins} $tie_of {
    set inst [$block findInst $name]
    set flop [string match SDF* [[$inst getMaster] getName]]
    if {!$flop} { $inst setDoNotTouch 0 }
    dict for {pin net} $pins {
      set iterm [$inst findITerm $pin]
      if {$net eq ""} {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        continue
      }
      if {[$iterm getNet] eq $net} continue
      release_tie $iterm
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm connect $net
      $net setDoNotTouch $kept
    }
    if {!$flop} { $inst setDoNotTouch 1 }
  }
}

# ROUNDS
# Each round binds, times the bound patch on the placement estimate at the
# slow corner and weighs each patch net by how late its driver's paths are,
# so that the next round keeps the late paths short.
# The change's endpoints are the moved D pins and those of the bound flops.
proc change_endpoints {} {
  set pins {}
  dict for {port iterm} $::moved_pins { lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
  foreach cell $::patch_cells {
    if {[string match flop:* [lindex $cell 0]]} { lappend pins [get_pins [[dict get $::bound [lindex $cell 0]] getName]/D] }
  }
  return $pins
}
set rounds $::env(ECO_ROUNDS)
for {set round 0} {$round < $rounds} {incr round} {
  improve_binding $round
  connect_patch
  estimate_parasitics -placement
  set worst [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -corner slow -to [change_endpoints]] 0] slack]]
  puts [format "ECO: round %d, setup %.1f ps at slow on the change's endpoints" $round $worst]
  if {$round == 0 || $worst > $best_worst} {
    set best_worst $worst
    set best_binding [list $bound $free]
  }
  if {$round == $rounds - 1} break
  foreach cell $patch_cells {
    lassign $cell name master connections
    set inst [dict get $bound $name]
    set output [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
    set paths [find_timing_paths -path_delay max -corner slow -through [get_pins [$inst getName]/[[$output getMTerm] getName]]]
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    foreach net [dict get $cell_nets $name] {
      set factor [expr {1.0 + 60.0 * exp(($worst - $slack) / 100.0)}]
      if {![dict exists $weight $net] || [dict get $weight $net] < $factor} { dict set weight $net $factor }
    }
  }
  release_patch
}
# The best round is kept.
release_patch
lassign $best_binding bound free
connect_patch
estimate_parasitics -placement
puts [format "ECO: best round kept, setup %.1f ps at slow" $best_worst]

# SLEW
# A long patch net on an x1 spare gives its loads slow transitions, so a
# net whose estimate leaves any load over the margin gets a spare buffer
# halfway to its loads. A patch gate's net hands the buffer all its loads, and
# a net of the base only the patch's loads. The rounds end when no load is
# over the margin, or fail after four.
set slew_margin $::env(ECO_SLEW_PS)
set buffers 0
proc late_slew_nets {} {
  global patch_cells bound slew_margin
  set nets {}
  foreach cell $patch_cells {
    set inst [dict get $bound [lindex $cell 0]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
      set net [$iterm getNet]
      if {[regexp {^spare_\d+_\d+_(low|high)$} [$net getName]]} continue
      set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
      if {$slew > $slew_margin} { dict set nets [$net getName] $net }
    }
  }
  return $nets
}
proc buffer_net {net} {
  global patch_cells bound port_net block
  set driver {}
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver eq ""} { error "eco: net [$net getName] has no driver to buffer" }
  # A spare flop's QN net is also its scan chain, whose next register stays
  # where it is, so only a patch gate hands over all of its loads.
  set patch_insts [lmap cell $patch_cells { dict get $bound [lindex $cell 0] }]
  set patch_gates [lmap cell $patch_cells { if {[string match flop:* [lindex $cell 0]]} continue; dict get $bound [lindex $cell 0] }]
  set from_patch [expr {[$driver getInst] in $patch_gates}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {$from_patch || [$iterm getInst] in $patch_insts} { lappend loads $iterm }
  }
  set name "slew_buffer_$::buffers"
  incr ::buffers
  # Halfway between the driver and the middle of the loads it takes over.
  lassign [centre [$driver getInst]] x y
  set load_x 0
  set load_y 0
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] lx ly
    incr load_x $lx
    incr load_y $ly
  }
  set x [expr {($x + $load_x / [llength $loads]) / 2}]
  set y [expr {($y + $load_y / [llength $loads]) / 2}]
  set inst [take_nearest BUFx2_ASAP7_75t_R $x $y]
  dict set port_net "net:[$net getName]" $net
  dict set bound $name $inst
  lappend patch_cells [list $name BUFx2_ASAP7_75t_R [dict create A "net:[$net getName]" Y $name]]
  set output [patch_net $name]
  # The loads' own entries follow, so that a later connection keeps them
  # on the buffer.
  set cell_of {}
  foreach cell $patch_cells { dict set cell_of [dict get $bound [lindex $cell 0]] [lindex $cell 0] }
  foreach iterm $loads {
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    $load setDoNotTouch $kept
    if {![dict exists $cell_of $load]} continue
    set index [lsearch -index 0 $patch_cells [dict get $cell_of $load]]
    lassign [lindex $patch_cells $index] cell_name function connections
    set spare_pin [[$iterm getMTerm] getName]
    if {[string match flop:* $cell_name]} {
      set function_pins [list $spare_pin]
    } else {
      set function_pins {}
      foreach {pin source} [dict get $::substitutes $function [[$load getMaster] getName]] {
        if {$pin eq $spare_pin} { lappend function_pins $source }
      }
    }
    foreach function_pin $function_pins { dict set connections $function_pin $name }
    lset patch_cells $index [list $cell_name $function $connections]
  }
  connect_patch [list $name]
}
for {set round 0} {1} {incr round} {
  estimate_parasitics -placement
  set late [late_slew_nets]
  if {![dict size $late]} break
  if {$round == 4} { error "eco: [dict size $late] patch nets still give a load over $slew_margin ps of slew" }
  puts "ECO: slew round $round, buffers on [dict keys $late]"
  dict for {name net} $late { buffer_net $net }
}
puts "ECO: $buffers spare buffers against slew"
estimate_parasitics -placement

foreach cell $patch_cells {
  lassign $cell name master connections
  foreach iterm [[dict get $bound $name] getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
    dict set changed_nets [[$iterm getNet] getName] 1
  }
}
dict for {name pins} $tie_of { dict for {pin net} $pins { if {$net ne ""} { dict set changed_nets [$net getName] 1 } } }

# Every changed net must have exactly one driver.
foreach name [dict keys $changed_nets] {
  set drivers 0
  set net [$block findNet $name]
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { incr drivers } }
  incr drivers [llength [$net getBTerms]]
  if {$drivers != 1} { error "eco: net $name has $drivers drivers" }
}

# BOUND TIMING
# Before routing, every net on its placement estimate, at each corner, on
# the endpoints of the change.
set endpoints [change_endpoints]
set report [open $stage_dir/bound_timing.txt w]
puts $report "corner\tsetup_ps\thold_ps"
foreach corner $corners {
  set setup [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -corner $corner -to $endpoints] 0] slack]]
  set hold [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -corner $corner -to $endpoints] 0] slack]]
  puts $report [format "%s\t%.1f\t%.1f" $corner $setup $hold]
  puts [format "ECO bound: %s setup %.1f ps, hold %.1f ps on the change's endpoints" $corner $setup $hold]
}
close $report
report_checks -path_delay max -corner slow -to $endpoints -group_path_count 5 -format full_clock_expanded > $stage_dir/bound_setup_slow.txt
report_checks -path_delay min -corner fast -to $endpoints -group_path_count 5 -format full_clock_expanded > $stage_dir/bound_hold_fast.txt

# SPARES TAKEN
set taken [open $stage_dir/spares_taken.txt w]
puts $taken "patch_cell\tfunction\tspare\tspare_master"
foreach cell $patch_cells {
  lassign $cell name master
  set inst [dict get $bound $name]
  puts $taken "$name\t$master\t[$inst getName]\t[[$inst getMaster] getName]"
}
close $taken
set list [open $stage_dir/endpoints.txt w]
foreach pin $endpoints { puts $list [get_full_name $pin] }
close $list
set list [open $stage_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] { puts $list $name }
close $list
puts "ECO: [llength $patch_cells] cells bound, [dict size $flop_ports] flop ports, [dict size $changed_nets] nets changed"

write_db $stage_dir/bound.odb
write_def $stage_dir/bound.def
write_verilog $stage_dir/bound.v
