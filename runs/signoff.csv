name,figure,value
xfp,bench_bytes_per_cycle,16
xfp,bench_cycles,39236
xfp,bench_events_per_cycle,1
xfp,bench_verdict_latency_cycles,10
xfp,cell_area_um2,13004.9
xfp,core_area_um2,45494.3
xfp,die_area_um2,46656
xfp,excepted_endpoints,526
xfp,exceptions,16
xfp,hold_slack_ns,0.004678
xfp,max_delays_ns,1.25
xfp,period_ns,1.25
xfp,power_mw,66.6388
xfp,setup_slack_ns,0.005371
xfp,synth_cells,84071
xfp,timed_endpoints,73978
xfp,wire_length_um,682893
xfp_automaton,bench_bytes_per_cycle,16
xfp_automaton,bench_cycles,39236
xfp_automaton,bench_events_per_cycle,1
xfp_automaton,bench_verdict_latency_cycles,10
xfp_automaton,cell_area_um2,3609.67
xfp_automaton,core_area_um2,9871.24
xfp_automaton,die_area_um2,10305.1
xfp_automaton,excepted_endpoints,0
xfp_automaton,exceptions,2
xfp_automaton,hold_slack_ns,0.005508
xfp_automaton,period_ns,1.25
xfp_automaton,power_mw,14.2306
xfp_automaton,setup_slack_ns,0.017549
xfp_automaton,synth_cells,13320
xfp_automaton,timed_endpoints,24910
xfp_automaton,wire_length_um,194393
