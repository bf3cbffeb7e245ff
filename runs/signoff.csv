name,figure,value
ilr,bench_block_cycles,96
ilr,bench_latency_cycles,21
ilr,cell_area_um2,6722.91
ilr,core_area_um2,63186.5
ilr,die_area_um2,63186.5
ilr,excepted_endpoints,400
ilr,exceptions,10
ilr,hold_slack_ns,0.004176
ilr,max_delays_ns,0.84175
ilr,period_ns,0.84175
ilr,power_mw,86.4661
ilr,setup_slack_ns,0.050686
ilr,synth_cells,36124
ilr,timed_endpoints,39272
ilr,wire_length_um,724645
