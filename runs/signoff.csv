name,figure,value
bodkin_xpic,bench_adaptation_delay_cycles,30
bodkin_xpic,bench_cycles,42239
bodkin_xpic,bench_cycles_per_symbol,10
bodkin_xpic,cell_area_um2,751269
bodkin_xpic,core_area_um2,3.9278e+06
bodkin_xpic,die_area_um2,4.01277e+06
bodkin_xpic,die_aspect,1.32833
bodkin_xpic,excepted_endpoints,9334
bodkin_xpic,exceptions,12
bodkin_xpic,hold_slack_ns,0.036858
bodkin_xpic,max_delays_ns,13.333
bodkin_xpic,period_ns,13.333
bodkin_xpic,power_mw,110.684
bodkin_xpic,setup_slack_ns,0.073666
bodkin_xpic,synth_cells,94591
bodkin_xpic,timed_endpoints,36884
bodkin_xpic,wire_length_um,3.46959e+06
