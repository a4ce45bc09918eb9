name,figure,value
ilkrx,bench_beats_per_cycle,1
ilkrx,bench_cycles,3444
ilkrx,bench_drain_words_per_cycle,7.992
ilkrx,bench_latency_cycles,10
ilkrx,bench_payload_words_per_cycle,7.627
ilkrx,cell_area_um2,8189.97
ilkrx,core_area_um2,20990.8
ilkrx,die_area_um2,22575.2
ilkrx,excepted_endpoints,231
ilkrx,exceptions,12
ilkrx,hold_slack_ns,0.003397
ilkrx,max_delays_ns,0.952
ilkrx,period_ns,0.952
ilkrx,power_mw,109.843
ilkrx,setup_slack_ns,0.009544
ilkrx,synth_cells,55658
ilkrx,timed_endpoints,30464
ilkrx,wire_length_um,600901
ilkrx-eco,bench_beats_per_cycle,1
ilkrx-eco,bench_cycles,3507
ilkrx-eco,bench_drain_words_per_cycle,7.992
ilkrx-eco,bench_latency_cycles,10
ilkrx-eco,bench_payload_words_per_cycle,7.627
ilkrx-eco,cell_area_um2,8198.93
ilkrx-eco,core_area_um2,20990.8
ilkrx-eco,die_area_um2,22575.2
ilkrx-eco,excepted_endpoints,231
ilkrx-eco,exceptions,12
ilkrx-eco,hold_slack_ns,0.003302
ilkrx-eco,max_delays_ns,0.952
ilkrx-eco,period_ns,0.952
ilkrx-eco,power_mw,109.726
ilkrx-eco,setup_slack_ns,0.009646
ilkrx-eco,synth_cells,55731
ilkrx-eco,timed_endpoints,30500
ilkrx-eco,wire_length_um,601914
