include = "signoff/qps_cqrf.limits.toml"
design = "design_cqrf_eco.json"

[files]
synth = "build/qps_cqrf_eco/rtl/synth/qps.synth.v"
def = "build/qps_cqrf_eco/final/qps.def"
gds = "build/qps_cqrf_eco/final/qps.gds"

[[macro]]
name = "fakeram7_64x21"
model = ["macros/fakeram7_64x21.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]
lef = "build/qps/macros/fakeregfile_128x64.lef"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "tmr_rst_n"]
modes = ["func"]
reason = "each pin reset enters a three-stage synchronizer of its own clock, u_reset_sync and u_tmr_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmp_engine.u_eq.period_req*"]
reason = "the period request to the timers, a level held until the acknowledge returns, two stages in u_evt_timer.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cmp_engine.u_eq.period_eqn*", "u_cmp_engine.u_eq.period_value*"]
reason = "held stable from the request's rise until the acknowledge falls, and loaded only while the synchronized request is high and not yet acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_evt_timer.alive*", "u_evt_timer.ack*", "u_evt_timer.expiry*"]
reason = "timer alive level, period acknowledge and expiry toggles, two stages in u_cmp_engine.u_eq.u_timer_sync"

[[fault]]
patch = "build/qps_cqrf_eco/faults/host_read_overtakes_write.patch"
fails = "bench"

[[fault]]
patch = "build/qps_cqrf_eco/faults/victim_compare_removed.patch"
fails = "bench"

[[fault]]
patch = "build/qps_cqrf_eco/faults/held_way_hit_not_replayed.patch"
fails = "bench"

[[fault]]
patch = "build/qps_cqrf_eco/faults/rewind_ignores_doorbell.patch"
fails = "bench"

[[fault]]
patch = "build/qps_cqrf_eco/faults/timer_expiry_one_late.patch"
fails = "bench"

[[fault]]
patch = "build/qps_cqrf_eco/faults/cqrf_bypass_removed.patch"
fails = "bench"

# METAL ONLY
# The change starts from the derivative's signed-off final layout and may
# only bind spare cells and add wiring below M5.
[frozen]
start = "build/qps_cqrf/final/qps.def"
keep = [
  "base_layers",                       # every cell, its place and orientation, and the fill: no base mask changes
  "clock_tree",                        # the tree's cells, places and sinks: spare flops were sinks of the base already
  "ports",                             # the block's ports are the derivative's
  "pins",                              # pin shapes, which the chip's wiring meets
  "pin_order",                         # edge and order of the pins, as handed off
  "outline",                           # die and core
]
layers = [
  "M5", "M6", "M7",                    # upper signal layers, held as masks that are made already
  "M8", "M9",                          # the supply mesh
  "V4", "V5", "V6", "V7", "V8",        # the vias to and between them
]
reason = "a metal-only change of the derivative on its spare cells: base layers, clock tree, ports, pins, pin order and outline stay, and the change is routed on M2 to M4 under the held layers"

# Nothing is added, removed, resized or moved, and no more nets are routed
# again than the bound netlist changes before routing (282).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 282

# FAULTS OF THE CHANGE
[[fault]]
patch = "build/qps_cqrf_eco/faults/count_takes_enabled.patch"
fails = "bench"

[[fault]]
patch = "build/qps_cqrf_eco/faults/count_wraps.patch"
fails = "bench"

[[fault]]
patch = "build/qps_cqrf_eco/faults/stalled_record_counted_each_cycle.patch"
fails = "bench"

# POWER SOURCES
# The derivative's, since the die, straps and bumps are its own.
# Written by scripts/power_sources.py from build/qps_cqrf/place/qps.def (die 262.710 x 165.780 um).
[power]
sources.VDD = [
  ["M9", 10.160, 5.000], ["M9", 10.160, 10.000], ["M9", 10.160, 15.000], ["M9", 10.160, 20.000],
  ["M9", 70.160, 5.000], ["M9", 70.160, 10.000], ["M9", 70.160, 15.000], ["M9", 70.160, 20.000],
  ["M9", 58.160, 5.000], ["M9", 58.160, 10.000], ["M9", 58.160, 15.000], ["M9", 58.160, 20.000],
  ["M9", 121.160, 5.000], ["M9", 121.160, 10.000], ["M9", 121.160, 15.000], ["M9", 121.160, 20.000],
  ["M9", 115.160, 5.000], ["M9", 115.160, 10.000], ["M9", 115.160, 15.000], ["M9", 115.160, 20.000],
  ["M9", 109.160, 5.000], ["M9", 109.160, 10.000], ["M9", 109.160, 15.000], ["M9", 109.160, 20.000],
  ["M9", 169.160, 5.000], ["M9", 169.160, 10.000], ["M9", 169.160, 15.000], ["M9", 169.160, 20.000],
  ["M9", 163.160, 5.000], ["M9", 163.160, 10.000], ["M9", 163.160, 15.000], ["M9", 163.160, 20.000],
  ["M9", 157.160, 5.000], ["M9", 157.160, 10.000], ["M9", 157.160, 15.000], ["M9", 157.160, 20.000],
  ["M9", 214.160, 5.000], ["M9", 214.160, 10.000], ["M9", 214.160, 15.000], ["M9", 214.160, 20.000],
  ["M9", 10.160, 55.000], ["M9", 10.160, 60.000], ["M9", 10.160, 65.000], ["M9", 10.160, 70.000],
  ["M9", 70.160, 55.000], ["M9", 70.160, 60.000], ["M9", 70.160, 65.000], ["M9", 70.160, 70.000],
  ["M9", 58.160, 55.000], ["M9", 58.160, 60.000], ["M9", 58.160, 65.000], ["M9", 58.160, 70.000],
  ["M9", 121.160, 55.000], ["M9", 121.160, 60.000], ["M9", 121.160, 65.000], ["M9", 121.160, 70.000],
  ["M9", 115.160, 55.000], ["M9", 115.160, 60.000], ["M9", 115.160, 65.000], ["M9", 115.160, 70.000],
  ["M9", 109.160, 55.000], ["M9", 109.160, 60.000], ["M9", 109.160, 65.000], ["M9", 109.160, 70.000],
  ["M9", 169.160, 55.000], ["M9", 169.160, 60.000], ["M9", 169.160, 65.000], ["M9", 169.160, 70.000],
  ["M9", 163.160, 55.000], ["M9", 163.160, 60.000], ["M9", 163.160, 65.000], ["M9", 163.160, 70.000],
  ["M9", 157.160, 55.000], ["M9", 157.160, 60.000], ["M9", 157.160, 65.000], ["M9", 157.160, 70.000],
  ["M9", 214.160, 55.000], ["M9", 214.160, 60.000], ["M9", 214.160, 65.000], ["M9", 214.160, 70.000],
  ["M9", 10.160, 105.000], ["M9", 10.160, 110.000], ["M9", 10.160, 115.000], ["M9", 10.160, 120.000],
  ["M9", 70.160, 105.000], ["M9", 70.160, 110.000], ["M9", 70.160, 115.000], ["M9", 70.160, 120.000],
  ["M9", 58.160, 105.000], ["M9", 58.160, 110.000], ["M9", 58.160, 115.000], ["M9", 58.160, 120.000],
  ["M9", 121.160, 105.000], ["M9", 121.160, 110.000], ["M9", 121.160, 115.000], ["M9", 121.160, 120.000],
  ["M9", 115.160, 105.000], ["M9", 115.160, 110.000], ["M9", 115.160, 115.000], ["M9", 115.160, 120.000],
  ["M9", 109.160, 105.000], ["M9", 109.160, 110.000], ["M9", 109.160, 115.000], ["M9", 109.160, 120.000],
  ["M9", 169.160, 105.000], ["M9", 169.160, 110.000], ["M9", 169.160, 115.000], ["M9", 169.160, 120.000],
  ["M9", 163.160, 105.000], ["M9", 163.160, 110.000], ["M9", 163.160, 115.000], ["M9", 163.160, 120.000],
  ["M9", 157.160, 105.000], ["M9", 157.160, 110.000], ["M9", 157.160, 115.000], ["M9", 157.160, 120.000],
  ["M9", 214.160, 105.000], ["M9", 214.160, 110.000], ["M9", 214.160, 115.000], ["M9", 214.160, 120.000],
  ["M9", 10.160, 155.000], ["M9", 10.160, 160.000], ["M9", 70.160, 155.000], ["M9", 70.160, 160.000],
  ["M9", 58.160, 155.000], ["M9", 58.160, 160.000], ["M9", 121.160, 155.000], ["M9", 121.160, 160.000],
  ["M9", 115.160, 155.000], ["M9", 115.160, 160.000], ["M9", 109.160, 155.000], ["M9", 109.160, 160.000],
  ["M9", 169.160, 155.000], ["M9", 169.160, 160.000], ["M9", 163.160, 155.000], ["M9", 163.160, 160.000],
  ["M9", 157.160, 155.000], ["M9", 157.160, 160.000], ["M9", 214.160, 155.000], ["M9", 214.160, 160.000],
]
sources.VSS = [
  ["M9", 40.160, 30.000], ["M9", 40.160, 35.000], ["M9", 40.160, 40.000], ["M9", 40.160, 45.000],
  ["M9", 94.160, 30.000], ["M9", 94.160, 35.000], ["M9", 94.160, 40.000], ["M9", 94.160, 45.000],
  ["M9", 88.160, 30.000], ["M9", 88.160, 35.000], ["M9", 88.160, 40.000], ["M9", 88.160, 45.000],
  ["M9", 82.160, 30.000], ["M9", 82.160, 35.000], ["M9", 82.160, 40.000], ["M9", 82.160, 45.000],
  ["M9", 142.160, 30.000], ["M9", 142.160, 35.000], ["M9", 142.160, 40.000], ["M9", 142.160, 45.000],
  ["M9", 136.160, 30.000], ["M9", 136.160, 35.000], ["M9", 136.160, 40.000], ["M9", 136.160, 45.000],
  ["M9", 130.160, 30.000], ["M9", 130.160, 35.000], ["M9", 130.160, 40.000], ["M9", 130.160, 45.000],
  ["M9", 196.160, 30.000], ["M9", 196.160, 35.000], ["M9", 196.160, 40.000], ["M9", 196.160, 45.000],
  ["M9", 244.160, 30.000], ["M9", 244.160, 35.000], ["M9", 244.160, 40.000], ["M9", 244.160, 45.000],
  ["M9", 232.160, 30.000], ["M9", 232.160, 35.000], ["M9", 232.160, 40.000], ["M9", 232.160, 45.000],
  ["M9", 40.160, 80.000], ["M9", 40.160, 85.000], ["M9", 40.160, 90.000], ["M9", 40.160, 95.000],
  ["M9", 94.160, 80.000], ["M9", 94.160, 85.000], ["M9", 94.160, 90.000], ["M9", 94.160, 95.000],
  ["M9", 88.160, 80.000], ["M9", 88.160, 85.000], ["M9", 88.160, 90.000], ["M9", 88.160, 95.000],
  ["M9", 82.160, 80.000], ["M9", 82.160, 85.000], ["M9", 82.160, 90.000], ["M9", 82.160, 95.000],
  ["M9", 142.160, 80.000], ["M9", 142.160, 85.000], ["M9", 142.160, 90.000], ["M9", 142.160, 95.000],
  ["M9", 136.160, 80.000], ["M9", 136.160, 85.000], ["M9", 136.160, 90.000], ["M9", 136.160, 95.000],
  ["M9", 130.160, 80.000], ["M9", 130.160, 85.000], ["M9", 130.160, 90.000], ["M9", 130.160, 95.000],
  ["M9", 196.160, 80.000], ["M9", 196.160, 85.000], ["M9", 196.160, 90.000], ["M9", 196.160, 95.000],
  ["M9", 244.160, 80.000], ["M9", 244.160, 85.000], ["M9", 244.160, 90.000], ["M9", 244.160, 95.000],
  ["M9", 232.160, 80.000], ["M9", 232.160, 85.000], ["M9", 232.160, 90.000], ["M9", 232.160, 95.000],
  ["M9", 40.160, 130.000], ["M9", 40.160, 135.000], ["M9", 40.160, 140.000], ["M9", 40.160, 145.000],
  ["M9", 94.160, 130.000], ["M9", 94.160, 135.000], ["M9", 94.160, 140.000], ["M9", 94.160, 145.000],
  ["M9", 88.160, 130.000], ["M9", 88.160, 135.000], ["M9", 88.160, 140.000], ["M9", 88.160, 145.000],
  ["M9", 82.160, 130.000], ["M9", 82.160, 135.000], ["M9", 82.160, 140.000], ["M9", 82.160, 145.000],
  ["M9", 142.160, 130.000], ["M9", 142.160, 135.000], ["M9", 142.160, 140.000], ["M9", 142.160, 145.000],
  ["M9", 136.160, 130.000], ["M9", 136.160, 135.000], ["M9", 136.160, 140.000], ["M9", 136.160, 145.000],
  ["M9", 130.160, 130.000], ["M9", 130.160, 135.000], ["M9", 130.160, 140.000], ["M9", 130.160, 145.000],
  ["M9", 196.160, 130.000], ["M9", 196.160, 135.000], ["M9", 196.160, 140.000], ["M9", 196.160, 145.000],
  ["M9", 244.160, 130.000], ["M9", 244.160, 135.000], ["M9", 244.160, 140.000], ["M9", 244.160, 145.000],
  ["M9", 232.160, 130.000], ["M9", 232.160, 135.000], ["M9", 232.160, 140.000], ["M9", 232.160, 145.000],
]
# END OF POWER SOURCES
