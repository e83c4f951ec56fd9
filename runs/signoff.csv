name,figure,value
bodkin_xpic,bench_adaptation_delay_cycles,30
bodkin_xpic,bench_cycles,42239
bodkin_xpic,bench_cycles_per_symbol,10
bodkin_xpic,cell_area_um2,746886
bodkin_xpic,core_area_um2,3.91684e+06
bodkin_xpic,die_area_um2,4.00171e+06
bodkin_xpic,die_aspect,1.32882
bodkin_xpic,excepted_endpoints,9660
bodkin_xpic,exceptions,12
bodkin_xpic,hold_slack_ns,0.053823
bodkin_xpic,max_delays_ns,13.333
bodkin_xpic,period_ns,13.333
bodkin_xpic,power_mw,111.642
bodkin_xpic,setup_slack_ns,0.34778
bodkin_xpic,synth_cells,93869
bodkin_xpic,timed_endpoints,37194
bodkin_xpic,wire_length_um,3.53713e+06
