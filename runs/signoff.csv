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
