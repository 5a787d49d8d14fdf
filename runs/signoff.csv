name,figure,value
plb_sweep,bench_mbist_cycles,2573
plb_sweep,bench_pass_cycles,8430
plb_sweep,bench_pass_cycles_ordered,8433
plb_sweep,bench_pass_cycles_spread,9489
plb_sweep,bench_window_load_cycles,5
plb_sweep,cell_area_um2,3845.94
plb_sweep,core_area_um2,10182.1
plb_sweep,die_area_um2,10628.8
plb_sweep,excepted_endpoints,0
plb_sweep,exceptions,6
plb_sweep,hold_slack_ns,0.00407
plb_sweep,period_ns,0.9375
plb_sweep,power_mw,28.8759
plb_sweep,setup_slack_ns,0.005948
plb_sweep,synth_cells,25430
plb_sweep,timed_endpoints,24948
plb_sweep,wire_length_um,163346
plb_top,bench_mbist_cycles,2573
plb_top,bench_pass_cycles,8430
plb_top,bench_pass_cycles_ordered,8433
plb_top,bench_pass_cycles_spread,9489
plb_top,bench_window_load_cycles,5
plb_top,cell_area_um2,6266.7
plb_top,core_area_um2,80827.6
plb_top,die_area_um2,82069.9
plb_top,excepted_endpoints,752
plb_top,exceptions,32
plb_top,hold_slack_ns,0.000989
plb_top,max_delays_ns,15.9375
plb_top,period_ns,0.9375
plb_top,power_mw,211.799
plb_top,setup_slack_ns,0.024943
plb_top,synth_cells,35467
plb_top,timed_endpoints,49528
plb_top,wire_length_um,574306
