name,figure,value
bodkin_xpic,bench_adaptation_delay_cycles,30
bodkin_xpic,bench_cycles,42497
bodkin_xpic,bench_cycles_per_symbol,10
bodkin_xpic,cell_area_um2,754773
bodkin_xpic,core_area_um2,3.92701e+06
bodkin_xpic,die_area_um2,4.01198e+06
bodkin_xpic,die_aspect,1.32806
bodkin_xpic,excepted_endpoints,9352
bodkin_xpic,exceptions,12
bodkin_xpic,hold_slack_ns,0.02106
bodkin_xpic,max_delays_ns,13.333
bodkin_xpic,period_ns,13.333
bodkin_xpic,power_mw,110.795
bodkin_xpic,setup_slack_ns,0.270958
bodkin_xpic,synth_cells,94311
bodkin_xpic,timed_endpoints,36913
bodkin_xpic,wire_length_um,3.49496e+06
