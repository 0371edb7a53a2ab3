name,figure,value
xfp,bench_bytes_per_cycle,16
xfp,bench_cycles,37268
xfp,bench_events_per_cycle,1
xfp,bench_verdict_latency_cycles,10
xfp,cell_area_um2,13214.2
xfp,core_area_um2,45494.3
xfp,die_area_um2,46656
xfp,excepted_endpoints,526
xfp,exceptions,15
xfp,hold_slack_ns,0.004688
xfp,max_delays_ns,1.25
xfp,period_ns,1.25
xfp,power_mw,66.4728
xfp,setup_slack_ns,0.010711
xfp,synth_cells,83844
xfp,timed_endpoints,86021
xfp,wire_length_um,752475
xfp_automaton,bench_bytes_per_cycle,16
xfp_automaton,bench_cycles,37268
xfp_automaton,bench_events_per_cycle,1
xfp_automaton,bench_verdict_latency_cycles,10
xfp_automaton,cell_area_um2,3609.57
xfp_automaton,core_area_um2,9871.24
xfp_automaton,die_area_um2,10305.1
xfp_automaton,excepted_endpoints,0
xfp_automaton,exceptions,1
xfp_automaton,hold_slack_ns,0.005165
xfp_automaton,period_ns,1.25
xfp_automaton,power_mw,14.0483
xfp_automaton,setup_slack_ns,0.014183
xfp_automaton,synth_cells,13320
xfp_automaton,timed_endpoints,31074
xfp_automaton,wire_length_um,194397
