name,figure,value
teaberry_orx,bench_stream_latency_cycles,8
teaberry_orx,bench_stream_rate_pct,100
teaberry_orx,bench_update_cycles,25769
teaberry_orx,bench_update_register_cycles,25755
teaberry_orx,cell_area_um2,8335.28
teaberry_orx,core_area_um2,32774.4
teaberry_orx,die_area_um2,34419.9
teaberry_orx,excepted_endpoints,3272
teaberry_orx,exceptions,17
teaberry_orx,hold_slack_ns,0.004275
teaberry_orx,max_delays_ns,4.889
teaberry_orx,period_ns,0.889
teaberry_orx,power_mw,104.864
teaberry_orx,setup_slack_ns,0.021894
teaberry_orx,synth_cells,50167
teaberry_orx,timed_endpoints,37337
teaberry_orx,wire_length_um,366866
teaberry_orx-compact,bench_stream_latency_cycles,8
teaberry_orx-compact,bench_stream_rate_pct,100
teaberry_orx-compact,bench_update_cycles,25769
teaberry_orx-compact,bench_update_register_cycles,25755
teaberry_orx-compact,cell_area_um2,8348.57
teaberry_orx-compact,core_area_um2,27337.5
teaberry_orx-compact,die_area_um2,28814.2
teaberry_orx-compact,excepted_endpoints,3280
teaberry_orx-compact,exceptions,17
teaberry_orx-compact,hold_slack_ns,0.003028
teaberry_orx-compact,max_delays_ns,4.889
teaberry_orx-compact,period_ns,0.889
teaberry_orx-compact,power_mw,104.84
teaberry_orx-compact,setup_slack_ns,0.023291
teaberry_orx-compact,synth_cells,49847
teaberry_orx-compact,timed_endpoints,37491
teaberry_orx-compact,wire_length_um,338666
teaberry_orx-eco,bench_stream_latency_cycles,8
teaberry_orx-eco,bench_stream_rate_pct,100
teaberry_orx-eco,bench_update_cycles,25769
teaberry_orx-eco,bench_update_register_cycles,25755
teaberry_orx-eco,cell_area_um2,8343.04
teaberry_orx-eco,core_area_um2,32774.4
teaberry_orx-eco,die_area_um2,34419.9
teaberry_orx-eco,excepted_endpoints,3278
teaberry_orx-eco,exceptions,17
teaberry_orx-eco,hold_slack_ns,0.004275
teaberry_orx-eco,max_delays_ns,4.889
teaberry_orx-eco,period_ns,0.889
teaberry_orx-eco,power_mw,104.865
teaberry_orx-eco,setup_slack_ns,0.021894
teaberry_orx-eco,synth_cells,49867
teaberry_orx-eco,timed_endpoints,37346
teaberry_orx-eco,wire_length_um,367894
teaberry_orx-fast,bench_stream_latency_cycles,8
teaberry_orx-fast,bench_stream_rate_pct,100
teaberry_orx-fast,bench_update_cycles,25769
teaberry_orx-fast,bench_update_register_cycles,25755
teaberry_orx-fast,cell_area_um2,8586.45
teaberry_orx-fast,core_area_um2,32774.4
teaberry_orx-fast,die_area_um2,34419.9
teaberry_orx-fast,excepted_endpoints,3276
teaberry_orx-fast,exceptions,17
teaberry_orx-fast,hold_slack_ns,0.002974
teaberry_orx-fast,max_delays_ns,4.8138
teaberry_orx-fast,period_ns,0.8138
teaberry_orx-fast,power_mw,110.271
teaberry_orx-fast,setup_slack_ns,0.019413
teaberry_orx-fast,synth_cells,52051
teaberry_orx-fast,timed_endpoints,37481
teaberry_orx-fast,wire_length_um,379842
teaberry_orx-fast-eco,bench_stream_latency_cycles,8
teaberry_orx-fast-eco,bench_stream_rate_pct,100
teaberry_orx-fast-eco,bench_update_cycles,25769
teaberry_orx-fast-eco,bench_update_register_cycles,25755
teaberry_orx-fast-eco,cell_area_um2,8586.45
teaberry_orx-fast-eco,core_area_um2,32774.4
teaberry_orx-fast-eco,die_area_um2,34419.9
teaberry_orx-fast-eco,excepted_endpoints,3280
teaberry_orx-fast-eco,exceptions,17
teaberry_orx-fast-eco,hold_slack_ns,0.003004
teaberry_orx-fast-eco,max_delays_ns,4.8138
teaberry_orx-fast-eco,period_ns,0.8138
teaberry_orx-fast-eco,power_mw,110.273
teaberry_orx-fast-eco,setup_slack_ns,0.017977
teaberry_orx-fast-eco,synth_cells,51822
teaberry_orx-fast-eco,timed_endpoints,37487
teaberry_orx-fast-eco,wire_length_um,380763
teaberry_orx-lowpower,bench_stream_latency_cycles,8
teaberry_orx-lowpower,bench_stream_rate_pct,100
teaberry_orx-lowpower,bench_update_cycles,25769
teaberry_orx-lowpower,bench_update_register_cycles,25755
teaberry_orx-lowpower,cell_area_um2,8497.63
teaberry_orx-lowpower,core_area_um2,27337.5
teaberry_orx-lowpower,die_area_um2,28814.2
teaberry_orx-lowpower,excepted_endpoints,3280
teaberry_orx-lowpower,exceptions,17
teaberry_orx-lowpower,hold_slack_ns,0.007492
teaberry_orx-lowpower,max_delays_ns,4.889
teaberry_orx-lowpower,period_ns,0.889
teaberry_orx-lowpower,power_mw,66.0644
teaberry_orx-lowpower,setup_slack_ns,0.024704
teaberry_orx-lowpower,synth_cells,49860
teaberry_orx-lowpower,timed_endpoints,36403
teaberry_orx-lowpower,wire_length_um,350062
teaberry_orx-wideram,bench_stream_latency_cycles,8
teaberry_orx-wideram,bench_stream_rate_pct,100
teaberry_orx-wideram,bench_update_cycles,25769
teaberry_orx-wideram,bench_update_register_cycles,25755
teaberry_orx-wideram,cell_area_um2,8418.27
teaberry_orx-wideram,core_area_um2,27337.5
teaberry_orx-wideram,die_area_um2,28814.2
teaberry_orx-wideram,excepted_endpoints,3250
teaberry_orx-wideram,exceptions,17
teaberry_orx-wideram,hold_slack_ns,0.005954
teaberry_orx-wideram,max_delays_ns,4.889
teaberry_orx-wideram,period_ns,0.889
teaberry_orx-wideram,power_mw,43.4414
teaberry_orx-wideram,setup_slack_ns,0.027781
teaberry_orx-wideram,synth_cells,50535
teaberry_orx-wideram,timed_endpoints,36058
teaberry_orx-wideram,wire_length_um,308763
teaberry_orx-wideram-swapfix,bench_stream_latency_cycles,8
teaberry_orx-wideram-swapfix,bench_stream_rate_pct,100
teaberry_orx-wideram-swapfix,bench_update_cycles,25769
teaberry_orx-wideram-swapfix,bench_update_register_cycles,25755
teaberry_orx-wideram-swapfix,cell_area_um2,8415.71
teaberry_orx-wideram-swapfix,core_area_um2,27337.5
teaberry_orx-wideram-swapfix,die_area_um2,28814.2
teaberry_orx-wideram-swapfix,excepted_endpoints,3250
teaberry_orx-wideram-swapfix,exceptions,17
teaberry_orx-wideram-swapfix,hold_slack_ns,0.004586
teaberry_orx-wideram-swapfix,max_delays_ns,4.889
teaberry_orx-wideram-swapfix,period_ns,0.889
teaberry_orx-wideram-swapfix,power_mw,43.402
teaberry_orx-wideram-swapfix,setup_slack_ns,0.02493
teaberry_orx-wideram-swapfix,synth_cells,50737
teaberry_orx-wideram-swapfix,timed_endpoints,36058
teaberry_orx-wideram-swapfix,wire_length_um,310734
