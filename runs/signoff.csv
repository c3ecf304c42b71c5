name,figure,value
ttp_tile,bench_cycles_per_bin,16
ttp_tile,cell_area_um2,2721.5
ttp_tile,core_area_um2,4718.79
ttp_tile,die_area_um2,4917.31
ttp_tile,excepted_endpoints,0
ttp_tile,exceptions,2
ttp_tile,hold_slack_ns,0.013294
ttp_tile,period_ns,0.889
ttp_tile,power_mw,2.07674
ttp_tile,setup_slack_ns,0.046402
ttp_tile,synth_cells,15375
ttp_tile,timed_endpoints,13208
ttp_tile,wire_length_um,110709
ttp_tile_1250mhz,bench_cycles_per_bin,16
ttp_tile_1250mhz,cell_area_um2,2720.37
ttp_tile_1250mhz,core_area_um2,4718.79
ttp_tile_1250mhz,die_area_um2,4917.31
ttp_tile_1250mhz,excepted_endpoints,0
ttp_tile_1250mhz,exceptions,2
ttp_tile_1250mhz,hold_slack_ns,0.012576
ttp_tile_1250mhz,period_ns,0.8
ttp_tile_1250mhz,power_mw,2.31961
ttp_tile_1250mhz,setup_slack_ns,0.010578
ttp_tile_1250mhz,synth_cells,15426
ttp_tile_1250mhz,timed_endpoints,13208
ttp_tile_1250mhz,wire_length_um,113709
ttp_tile_1250mhz_leak,bench_cycles_per_bin,16
ttp_tile_1250mhz_leak,cell_area_um2,2720.37
ttp_tile_1250mhz_leak,core_area_um2,4718.79
ttp_tile_1250mhz_leak,die_area_um2,4917.31
ttp_tile_1250mhz_leak,excepted_endpoints,0
ttp_tile_1250mhz_leak,exceptions,2
ttp_tile_1250mhz_leak,hold_slack_ns,0.013511
ttp_tile_1250mhz_leak,period_ns,0.8
ttp_tile_1250mhz_leak,power_mw,2.31392
ttp_tile_1250mhz_leak,setup_slack_ns,0.010692
ttp_tile_1250mhz_leak,synth_cells,15426
ttp_tile_1250mhz_leak,timed_endpoints,13208
ttp_tile_1250mhz_leak,wire_length_um,113709
ttp_tile_leak,bench_cycles_per_bin,16
ttp_tile_leak,cell_area_um2,2721.5
ttp_tile_leak,core_area_um2,4718.79
ttp_tile_leak,die_area_um2,4917.31
ttp_tile_leak,excepted_endpoints,0
ttp_tile_leak,exceptions,2
ttp_tile_leak,hold_slack_ns,0.012916
ttp_tile_leak,period_ns,0.889
ttp_tile_leak,power_mw,2.0744
ttp_tile_leak,setup_slack_ns,0.009991
ttp_tile_leak,synth_cells,15375
ttp_tile_leak,timed_endpoints,13208
ttp_tile_leak,wire_length_um,110709
ttp_top,bench_cycles_per_bin,16
ttp_top,cell_area_um2,6548.93
ttp_top,core_area_um2,26140.6
ttp_top,die_area_um2,72919.2
ttp_top,excepted_endpoints,136
ttp_top,exceptions,14
ttp_top,hold_slack_ns,0.003499
ttp_top,max_delays_ns,2.445
ttp_top,multicycles,3
ttp_top,period_ns,0.889
ttp_top,power_mw,108.755
ttp_top,setup_slack_ns,0.040372
ttp_top,synth_cells,27336
ttp_top,timed_endpoints,31151
ttp_top,wire_length_um,484845
ttp_top_1250mhz,bench_cycles_per_bin,16
ttp_top_1250mhz,cell_area_um2,6649.56
ttp_top_1250mhz,core_area_um2,26140.6
ttp_top_1250mhz,die_area_um2,72919.2
ttp_top_1250mhz,excepted_endpoints,136
ttp_top_1250mhz,exceptions,14
ttp_top_1250mhz,hold_slack_ns,0.00624
ttp_top_1250mhz,max_delays_ns,2.445
ttp_top_1250mhz,multicycles,3
ttp_top_1250mhz,period_ns,0.8
ttp_top_1250mhz,power_mw,116.177
ttp_top_1250mhz,setup_slack_ns,0.013952
ttp_top_1250mhz,synth_cells,28067
ttp_top_1250mhz,timed_endpoints,31149
ttp_top_1250mhz,wire_length_um,490206
ttp_top_1250mhz_leak,bench_cycles_per_bin,16
ttp_top_1250mhz_leak,cell_area_um2,6649.56
ttp_top_1250mhz_leak,core_area_um2,26140.6
ttp_top_1250mhz_leak,die_area_um2,72919.2
ttp_top_1250mhz_leak,excepted_endpoints,136
ttp_top_1250mhz_leak,exceptions,14
ttp_top_1250mhz_leak,hold_slack_ns,0.007358
ttp_top_1250mhz_leak,max_delays_ns,2.445
ttp_top_1250mhz_leak,multicycles,3
ttp_top_1250mhz_leak,period_ns,0.8
ttp_top_1250mhz_leak,power_mw,116.068
ttp_top_1250mhz_leak,setup_slack_ns,0.013015
ttp_top_1250mhz_leak,synth_cells,28067
ttp_top_1250mhz_leak,timed_endpoints,31149
ttp_top_1250mhz_leak,wire_length_um,490206
ttp_top_1250mhz_mask,bench_cycles_per_bin,16
ttp_top_1250mhz_mask,cell_area_um2,6935.74
ttp_top_1250mhz_mask,core_area_um2,26140.6
ttp_top_1250mhz_mask,die_area_um2,72919.2
ttp_top_1250mhz_mask,excepted_endpoints,136
ttp_top_1250mhz_mask,exceptions,14
ttp_top_1250mhz_mask,hold_slack_ns,0.003792
ttp_top_1250mhz_mask,max_delays_ns,2.445
ttp_top_1250mhz_mask,multicycles,3
ttp_top_1250mhz_mask,period_ns,0.8
ttp_top_1250mhz_mask,power_mw,116.42
ttp_top_1250mhz_mask,setup_slack_ns,0.002787
ttp_top_1250mhz_mask,synth_cells,29126
ttp_top_1250mhz_mask,timed_endpoints,31931
ttp_top_1250mhz_mask,wire_length_um,555088
ttp_top_leak,bench_cycles_per_bin,16
ttp_top_leak,cell_area_um2,6548.93
ttp_top_leak,core_area_um2,26140.6
ttp_top_leak,die_area_um2,72919.2
ttp_top_leak,excepted_endpoints,136
ttp_top_leak,exceptions,14
ttp_top_leak,hold_slack_ns,0.003499
ttp_top_leak,max_delays_ns,2.445
ttp_top_leak,multicycles,3
ttp_top_leak,period_ns,0.889
ttp_top_leak,power_mw,108.716
ttp_top_leak,setup_slack_ns,0.011522
ttp_top_leak,synth_cells,27336
ttp_top_leak,timed_endpoints,31151
ttp_top_leak,wire_length_um,484845
ttp_top_mask,bench_cycles_per_bin,16
ttp_top_mask,cell_area_um2,6986.88
ttp_top_mask,core_area_um2,26140.6
ttp_top_mask,die_area_um2,72919.2
ttp_top_mask,excepted_endpoints,136
ttp_top_mask,exceptions,14
ttp_top_mask,hold_slack_ns,0.008529
ttp_top_mask,max_delays_ns,2.445
ttp_top_mask,multicycles,3
ttp_top_mask,period_ns,0.889
ttp_top_mask,power_mw,108.957
ttp_top_mask,setup_slack_ns,0.003295
ttp_top_mask,synth_cells,28387
ttp_top_mask,timed_endpoints,31929
ttp_top_mask,wire_length_um,543296
