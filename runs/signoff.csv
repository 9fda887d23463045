name,figure,value
brezice_gdr,bench_block_interval_cycles,36
brezice_gdr,bench_cycles,27407
brezice_gdr,cell_area_um2,7912.25
brezice_gdr,core_area_um2,28837.1
brezice_gdr,die_area_um2,30354.2
brezice_gdr,excepted_endpoints,164
brezice_gdr,exceptions,8
brezice_gdr,hold_slack_ns,0.00349
brezice_gdr,max_delays_ns,11.111
brezice_gdr,period_ns,1.111
brezice_gdr,power_mw,82.9361
brezice_gdr,setup_slack_ns,0.041062
brezice_gdr,synth_cells,47267
brezice_gdr,timed_endpoints,38322
brezice_gdr,wire_length_um,421535
brezice_gdr-compact,bench_block_interval_cycles,36
brezice_gdr-compact,bench_cycles,27407
brezice_gdr-compact,cell_area_um2,7957.78
brezice_gdr-compact,core_area_um2,22900.2
brezice_gdr-compact,die_area_um2,24254.9
brezice_gdr-compact,excepted_endpoints,164
brezice_gdr-compact,exceptions,8
brezice_gdr-compact,hold_slack_ns,0.005051
brezice_gdr-compact,max_delays_ns,11.111
brezice_gdr-compact,period_ns,1.111
brezice_gdr-compact,power_mw,83.8275
brezice_gdr-compact,setup_slack_ns,0.050004
brezice_gdr-compact,synth_cells,47267
brezice_gdr-compact,timed_endpoints,38322
brezice_gdr-compact,wire_length_um,457253
