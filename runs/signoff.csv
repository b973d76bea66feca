name,figure,value
penichel_utc,bench_burst_mbps,49777.8
penichel_utc,bench_burst_start_cycles,4
penichel_utc,bench_stress_burst_mbps,49777.8
penichel_utc,burst_start_spread_cycles,0
penichel_utc,cell_area_um2,11433.6
penichel_utc,core_area_um2,42515.3
penichel_utc,core_aspect,2
penichel_utc,die_area_um2,44423.5
penichel_utc,excepted_endpoints,354
penichel_utc,exceptions,26
penichel_utc,hold_slack_ns,0.011181
penichel_utc,max_delays_ns,13.5
penichel_utc,period_ns,1
penichel_utc,power_mw,89.2361
penichel_utc,setup_slack_ns,0.040831
penichel_utc,synth_cells,53450
penichel_utc,timed_endpoints,75084
penichel_utc,wire_length_um,646880
penichel_utc_compact,bench_burst_mbps,49777.8
penichel_utc_compact,bench_burst_start_cycles,4
penichel_utc_compact,bench_stress_burst_mbps,49777.8
penichel_utc_compact,burst_start_spread_cycles,0
penichel_utc_compact,cell_area_um2,11966.2
penichel_utc_compact,core_area_um2,35869.1
penichel_utc_compact,core_aspect,2
penichel_utc_compact,die_area_um2,37623.4
penichel_utc_compact,excepted_endpoints,354
penichel_utc_compact,exceptions,26
penichel_utc_compact,hold_slack_ns,0.012334
penichel_utc_compact,max_delays_ns,13.5
penichel_utc_compact,period_ns,1
penichel_utc_compact,power_mw,89.1325
penichel_utc_compact,setup_slack_ns,0.032336
penichel_utc_compact,synth_cells,58321
penichel_utc_compact,timed_endpoints,77831
penichel_utc_compact,wire_length_um,638635
penichel_utc_eco1,bench_burst_mbps,49777.8
penichel_utc_eco1,bench_burst_start_cycles,4
penichel_utc_eco1,bench_stress_burst_mbps,49777.8
penichel_utc_eco1,burst_start_spread_cycles,0
penichel_utc_eco1,cell_area_um2,12185.3
penichel_utc_eco1,core_area_um2,42515.3
penichel_utc_eco1,core_aspect,2
penichel_utc_eco1,die_area_um2,44423.5
penichel_utc_eco1,excepted_endpoints,362
penichel_utc_eco1,exceptions,26
penichel_utc_eco1,hold_slack_ns,0.007553
penichel_utc_eco1,max_delays_ns,13.5
penichel_utc_eco1,period_ns,1
penichel_utc_eco1,power_mw,90.7883
penichel_utc_eco1,setup_slack_ns,0.086422
penichel_utc_eco1,synth_cells,53450
penichel_utc_eco1,timed_endpoints,74918
penichel_utc_eco1,wire_length_um,650103
penichel_utc_eco2,bench_burst_mbps,49777.8
penichel_utc_eco2,bench_burst_start_cycles,4
penichel_utc_eco2,bench_stress_burst_mbps,49777.8
penichel_utc_eco2,burst_start_spread_cycles,0
penichel_utc_eco2,cell_area_um2,11433.6
penichel_utc_eco2,core_area_um2,42515.3
penichel_utc_eco2,core_aspect,2
penichel_utc_eco2,die_area_um2,44423.5
penichel_utc_eco2,excepted_endpoints,354
penichel_utc_eco2,exceptions,27
penichel_utc_eco2,hold_slack_ns,0.011181
penichel_utc_eco2,max_delays_ns,13.5
penichel_utc_eco2,period_ns,1
penichel_utc_eco2,power_mw,89.2367
penichel_utc_eco2,setup_slack_ns,0.040832
penichel_utc_eco2,synth_cells,53443
penichel_utc_eco2,timed_endpoints,75092
penichel_utc_eco2,wire_length_um,647398
