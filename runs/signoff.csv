name,figure,value
kowari_dfe-a,bench_cycles_per_symbol,12
kowari_dfe-a,cell_area_um2,949657
kowari_dfe-a,core_area_um2,3.17452e+06
kowari_dfe-a,die_area_um2,3.24956e+06
kowari_dfe-a,excepted_endpoints,2156
kowari_dfe-a,exceptions,10
kowari_dfe-a,hold_slack_ns,0.032372
kowari_dfe-a,max_delays_ns,7
kowari_dfe-a,period_ns,8.5106
kowari_dfe-a,power_mw,140.519
kowari_dfe-a,setup_slack_ns,0.276767
kowari_dfe-a,synth_cells,104363
kowari_dfe-a,timed_endpoints,23661
kowari_dfe-a,wire_length_um,2.67726e+06
kowari_dfe-b,bench_cycles_per_symbol,12
kowari_dfe-b,cell_area_um2,949956
kowari_dfe-b,core_area_um2,3.17452e+06
kowari_dfe-b,die_area_um2,3.24956e+06
kowari_dfe-b,excepted_endpoints,2152
kowari_dfe-b,exceptions,10
kowari_dfe-b,hold_slack_ns,0.034786
kowari_dfe-b,max_delays_ns,7
kowari_dfe-b,period_ns,8.5106
kowari_dfe-b,power_mw,140.645
kowari_dfe-b,setup_slack_ns,0.405068
kowari_dfe-b,synth_cells,104363
kowari_dfe-b,timed_endpoints,23659
kowari_dfe-b,wire_length_um,2.77787e+06
kowari_dfe9-a,bench_cycles_per_symbol,8
kowari_dfe9-a,cell_area_um2,1.2693e+06
kowari_dfe9-a,core_area_um2,3.76038e+06
kowari_dfe9-a,die_area_um2,3.84214e+06
kowari_dfe9-a,excepted_endpoints,2534
kowari_dfe9-a,exceptions,10
kowari_dfe9-a,hold_slack_ns,0.030087
kowari_dfe9-a,max_delays_ns,7
kowari_dfe9-a,period_ns,7.2727
kowari_dfe9-a,power_mw,204.307
kowari_dfe9-a,setup_slack_ns,0.294349
kowari_dfe9-a,synth_cells,134104
kowari_dfe9-a,timed_endpoints,30287
kowari_dfe9-a,wire_length_um,3.326e+06
kowari_dfe9-b,bench_cycles_per_symbol,8
kowari_dfe9-b,cell_area_um2,1.26493e+06
kowari_dfe9-b,core_area_um2,3.76038e+06
kowari_dfe9-b,die_area_um2,3.84214e+06
kowari_dfe9-b,excepted_endpoints,2532
kowari_dfe9-b,exceptions,10
kowari_dfe9-b,hold_slack_ns,0.030777
kowari_dfe9-b,max_delays_ns,7
kowari_dfe9-b,period_ns,7.2727
kowari_dfe9-b,power_mw,204.568
kowari_dfe9-b,setup_slack_ns,0.219624
kowari_dfe9-b,synth_cells,134104
kowari_dfe9-b,timed_endpoints,30286
kowari_dfe9-b,wire_length_um,3.33077e+06
kowari_dfe9-base-a,bench_cycles_per_symbol,8
kowari_dfe9-base-a,cell_area_um2,1.26192e+06
kowari_dfe9-base-a,core_area_um2,3.76038e+06
kowari_dfe9-base-a,die_area_um2,3.84214e+06
kowari_dfe9-base-a,excepted_endpoints,2274
kowari_dfe9-base-a,exceptions,10
kowari_dfe9-base-a,hold_slack_ns,0.032401
kowari_dfe9-base-a,max_delays_ns,7
kowari_dfe9-base-a,period_ns,7.2727
kowari_dfe9-base-a,power_mw,204.477
kowari_dfe9-base-a,setup_slack_ns,0.340629
kowari_dfe9-base-a,synth_cells,131982
kowari_dfe9-base-a,timed_endpoints,30263
kowari_dfe9-base-a,wire_length_um,3.32347e+06
kowari_dfe9-base-b,bench_cycles_per_symbol,8
kowari_dfe9-base-b,cell_area_um2,1.26163e+06
kowari_dfe9-base-b,core_area_um2,3.76038e+06
kowari_dfe9-base-b,die_area_um2,3.84214e+06
kowari_dfe9-base-b,excepted_endpoints,2272
kowari_dfe9-base-b,exceptions,10
kowari_dfe9-base-b,hold_slack_ns,0.027857
kowari_dfe9-base-b,max_delays_ns,7
kowari_dfe9-base-b,period_ns,7.2727
kowari_dfe9-base-b,power_mw,204.469
kowari_dfe9-base-b,setup_slack_ns,0.287164
kowari_dfe9-base-b,synth_cells,131982
kowari_dfe9-base-b,timed_endpoints,30262
kowari_dfe9-base-b,wire_length_um,3.32768e+06
kowari_dfe9-eco-a,bench_cycles_per_symbol,8
kowari_dfe9-eco-a,cell_area_um2,1.26192e+06
kowari_dfe9-eco-a,core_area_um2,3.76038e+06
kowari_dfe9-eco-a,die_area_um2,3.84214e+06
kowari_dfe9-eco-a,excepted_endpoints,2282
kowari_dfe9-eco-a,exceptions,10
kowari_dfe9-eco-a,hold_slack_ns,0.032401
kowari_dfe9-eco-a,max_delays_ns,7
kowari_dfe9-eco-a,period_ns,7.2727
kowari_dfe9-eco-a,power_mw,204.489
kowari_dfe9-eco-a,setup_slack_ns,0.340521
kowari_dfe9-eco-a,synth_cells,133941
kowari_dfe9-eco-a,timed_endpoints,30267
kowari_dfe9-eco-a,wire_length_um,3.32886e+06
kowari_dfe9-eco-b,bench_cycles_per_symbol,8
kowari_dfe9-eco-b,cell_area_um2,1.26163e+06
kowari_dfe9-eco-b,core_area_um2,3.76038e+06
kowari_dfe9-eco-b,die_area_um2,3.84214e+06
kowari_dfe9-eco-b,excepted_endpoints,2280
kowari_dfe9-eco-b,exceptions,10
kowari_dfe9-eco-b,hold_slack_ns,0.027921
kowari_dfe9-eco-b,max_delays_ns,7
kowari_dfe9-eco-b,period_ns,7.2727
kowari_dfe9-eco-b,power_mw,204.479
kowari_dfe9-eco-b,setup_slack_ns,0.242493
kowari_dfe9-eco-b,synth_cells,133941
kowari_dfe9-eco-b,timed_endpoints,30266
kowari_dfe9-eco-b,wire_length_um,3.33263e+06
