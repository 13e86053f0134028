source flow/setup.tcl
set stage_dir $::env(STAGE_DIR)

# OUTLINE
# The die and core are fixed figures. A netlist change moves the
# utilization, not the outline.
lassign $::env(DIE_AREA) die_x0 die_y0 die_width die_height
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
initialize_floorplan -site $::env(SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(TRACKS_TCL)
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# MACROS
# Positions are in die coordinates, in um. Every
# macro has its pins on one edge, the west edge in R0.
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set halo $::env(MACRO_HALO)

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set context_data [macros_matching fakeram7_64x256 u_ctx_cache.*]
set context_tags [macros_matching fakeram7_64x21 u_ctx_cache.*]
set staging [macros_matching fakeram7_64x256 u_wqe_stage.*]
set leaves [macros_matching fakeregfile_128x64 u_ready_tree.*]
# The register-file derivative keeps the CQ state in four files.
set cq_files [expr {$::env(CQ_STATE_PLACE) eq "south_centre_files"}]
if {$cq_files} {
  set cq_state [macros_matching fakeregfile_128x64 u_cmp_engine.*]
} else {
  set cq_state [macros_matching fakeram_256x64 u_cmp_engine.*]
}
foreach {group count} [list context_data 4 context_tags 4 staging 2 leaves 2 cq_state [expr {$cq_files ? 4 : 2}]] {
  if {[llength [set $group]] != $count} {
    error "floorplan: found [llength [set $group]] macros for $group, expected $count"
  }
}

# Context block, north-centre: ways 0 and 1 on the north row, 2 and 3 on
# the south row, the western column mirrored so that all pin edges face the
# channel. The south row is also flipped, so that the read data pins of all
# four ways sit at the middle of the channel, next to the hit mux.
set data_width 33.25
set data_height 46.8
set channel $::env(CONTEXT_CHANNEL)
set row_gap $::env(CONTEXT_ROW_GAP)
set block_top [expr {$core_y1 - 2 * $halo}]
set west_x [expr {$centre_x - $channel / 2 - $data_width}]
set east_x [expr {$centre_x + $channel / 2}]
set north_y [expr {$block_top - $data_height}]
set south_y [expr {$north_y - $row_gap - $data_height}]
place_at [lindex $context_data 0] $west_x $north_y MY
place_at [lindex $context_data 1] $east_x $north_y R0
place_at [lindex $context_data 2] $west_x $south_y R180
place_at [lindex $context_data 3] $east_x $south_y MX
set context_x0 $west_x
set context_x1 [expr {$east_x + $data_width}]
set context_y0 $south_y
set context_y1 $block_top

# Tag macros at both ends of the channel, in pairs whose pin edges face
# each other across a gap of their own.
set tag_width 5.51
set tag_height 11.2
set tag_gap 6.0
set tag_west_x [expr {$centre_x - $tag_gap / 2 - $tag_width}]
set tag_east_x [expr {$centre_x + $tag_gap / 2}]
place_at [lindex $context_tags 0] $tag_west_x [expr {$block_top - $tag_height}] MY
place_at [lindex $context_tags 1] $tag_east_x [expr {$block_top - $tag_height}] R0
place_at [lindex $context_tags 2] $tag_west_x $south_y R180
place_at [lindex $context_tags 3] $tag_east_x $south_y MX

# Ready leaves west of the context block, stacked, pins facing west towards
# the doorbell input.
set leaf_width 8.36
set leaf_height 33.6
set leaf_x [expr {$context_x0 - 20.0 - $leaf_width}]
place_at [lindex $leaves 0] $leaf_x [expr {$block_top - $leaf_height}] R0
place_at [lindex $leaves 1] $leaf_x [expr {$block_top - 2 * $leaf_height - $row_gap}] R0

# WQE staging east of the context block, stacked, pins facing east towards
# the issue port.
set staging_x [expr {$context_x1 + 12.0}]
place_at [lindex $staging 0] $staging_x $north_y MY
place_at [lindex $staging 1] $staging_x $south_y MY

# CQ state at the south edge, between the completion input on the east edge
# and the host write port at the south-west corner. The pair faces each
# other across a channel that holds the CQ-state cache. Below a core too
# short for the centre column, the pair moves west of the context block.
set cq_width 16.72
set cq_height 42.0
set cq_channel 16.0
set cq_y [expr {$core_y0 + 2 * $halo}]
if {$::env(CQ_STATE_PLACE) eq "south_west"} {
  set cq_mid [expr {$context_x0 - 2 * $halo - $cq_width - $cq_channel / 2}]
} else {
  set cq_mid $centre_x
}
if {$cq_files} {
  # The files have their pins on a long edge, so two face each channel: the
  # two files of the even pair west of the centre and those of the odd pair
  # east of it, with their backs to the gap that holds the pair select.
  set cq_height $leaf_height
  set pair_gap $::env(CQ_PAIR_GAP)
  set pair_width [expr {2 * $leaf_width + $cq_channel}]
  set cq_channels {}
  foreach {pair pair_x} [list even [expr {$cq_mid - $pair_gap / 2 - $pair_width}] odd [expr {$cq_mid + $pair_gap / 2}]] {
    foreach inst $cq_state {
      if {[string match *u_state_${pair}.u_low* [$inst getName]]} {
        place_at $inst $pair_x $cq_y MY
      } elseif {[string match *u_state_${pair}.u_high* [$inst getName]]} {
        place_at $inst [expr {$pair_x + $leaf_width + $cq_channel}] $cq_y R0
      }
    }
    lappend cq_channels [expr {$pair_x + $leaf_width + $cq_channel / 2}]
  }
} else {
  place_at [lindex $cq_state 0] [expr {$cq_mid - $cq_channel / 2 - $cq_width}] $cq_y MY
  place_at [lindex $cq_state 1] [expr {$cq_mid + $cq_channel / 2}] $cq_y R0
  set cq_channels [list $cq_mid]
}
foreach inst $cq_state {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "floorplan: [$inst getName] has no place in the CQ-state row"
  }
}

# KEEP-OUTS
# Macro pins need room for hold buffers, so a strip along each pin edge
# takes cells at half density only. It starts past the end caps of the rows.
set pin_room $::env(PIN_ROOM)
set room_start [expr {$halo + 0.5}]
foreach inst [concat $context_data $staging $leaves] {
  set box [$inst getBBox]
  set x0 [to_um [$box xMin]]
  set y0 [to_um [$box yMin]]
  set x1 [to_um [$box xMax]]
  set y1 [to_um [$box yMax]]
  # Along the context block the tag macros take the ends of the channel.
  if {$inst in $context_data} {
    if {$y1 > $block_top - $tag_height - $halo} { set y1 [expr {$block_top - $tag_height - $halo - $room_start}] }
    if {$y0 < $south_y + $tag_height + $halo} { set y0 [expr {$south_y + $tag_height + $halo + $room_start}] }
  }
  if {[$inst getOrient] in {R0 MX}} {
    set strip [list [expr {$x0 - $room_start - $pin_room}] $y0 [expr {$x0 - $room_start}] $y1]
  } else {
    set strip [list [expr {$x1 + $room_start}] $y0 [expr {$x1 + $room_start + $pin_room}] $y1]
  }
  create_blockage -region $strip -max_density 50
}

# Facing pairs share one strip across their channel. The strip between the
# tag macros is narrower than a placement bin, so its bound is a setting.
foreach y [list [expr {$block_top - $tag_height}] $south_y] {
  create_blockage -region [list [expr {$tag_west_x + $tag_width + $room_start}] $y \
    [expr {$tag_east_x - $room_start}] [expr {$y + $tag_height}]] -max_density $::env(TAG_STRIP_DENSITY)
}
foreach channel_mid $cq_channels {
  create_blockage -region [list [expr {$channel_mid - $cq_channel / 2 + $room_start}] $cq_y \
    [expr {$channel_mid + $cq_channel / 2 - $room_start}] [expr {$cq_y + $cq_height}]] -max_density 50
}

# The gap between the rows of ways carries the routes from the west into
# the channel, so its rows take cells at low density only.
create_blockage -region [list $context_x0 [expr {$south_y + $data_height}] $context_x1 $north_y] \
  -max_density $::env(CONTEXT_GAP_DENSITY)

# ROWS AND TAPS
# Rows stop one halo short of every macro.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# PINS
source flow/pins.tcl

# POWER
source flow/pdn.tcl

# SCAN
source flow/scan.tcl
scan_swap_flops

# HOST WRITE REGISTERS
# The hw_ output registers stay in the south-west corner, where the pins of
# both revisions reach them: the south end of the west edge now, the
# western third of the south edge in revision B.
set hw_registers {}
foreach bterm [$block getBTerms] {
  if {![string match hw_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} { lappend hw_registers $driver; break }
    if {![regexp {^(BUF|INV)} $master]} break
    set net [[$driver findITerm A] getNet]
  }
}
lassign $::env(HOST_WRITE_CORNER) corner_width corner_height
set region [odb::dbRegion_create $block hw_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [um $core_x0] [um $core_y0] [um [expr {$core_x0 + $corner_width}]] [um [expr {$core_y0 + $corner_height}]]
set group [odb::dbGroup_create $region hw_registers]
foreach inst $hw_registers { $group addInst $inst }
puts "Host write: [llength $hw_registers] output registers in the south-west corner"

# UTILIZATION
# Registers count at the size of their scan twins.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> edge size suffix]} {
    set master [$db findMaster SDF${edge}x[expr {min($size, 4)}]_$suffix]
  }
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# RECORD
set summary [open $stage_dir/summary.txt w]
puts $summary [format "die_um %.3f %.3f" $die_width $die_height]
puts $summary [format "core_um %.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $summary "hw_registers [llength $hw_registers]"
puts $summary [format "context_block_um %.3f %.3f %.3f %.3f" $context_x0 $context_y0 $context_x1 $context_y1]
close $summary
write_db $stage_dir/qps.odb
write_def $stage_dir/qps.def
