include = "signoff/qps_cqrf.limits.toml"
design = "design_cqrf_eco.json"

[files]
synth = "build/qps_cqrf_eco/synth/qps.synth.v"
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
