name,figure,value
qps,bench_cqe_latency_cycles,5
qps,bench_cqes_per_cycle,0.5
qps,bench_cqes_per_cycle_arm_idle_macro,0.5
qps,bench_cqes_per_cycle_arm_macro,0.5
qps,bench_cqes_per_cycle_event_storm,0.5
qps,bench_cqes_per_cycle_one_macro,0.4
qps,bench_cqes_per_cycle_paired_cq,0.4995
qps,bench_cycles,9561
qps,bench_doorbells_per_cycle,1
qps,bench_doorbells_per_cycle_arm_idle_macro,1
qps,bench_doorbells_per_cycle_arm_macro,1
qps,bench_doorbells_per_cycle_clears,1
qps,bench_doorbells_per_cycle_one_macro,1
qps,bench_doorbells_per_cycle_paired_cq,1
qps,bench_doorbells_per_cycle_row_changes,1
qps,bench_wqes_per_cycle,0.4996
qps,bench_wqes_per_cycle_miss,0.2827
qps,cell_area_um2,11624.3
qps,core_area_um2,41719.6
qps,die_area_um2,43552.1
qps,excepted_endpoints,164
qps,exceptions,20
qps,hold_slack_ns,0.008922
qps,max_delays_ns,1.25
qps,period_ns,1.25
qps,power_mw,97.4791
qps,setup_slack_ns,0.074195
qps,synth_cells,58625
qps,timed_endpoints,71196
qps,wire_length_um,811505
qps_1g,bench_cqe_latency_cycles,5
qps_1g,bench_cqes_per_cycle,0.5
qps_1g,bench_cqes_per_cycle_arm_idle_macro,0.5
qps_1g,bench_cqes_per_cycle_arm_macro,0.5
qps_1g,bench_cqes_per_cycle_event_storm,0.5
qps_1g,bench_cqes_per_cycle_one_macro,0.4
qps_1g,bench_cqes_per_cycle_paired_cq,0.499
qps_1g,bench_cycles,9561
qps_1g,bench_doorbells_per_cycle,1
qps_1g,bench_doorbells_per_cycle_arm_idle_macro,1
qps_1g,bench_doorbells_per_cycle_arm_macro,1
qps_1g,bench_doorbells_per_cycle_clears,1
qps_1g,bench_doorbells_per_cycle_one_macro,1
qps_1g,bench_doorbells_per_cycle_paired_cq,1
qps_1g,bench_doorbells_per_cycle_row_changes,1
qps_1g,bench_wqes_per_cycle,0.4996
qps_1g,bench_wqes_per_cycle_miss,0.2827
qps_1g,cell_area_um2,11737.7
qps_1g,core_area_um2,41719.6
qps_1g,die_area_um2,43552.1
qps_1g,excepted_endpoints,164
qps_1g,exceptions,20
qps_1g,hold_slack_ns,0.009714
qps_1g,max_delays_ns,2.25
qps_1g,period_ns,1
qps_1g,power_mw,121.384
qps_1g,setup_slack_ns,0.053
qps_1g,synth_cells,59169
qps_1g,timed_endpoints,71196
qps_1g,wire_length_um,818521
qps_compact,bench_cqe_latency_cycles,5
qps_compact,bench_cqes_per_cycle,0.5
qps_compact,bench_cqes_per_cycle_arm_idle_macro,0.5
qps_compact,bench_cqes_per_cycle_arm_macro,0.5
qps_compact,bench_cqes_per_cycle_event_storm,0.5
qps_compact,bench_cqes_per_cycle_one_macro,0.4
qps_compact,bench_cqes_per_cycle_paired_cq,0.4995
qps_compact,bench_cycles,9561
qps_compact,bench_doorbells_per_cycle,1
qps_compact,bench_doorbells_per_cycle_arm_idle_macro,1
qps_compact,bench_doorbells_per_cycle_arm_macro,1
qps_compact,bench_doorbells_per_cycle_clears,1
qps_compact,bench_doorbells_per_cycle_one_macro,1
qps_compact,bench_doorbells_per_cycle_paired_cq,1
qps_compact,bench_doorbells_per_cycle_row_changes,1
qps_compact,bench_wqes_per_cycle,0.4996
qps_compact,bench_wqes_per_cycle_miss,0.2827
qps_compact,cell_area_um2,11660.7
qps_compact,core_area_um2,32148.9
qps_compact,die_area_um2,33759.7
qps_compact,excepted_endpoints,164
qps_compact,exceptions,20
qps_compact,hold_slack_ns,0.010495
qps_compact,max_delays_ns,1.25
qps_compact,period_ns,1.25
qps_compact,power_mw,97.2022
qps_compact,setup_slack_ns,0.050832
qps_compact,synth_cells,58625
qps_compact,timed_endpoints,71196
qps_compact,wire_length_um,734730
qps_cqrf,bench_cqe_latency_cycles,5
qps_cqrf,bench_cqes_per_cycle,0.5
qps_cqrf,bench_cqes_per_cycle_arm_idle_macro,0.5
qps_cqrf,bench_cqes_per_cycle_arm_macro,0.5
qps_cqrf,bench_cqes_per_cycle_event_storm,0.5
qps_cqrf,bench_cqes_per_cycle_one_macro,0.5
qps_cqrf,bench_cqes_per_cycle_paired_cq,0.5
qps_cqrf,bench_cycles,9561
qps_cqrf,bench_doorbells_per_cycle,1
qps_cqrf,bench_doorbells_per_cycle_arm_idle_macro,1
qps_cqrf,bench_doorbells_per_cycle_arm_macro,1
qps_cqrf,bench_doorbells_per_cycle_clears,1
qps_cqrf,bench_doorbells_per_cycle_one_macro,1
qps_cqrf,bench_doorbells_per_cycle_paired_cq,1
qps_cqrf,bench_doorbells_per_cycle_row_changes,1
qps_cqrf,bench_wqes_per_cycle,0.4992
qps_cqrf,bench_wqes_per_cycle_miss,0.2827
qps_cqrf,cell_area_um2,11734.4
qps_cqrf,core_area_um2,41719.6
qps_cqrf,die_area_um2,43552.1
qps_cqrf,excepted_endpoints,164
qps_cqrf,exceptions,20
qps_cqrf,hold_slack_ns,0.009932
qps_cqrf,max_delays_ns,1.25
qps_cqrf,period_ns,1.25
qps_cqrf,power_mw,112.482
qps_cqrf,setup_slack_ns,0.068901
qps_cqrf,synth_cells,58281
qps_cqrf,timed_endpoints,71246
qps_cqrf,wire_length_um,811971
qps_cqrf_eco,bench_cqe_latency_cycles,5
qps_cqrf_eco,bench_cqes_per_cycle,0.5
qps_cqrf_eco,bench_cqes_per_cycle_arm_idle_macro,0.5
qps_cqrf_eco,bench_cqes_per_cycle_arm_macro,0.5
qps_cqrf_eco,bench_cqes_per_cycle_event_storm,0.5
qps_cqrf_eco,bench_cqes_per_cycle_one_macro,0.5
qps_cqrf_eco,bench_cqes_per_cycle_paired_cq,0.5
qps_cqrf_eco,bench_cycles,9561
qps_cqrf_eco,bench_doorbells_per_cycle,1
qps_cqrf_eco,bench_doorbells_per_cycle_arm_idle_macro,1
qps_cqrf_eco,bench_doorbells_per_cycle_arm_macro,1
qps_cqrf_eco,bench_doorbells_per_cycle_one_macro,1
qps_cqrf_eco,bench_doorbells_per_cycle_paired_cq,1
qps_cqrf_eco,bench_wqes_per_cycle,0.4992
qps_cqrf_eco,bench_wqes_per_cycle_miss,0.2827
qps_cqrf_eco,cell_area_um2,10533.4
qps_cqrf_eco,core_area_um2,41719.6
qps_cqrf_eco,die_area_um2,43552.1
qps_cqrf_eco,excepted_endpoints,164
qps_cqrf_eco,exceptions,20
qps_cqrf_eco,hold_slack_ns,0.007759
qps_cqrf_eco,max_delays_ns,1.25
qps_cqrf_eco,period_ns,1.25
qps_cqrf_eco,power_mw,111.506
qps_cqrf_eco,setup_slack_ns,0.060628
qps_cqrf_eco,synth_cells,50656
qps_cqrf_eco,timed_endpoints,68610
qps_cqrf_eco,wire_length_um,718274
qps_revb,bench_cqe_latency_cycles,5
qps_revb,bench_cqes_per_cycle,0.5
qps_revb,bench_cqes_per_cycle_arm_idle_macro,0.5
qps_revb,bench_cqes_per_cycle_arm_macro,0.5
qps_revb,bench_cqes_per_cycle_event_storm,0.5
qps_revb,bench_cqes_per_cycle_one_macro,0.4
qps_revb,bench_cqes_per_cycle_paired_cq,0.4995
qps_revb,bench_cycles,9561
qps_revb,bench_doorbells_per_cycle,1
qps_revb,bench_doorbells_per_cycle_arm_idle_macro,1
qps_revb,bench_doorbells_per_cycle_arm_macro,1
qps_revb,bench_doorbells_per_cycle_clears,1
qps_revb,bench_doorbells_per_cycle_one_macro,1
qps_revb,bench_doorbells_per_cycle_paired_cq,1
qps_revb,bench_doorbells_per_cycle_row_changes,1
qps_revb,bench_wqes_per_cycle,0.4996
qps_revb,bench_wqes_per_cycle_miss,0.2827
qps_revb,cell_area_um2,11630.3
qps_revb,core_area_um2,41719.6
qps_revb,die_area_um2,43552.1
qps_revb,disturbed_pct,0.39682
qps_revb,excepted_endpoints,164
qps_revb,exceptions,20
qps_revb,hold_slack_ns,0.008935
qps_revb,max_delays_ns,1.25
qps_revb,period_ns,1.25
qps_revb,power_mw,97.4936
qps_revb,setup_slack_ns,0.074207
qps_revb,synth_cells,58625
qps_revb,timed_endpoints,71196
qps_revb,wire_length_um,816426
