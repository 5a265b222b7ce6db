name,figure,value
rdp_pc,bench_cycles,3629
rdp_pc,bench_return_gbps,1024.1
rdp_pc,cell_area_um2,2609.98
rdp_pc,core_area_um2,4731.85
rdp_pc,die_area_um2,5049.35
rdp_pc,excepted_endpoints,894
rdp_pc,exceptions,12
rdp_pc,hold_slack_ns,0.005695
rdp_pc,max_delays_ns,1.8
rdp_pc,period_ns,0.9412
rdp_pc,power_mw,10.0482
rdp_pc,setup_slack_ns,0.014652
rdp_pc,synth_cells,13014
rdp_pc,timed_endpoints,16576
rdp_pc,wire_length_um,85004.7
rdp_top,bench_cycles,3629
rdp_top,bench_return_gbps,1024.1
rdp_top,cell_area_um2,7848.84
rdp_top,core_area_um2,44005.9
rdp_top,die_area_um2,44494.9
rdp_top,excepted_endpoints,376
rdp_top,exceptions,14
rdp_top,hold_slack_ns,0.00585
rdp_top,max_delays_ns,10.9412
rdp_top,period_ns,0.9412
rdp_top,power_mw,203.489
rdp_top,setup_slack_ns,0.015951
rdp_top,synth_cells,47266
rdp_top,timed_endpoints,42112
rdp_top,wire_length_um,633026
rdp_top_eco1,bench_cycles,3647
rdp_top_eco1,bench_return_gbps,1024.1
rdp_top_eco1,cell_area_um2,7869.09
rdp_top_eco1,core_area_um2,44005.9
rdp_top_eco1,die_area_um2,44494.9
rdp_top_eco1,excepted_endpoints,376
rdp_top_eco1,exceptions,14
rdp_top_eco1,hold_slack_ns,0.005417
rdp_top_eco1,max_delays_ns,10.9412
rdp_top_eco1,period_ns,0.9412
rdp_top_eco1,power_mw,203.487
rdp_top_eco1,setup_slack_ns,0.020511
rdp_top_eco1,synth_cells,47583
rdp_top_eco1,timed_endpoints,42120
rdp_top_eco1,wire_length_um,637138
