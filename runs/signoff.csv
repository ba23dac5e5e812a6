name,figure,value
kowari_dfe-a,bench_cycles_per_symbol,12
kowari_dfe-a,cell_area_um2,944678
kowari_dfe-a,core_area_um2,3.17452e+06
kowari_dfe-a,die_area_um2,3.24956e+06
kowari_dfe-a,excepted_endpoints,1882
kowari_dfe-a,exceptions,10
kowari_dfe-a,hold_slack_ns,0.029356
kowari_dfe-a,max_delays_ns,7
kowari_dfe-a,period_ns,8.5106
kowari_dfe-a,power_mw,141.325
kowari_dfe-a,setup_slack_ns,0.019945
kowari_dfe-a,synth_cells,104657
kowari_dfe-a,timed_endpoints,23632
kowari_dfe-a,wire_length_um,2.60727e+06
kowari_dfe-b,bench_cycles_per_symbol,12
kowari_dfe-b,cell_area_um2,941029
kowari_dfe-b,core_area_um2,3.17452e+06
kowari_dfe-b,die_area_um2,3.24956e+06
kowari_dfe-b,excepted_endpoints,1880
kowari_dfe-b,exceptions,10
kowari_dfe-b,hold_slack_ns,0.030876
kowari_dfe-b,max_delays_ns,7
kowari_dfe-b,period_ns,8.5106
kowari_dfe-b,power_mw,142.338
kowari_dfe-b,setup_slack_ns,-0.242934
kowari_dfe-b,synth_cells,104657
kowari_dfe-b,timed_endpoints,23631
kowari_dfe-b,wire_length_um,2.6948e+06
