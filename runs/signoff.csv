name,figure,value
ord_tile,bench_after_traffic_end_ns,8511
ord_tile,bench_after_traffic_start_ns,6671
ord_tile,bench_completion_offset_max,91
ord_tile,bench_completions_beyond_window,503
ord_tile,bench_completions_per_kcycle,8000
ord_tile,bench_heads_apart,32
ord_tile,bench_kept_head_lag_max,56
ord_tile,bench_out_of_order_numbers,18888
ord_tile,bench_reverse_completions_per_kcycle,6825
ord_tile,bench_steady_end_ns,2564
ord_tile,bench_steady_start_ns,383
ord_tile,bench_token_lap_cycles,44
ord_tile,bench_two_tiles_completions_per_kcycle,2000
ord_tile,cell_area_um2,3378.03
ord_tile,core_area_um2,4441.65
ord_tile,die_area_um2,4735.58
ord_tile,excepted_endpoints,216
ord_tile,exceptions,14
ord_tile,hold_slack_ns,0.014619
ord_tile,max_delays_ns,0.909
ord_tile,period_ns,0.909
ord_tile,power_mw,1.03365
ord_tile,setup_slack_ns,0.02523
ord_tile,synth_cells,19559
ord_tile,timed_endpoints,15380
ord_tile,wire_length_um,173761
ord_tile_eco,bench_after_traffic_end_ns,8511
ord_tile_eco,bench_after_traffic_start_ns,6671
ord_tile_eco,bench_completion_offset_max,91
ord_tile_eco,bench_completions_after_traffic_per_kcycle,8000
ord_tile_eco,bench_completions_beyond_window,503
ord_tile_eco,bench_completions_per_kcycle,8000
ord_tile_eco,bench_domains_granted_after_traffic,32
ord_tile_eco,bench_heads_apart,32
ord_tile_eco,bench_kept_head_lag_max,56
ord_tile_eco,bench_out_of_order_numbers,18888
ord_tile_eco,bench_reverse_completions_per_kcycle,6825
ord_tile_eco,bench_steady_end_ns,2564
ord_tile_eco,bench_steady_start_ns,383
ord_tile_eco,bench_token_lap_cycles,44
ord_tile_eco,bench_two_tiles_completions_per_kcycle,2000
ord_tile_eco,cell_area_um2,3411.65
ord_tile_eco,core_area_um2,4441.65
ord_tile_eco,die_area_um2,4735.58
ord_tile_eco,excepted_endpoints,216
ord_tile_eco,exceptions,14
ord_tile_eco,hold_slack_ns,0.013326
ord_tile_eco,max_delays_ns,0.909
ord_tile_eco,period_ns,0.909
ord_tile_eco,power_mw,1.09817
ord_tile_eco,setup_slack_ns,0.024311
ord_tile_eco,synth_cells,19269
ord_tile_eco,timed_endpoints,15580
ord_tile_eco,wire_length_um,178392
paonia_ord,bench_after_traffic_end_ns,8511
paonia_ord,bench_after_traffic_start_ns,6671
paonia_ord,bench_completion_offset_max,91
paonia_ord,bench_completions_beyond_window,503
paonia_ord,bench_completions_per_kcycle,8000
paonia_ord,bench_heads_apart,32
paonia_ord,bench_kept_head_lag_max,56
paonia_ord,bench_out_of_order_numbers,18888
paonia_ord,bench_reverse_completions_per_kcycle,6825
paonia_ord,bench_steady_end_ns,2564
paonia_ord,bench_steady_start_ns,383
paonia_ord,bench_token_lap_cycles,44
paonia_ord,bench_two_tiles_completions_per_kcycle,2000
paonia_ord,cell_area_um2,5028.13
paonia_ord,core_area_um2,51237.6
paonia_ord,die_area_um2,52250.6
paonia_ord,excepted_endpoints,224
paonia_ord,exceptions,14
paonia_ord,hold_slack_ns,0.013879
paonia_ord,max_delays_ns,0.909
paonia_ord,period_ns,0.909
paonia_ord,power_mw,10.9036
paonia_ord,setup_slack_ns,0.021489
paonia_ord,synth_cells,22829
paonia_ord,timed_endpoints,26212
paonia_ord,wire_length_um,251168
paonia_ord_eco,bench_after_traffic_end_ns,8511
paonia_ord_eco,bench_after_traffic_start_ns,6671
paonia_ord_eco,bench_completion_offset_max,91
paonia_ord_eco,bench_completions_after_traffic_per_kcycle,8000
paonia_ord_eco,bench_completions_beyond_window,503
paonia_ord_eco,bench_completions_per_kcycle,8000
paonia_ord_eco,bench_domains_granted_after_traffic,32
paonia_ord_eco,bench_heads_apart,32
paonia_ord_eco,bench_kept_head_lag_max,56
paonia_ord_eco,bench_out_of_order_numbers,18888
paonia_ord_eco,bench_reverse_completions_per_kcycle,6825
paonia_ord_eco,bench_steady_end_ns,2564
paonia_ord_eco,bench_steady_start_ns,383
paonia_ord_eco,bench_token_lap_cycles,44
paonia_ord_eco,bench_two_tiles_completions_per_kcycle,2000
paonia_ord_eco,cell_area_um2,5028.13
paonia_ord_eco,core_area_um2,51237.6
paonia_ord_eco,die_area_um2,52250.6
paonia_ord_eco,excepted_endpoints,224
paonia_ord_eco,exceptions,14
paonia_ord_eco,hold_slack_ns,0.013879
paonia_ord_eco,max_delays_ns,0.909
paonia_ord_eco,period_ns,0.909
paonia_ord_eco,power_mw,11.4197
paonia_ord_eco,setup_slack_ns,0.021489
paonia_ord_eco,synth_cells,22829
paonia_ord_eco,timed_endpoints,26212
paonia_ord_eco,wire_length_um,251168
