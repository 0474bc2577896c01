name,figure,value
heathfield,bench_banks_hash0_bank0_per_200,100
heathfield,bench_banks_hash0_split_per_200,200
heathfield,bench_banks_hash1_bank0_per_200,100
heathfield,bench_banks_hash1_split_per_200,200
heathfield,bench_banks_hash2_bank0_per_200,100
heathfield,bench_banks_hash2_split_per_200,200
heathfield,bench_banks_hash3_bank0_per_200,100
heathfield,bench_banks_hash3_split_per_200,200
heathfield,bench_cycles,1757
heathfield,bench_dispatch_per_kcycle,1000
heathfield,bench_fairness_worst_wakeup_cycles,3
heathfield,bench_reset_hash0_bank0_per_200,100
heathfield,bench_stream_long_latency_per_kcycle,1000
heathfield,bench_stream_with_loads_latency14_per_kcycle,1000
heathfield,bench_stream_with_loads_per_kcycle,1000
heathfield,bench_stream_with_waiting_per_kcycle,1000
heathfield,bench_taglimit_stream_per_kcycle,1000
heathfield,cell_area_um2,7394.68
heathfield,core_area_um2,20610.3
heathfield,die_area_um2,21949.3
heathfield,excepted_endpoints,0
heathfield,exceptions,4
heathfield,hold_slack_ns,0.013402
heathfield,period_ns,1.176
heathfield,power_mw,101.163
heathfield,setup_slack_ns,0.11614
heathfield,synth_cells,33759
heathfield,timed_endpoints,46030
heathfield,wire_length_um,399820
heathfield_938,bench_banks_hash0_bank0_per_200,100
heathfield_938,bench_banks_hash0_split_per_200,200
heathfield_938,bench_banks_hash1_bank0_per_200,100
heathfield_938,bench_banks_hash1_split_per_200,200
heathfield_938,bench_banks_hash2_bank0_per_200,100
heathfield_938,bench_banks_hash2_split_per_200,200
heathfield_938,bench_banks_hash3_bank0_per_200,100
heathfield_938,bench_banks_hash3_split_per_200,200
heathfield_938,bench_cycles,1757
heathfield_938,bench_dispatch_per_kcycle,1000
heathfield_938,bench_fairness_worst_wakeup_cycles,3
heathfield_938,bench_reset_hash0_bank0_per_200,100
heathfield_938,bench_stream_long_latency_per_kcycle,1000
heathfield_938,bench_stream_with_loads_latency14_per_kcycle,1000
heathfield_938,bench_stream_with_loads_per_kcycle,1000
heathfield_938,bench_stream_with_waiting_per_kcycle,1000
heathfield_938,bench_taglimit_stream_per_kcycle,1000
heathfield_938,cell_area_um2,7478.26
heathfield_938,core_area_um2,20610.3
heathfield_938,die_area_um2,21949.3
heathfield_938,excepted_endpoints,0
heathfield_938,exceptions,4
heathfield_938,hold_slack_ns,0.013626
heathfield_938,period_ns,1.066
heathfield_938,power_mw,111.856
heathfield_938,setup_slack_ns,0.098248
heathfield_938,synth_cells,33982
heathfield_938,timed_endpoints,46034
heathfield_938,wire_length_um,405865
heathfield_938_throttle,bench_banks_hash0_bank0_per_200,100
heathfield_938_throttle,bench_banks_hash0_split_per_200,200
heathfield_938_throttle,bench_banks_hash1_bank0_per_200,100
heathfield_938_throttle,bench_banks_hash1_split_per_200,200
heathfield_938_throttle,bench_banks_hash2_bank0_per_200,100
heathfield_938_throttle,bench_banks_hash2_split_per_200,200
heathfield_938_throttle,bench_banks_hash3_bank0_per_200,100
heathfield_938_throttle,bench_banks_hash3_split_per_200,200
heathfield_938_throttle,bench_cycles,1757
heathfield_938_throttle,bench_dispatch_per_kcycle,1000
heathfield_938_throttle,bench_fairness_worst_wakeup_cycles,3
heathfield_938_throttle,bench_reset_hash0_bank0_per_200,100
heathfield_938_throttle,bench_stream_long_latency_per_kcycle,1000
heathfield_938_throttle,bench_stream_with_loads_latency14_per_kcycle,1000
heathfield_938_throttle,bench_stream_with_loads_per_kcycle,1000
heathfield_938_throttle,bench_stream_with_waiting_per_kcycle,1000
heathfield_938_throttle,bench_taglimit_stream_per_kcycle,1000
heathfield_938_throttle,cell_area_um2,7478.26
heathfield_938_throttle,core_area_um2,20610.3
heathfield_938_throttle,die_area_um2,21949.3
heathfield_938_throttle,excepted_endpoints,0
heathfield_938_throttle,exceptions,4
heathfield_938_throttle,hold_slack_ns,0.013626
heathfield_938_throttle,period_ns,1.066
heathfield_938_throttle,power_mw,111.862
heathfield_938_throttle,setup_slack_ns,0.082642
heathfield_938_throttle,synth_cells,34063
heathfield_938_throttle,timed_endpoints,46042
heathfield_938_throttle,wire_length_um,406362
heathfield_938_throttle_drcfix,bench_banks_hash0_bank0_per_200,100
heathfield_938_throttle_drcfix,bench_banks_hash0_split_per_200,200
heathfield_938_throttle_drcfix,bench_banks_hash1_bank0_per_200,100
heathfield_938_throttle_drcfix,bench_banks_hash1_split_per_200,200
heathfield_938_throttle_drcfix,bench_banks_hash2_bank0_per_200,100
heathfield_938_throttle_drcfix,bench_banks_hash2_split_per_200,200
heathfield_938_throttle_drcfix,bench_banks_hash3_bank0_per_200,100
heathfield_938_throttle_drcfix,bench_banks_hash3_split_per_200,200
heathfield_938_throttle_drcfix,bench_cycles,1757
heathfield_938_throttle_drcfix,bench_dispatch_per_kcycle,1000
heathfield_938_throttle_drcfix,bench_fairness_worst_wakeup_cycles,3
heathfield_938_throttle_drcfix,bench_reset_hash0_bank0_per_200,100
heathfield_938_throttle_drcfix,bench_stream_long_latency_per_kcycle,1000
heathfield_938_throttle_drcfix,bench_stream_with_loads_latency14_per_kcycle,1000
heathfield_938_throttle_drcfix,bench_stream_with_loads_per_kcycle,1000
heathfield_938_throttle_drcfix,bench_stream_with_waiting_per_kcycle,1000
heathfield_938_throttle_drcfix,bench_taglimit_stream_per_kcycle,1000
heathfield_938_throttle_drcfix,cell_area_um2,7478.26
heathfield_938_throttle_drcfix,core_area_um2,20610.3
heathfield_938_throttle_drcfix,die_area_um2,21949.3
heathfield_938_throttle_drcfix,excepted_endpoints,0
heathfield_938_throttle_drcfix,exceptions,4
heathfield_938_throttle_drcfix,hold_slack_ns,0.013626
heathfield_938_throttle_drcfix,period_ns,1.066
heathfield_938_throttle_drcfix,power_mw,111.862
heathfield_938_throttle_drcfix,setup_slack_ns,0.082642
heathfield_938_throttle_drcfix,synth_cells,34063
heathfield_938_throttle_drcfix,timed_endpoints,46042
heathfield_938_throttle_drcfix,wire_length_um,406362
heathfield_compact,bench_banks_hash0_bank0_per_200,100
heathfield_compact,bench_banks_hash0_split_per_200,200
heathfield_compact,bench_banks_hash1_bank0_per_200,100
heathfield_compact,bench_banks_hash1_split_per_200,200
heathfield_compact,bench_banks_hash2_bank0_per_200,100
heathfield_compact,bench_banks_hash2_split_per_200,200
heathfield_compact,bench_banks_hash3_bank0_per_200,100
heathfield_compact,bench_banks_hash3_split_per_200,200
heathfield_compact,bench_cycles,1757
heathfield_compact,bench_dispatch_per_kcycle,1000
heathfield_compact,bench_fairness_worst_wakeup_cycles,3
heathfield_compact,bench_reset_hash0_bank0_per_200,100
heathfield_compact,bench_stream_long_latency_per_kcycle,1000
heathfield_compact,bench_stream_with_loads_latency14_per_kcycle,1000
heathfield_compact,bench_stream_with_loads_per_kcycle,1000
heathfield_compact,bench_stream_with_waiting_per_kcycle,1000
heathfield_compact,bench_taglimit_stream_per_kcycle,1000
heathfield_compact,cell_area_um2,7353.32
heathfield_compact,core_area_um2,17351.5
heathfield_compact,die_area_um2,18582.1
heathfield_compact,excepted_endpoints,0
heathfield_compact,exceptions,4
heathfield_compact,hold_slack_ns,0.010749
heathfield_compact,period_ns,1.176
heathfield_compact,power_mw,100.375
heathfield_compact,setup_slack_ns,0.14594
heathfield_compact,synth_cells,33863
heathfield_compact,timed_endpoints,46042
heathfield_compact,wire_length_um,368879
heathfield_compact_drcfix,bench_banks_hash0_bank0_per_200,100
heathfield_compact_drcfix,bench_banks_hash0_split_per_200,200
heathfield_compact_drcfix,bench_banks_hash1_bank0_per_200,100
heathfield_compact_drcfix,bench_banks_hash1_split_per_200,200
heathfield_compact_drcfix,bench_banks_hash2_bank0_per_200,100
heathfield_compact_drcfix,bench_banks_hash2_split_per_200,200
heathfield_compact_drcfix,bench_banks_hash3_bank0_per_200,100
heathfield_compact_drcfix,bench_banks_hash3_split_per_200,200
heathfield_compact_drcfix,bench_cycles,1757
heathfield_compact_drcfix,bench_dispatch_per_kcycle,1000
heathfield_compact_drcfix,bench_fairness_worst_wakeup_cycles,3
heathfield_compact_drcfix,bench_reset_hash0_bank0_per_200,100
heathfield_compact_drcfix,bench_stream_long_latency_per_kcycle,1000
heathfield_compact_drcfix,bench_stream_with_loads_latency14_per_kcycle,1000
heathfield_compact_drcfix,bench_stream_with_loads_per_kcycle,1000
heathfield_compact_drcfix,bench_stream_with_waiting_per_kcycle,1000
heathfield_compact_drcfix,bench_taglimit_stream_per_kcycle,1000
heathfield_compact_drcfix,cell_area_um2,7353.32
heathfield_compact_drcfix,core_area_um2,17351.5
heathfield_compact_drcfix,die_area_um2,18582.1
heathfield_compact_drcfix,excepted_endpoints,0
heathfield_compact_drcfix,exceptions,4
heathfield_compact_drcfix,hold_slack_ns,0.010749
heathfield_compact_drcfix,period_ns,1.176
heathfield_compact_drcfix,power_mw,100.375
heathfield_compact_drcfix,setup_slack_ns,0.14594
heathfield_compact_drcfix,synth_cells,33863
heathfield_compact_drcfix,timed_endpoints,46042
heathfield_compact_drcfix,wire_length_um,368879
heathfield_compact_respin,bench_banks_hash0_bank0_per_200,100
heathfield_compact_respin,bench_banks_hash0_split_per_200,200
heathfield_compact_respin,bench_banks_hash1_bank0_per_200,100
heathfield_compact_respin,bench_banks_hash1_split_per_200,200
heathfield_compact_respin,bench_banks_hash2_bank0_per_200,100
heathfield_compact_respin,bench_banks_hash2_split_per_200,200
heathfield_compact_respin,bench_banks_hash3_bank0_per_200,100
heathfield_compact_respin,bench_banks_hash3_split_per_200,200
heathfield_compact_respin,bench_cycles,1757
heathfield_compact_respin,bench_dispatch_per_kcycle,1000
heathfield_compact_respin,bench_fairness_worst_wakeup_cycles,3
heathfield_compact_respin,bench_reset_hash0_bank0_per_200,100
heathfield_compact_respin,bench_stream_long_latency_per_kcycle,1000
heathfield_compact_respin,bench_stream_with_loads_latency14_per_kcycle,1000
heathfield_compact_respin,bench_stream_with_loads_per_kcycle,1000
heathfield_compact_respin,bench_stream_with_waiting_per_kcycle,1000
heathfield_compact_respin,bench_taglimit_stream_per_kcycle,1000
heathfield_compact_respin,cell_area_um2,7536.4
heathfield_compact_respin,core_area_um2,17351.5
heathfield_compact_respin,die_area_um2,18582.1
heathfield_compact_respin,excepted_endpoints,0
heathfield_compact_respin,exceptions,4
heathfield_compact_respin,hold_slack_ns,0.01394
heathfield_compact_respin,period_ns,1.176
heathfield_compact_respin,power_mw,100.759
heathfield_compact_respin,setup_slack_ns,0.132748
heathfield_compact_respin,synth_cells,35037
heathfield_compact_respin,timed_endpoints,46510
heathfield_compact_respin,wire_length_um,382206
heathfield_in_order,bench_banks_hash0_bank0_per_200,100
heathfield_in_order,bench_banks_hash0_split_per_200,200
heathfield_in_order,bench_banks_hash1_bank0_per_200,100
heathfield_in_order,bench_banks_hash1_split_per_200,200
heathfield_in_order,bench_banks_hash2_bank0_per_200,100
heathfield_in_order,bench_banks_hash2_split_per_200,200
heathfield_in_order,bench_banks_hash3_bank0_per_200,100
heathfield_in_order,bench_banks_hash3_split_per_200,200
heathfield_in_order,bench_cycles,1757
heathfield_in_order,bench_dispatch_per_kcycle,1000
heathfield_in_order,bench_fairness_worst_wakeup_cycles,3
heathfield_in_order,bench_reset_hash0_bank0_per_200,100
heathfield_in_order,bench_stream_long_latency_per_kcycle,1000
heathfield_in_order,bench_stream_with_loads_latency14_per_kcycle,1000
heathfield_in_order,bench_stream_with_loads_per_kcycle,1000
heathfield_in_order,bench_stream_with_waiting_per_kcycle,1000
heathfield_in_order,bench_taglimit_stream_per_kcycle,1000
heathfield_in_order,cell_area_um2,7398.43
heathfield_in_order,core_area_um2,20610.3
heathfield_in_order,die_area_um2,21949.3
heathfield_in_order,excepted_endpoints,0
heathfield_in_order,exceptions,4
heathfield_in_order,hold_slack_ns,0.013402
heathfield_in_order,period_ns,1.176
heathfield_in_order,power_mw,101.165
heathfield_in_order,setup_slack_ns,0.116315
heathfield_in_order,synth_cells,33918
heathfield_in_order,timed_endpoints,46034
heathfield_in_order,wire_length_um,400069
heathfield_in_order_drcfix,bench_banks_hash0_bank0_per_200,100
heathfield_in_order_drcfix,bench_banks_hash0_split_per_200,200
heathfield_in_order_drcfix,bench_banks_hash1_bank0_per_200,100
heathfield_in_order_drcfix,bench_banks_hash1_split_per_200,200
heathfield_in_order_drcfix,bench_banks_hash2_bank0_per_200,100
heathfield_in_order_drcfix,bench_banks_hash2_split_per_200,200
heathfield_in_order_drcfix,bench_banks_hash3_bank0_per_200,100
heathfield_in_order_drcfix,bench_banks_hash3_split_per_200,200
heathfield_in_order_drcfix,bench_cycles,1757
heathfield_in_order_drcfix,bench_dispatch_per_kcycle,1000
heathfield_in_order_drcfix,bench_fairness_worst_wakeup_cycles,3
heathfield_in_order_drcfix,bench_reset_hash0_bank0_per_200,100
heathfield_in_order_drcfix,bench_stream_long_latency_per_kcycle,1000
heathfield_in_order_drcfix,bench_stream_with_loads_latency14_per_kcycle,1000
heathfield_in_order_drcfix,bench_stream_with_loads_per_kcycle,1000
heathfield_in_order_drcfix,bench_stream_with_waiting_per_kcycle,1000
heathfield_in_order_drcfix,bench_taglimit_stream_per_kcycle,1000
heathfield_in_order_drcfix,cell_area_um2,7398.43
heathfield_in_order_drcfix,core_area_um2,20610.3
heathfield_in_order_drcfix,die_area_um2,21949.3
heathfield_in_order_drcfix,excepted_endpoints,0
heathfield_in_order_drcfix,exceptions,4
heathfield_in_order_drcfix,hold_slack_ns,0.013402
heathfield_in_order_drcfix,period_ns,1.176
heathfield_in_order_drcfix,power_mw,101.165
heathfield_in_order_drcfix,setup_slack_ns,0.116315
heathfield_in_order_drcfix,synth_cells,33918
heathfield_in_order_drcfix,timed_endpoints,46034
heathfield_in_order_drcfix,wire_length_um,400069
heathfield_in_order_respin,bench_banks_hash0_bank0_per_200,100
heathfield_in_order_respin,bench_banks_hash0_split_per_200,200
heathfield_in_order_respin,bench_banks_hash1_bank0_per_200,100
heathfield_in_order_respin,bench_banks_hash1_split_per_200,200
heathfield_in_order_respin,bench_banks_hash2_bank0_per_200,100
heathfield_in_order_respin,bench_banks_hash2_split_per_200,200
heathfield_in_order_respin,bench_banks_hash3_bank0_per_200,100
heathfield_in_order_respin,bench_banks_hash3_split_per_200,200
heathfield_in_order_respin,bench_cycles,1757
heathfield_in_order_respin,bench_dispatch_per_kcycle,1000
heathfield_in_order_respin,bench_fairness_worst_wakeup_cycles,3
heathfield_in_order_respin,bench_reset_hash0_bank0_per_200,100
heathfield_in_order_respin,bench_stream_long_latency_per_kcycle,1000
heathfield_in_order_respin,bench_stream_with_loads_latency14_per_kcycle,1000
heathfield_in_order_respin,bench_stream_with_loads_per_kcycle,1000
heathfield_in_order_respin,bench_stream_with_waiting_per_kcycle,1000
heathfield_in_order_respin,bench_taglimit_stream_per_kcycle,1000
heathfield_in_order_respin,cell_area_um2,7365.51
heathfield_in_order_respin,core_area_um2,20610.3
heathfield_in_order_respin,die_area_um2,21949.3
heathfield_in_order_respin,excepted_endpoints,0
heathfield_in_order_respin,exceptions,4
heathfield_in_order_respin,hold_slack_ns,0.012706
heathfield_in_order_respin,period_ns,1.176
heathfield_in_order_respin,power_mw,100.373
heathfield_in_order_respin,setup_slack_ns,0.117084
heathfield_in_order_respin,synth_cells,33918
heathfield_in_order_respin,timed_endpoints,46034
heathfield_in_order_respin,wire_length_um,409249
