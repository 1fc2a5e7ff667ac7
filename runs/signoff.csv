name,figure,value
erat,bench_cycles,12000
erat,bench_lookup_rate_pct,100
erat,cell_area_um2,6118.63
erat,core_area_um2,50084.3
erat,die_area_um2,51597.8
erat,excepted_endpoints,96
erat,exceptions,22
erat,hold_slack_ns,0.00067
erat,max_delays_ns,2.843
erat,period_ns,1.176
erat,power_mw,53.2257
erat,setup_slack_ns,0.063057
erat,synth_cells,45435
erat,timed_endpoints,24204
erat,wire_length_um,601637
erat8,bench_cycles,12000
erat8,bench_lookup_rate_pct,100
erat8,cell_area_um2,7814.81
erat8,core_area_um2,66008.9
erat8,die_area_um2,67744.5
erat8,excepted_endpoints,96
erat8,exceptions,22
erat8,hold_slack_ns,0.009868
erat8,max_delays_ns,2.843
erat8,period_ns,1.176
erat8,power_mw,68.4112
erat8,setup_slack_ns,0.087689
erat8,synth_cells,55583
erat8,timed_endpoints,29864
erat8,wire_length_um,799014
erat_eco1,bench_cycles,12000
erat_eco1,bench_lookup_rate_pct,100
erat_eco1,cell_area_um2,6120.96
erat_eco1,core_area_um2,50084.3
erat_eco1,die_area_um2,51597.8
erat_eco1,excepted_endpoints,96
erat_eco1,exceptions,22
erat_eco1,hold_slack_ns,0.000687
erat_eco1,max_delays_ns,2.843
erat_eco1,period_ns,1.176
erat_eco1,power_mw,53.2259
erat_eco1,setup_slack_ns,0.063055
erat_eco1,synth_cells,44787
erat_eco1,timed_endpoints,24204
erat_eco1,wire_length_um,601888
erat_eco2,bench_cycles,12000
erat_eco2,bench_lookup_rate_pct,100
erat_eco2,cell_area_um2,6120.96
erat_eco2,core_area_um2,50084.3
erat_eco2,die_area_um2,51597.8
erat_eco2,excepted_endpoints,96
erat_eco2,exceptions,22
erat_eco2,hold_slack_ns,0.000687
erat_eco2,max_delays_ns,2.843
erat_eco2,period_ns,1.176
erat_eco2,power_mw,53.226
erat_eco2,setup_slack_ns,0.063055
erat_eco2,synth_cells,44855
erat_eco2,timed_endpoints,24204
erat_eco2,wire_length_um,601901
