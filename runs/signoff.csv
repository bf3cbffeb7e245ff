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
ilr-base,bench_block_cycles,96
ilr-base,bench_latency_cycles,21
ilr-base,cell_area_um2,6981.76
ilr-base,core_area_um2,63186.5
ilr-base,die_area_um2,63186.5
ilr-base,excepted_endpoints,400
ilr-base,exceptions,10
ilr-base,hold_slack_ns,0.004181
ilr-base,max_delays_ns,0.84175
ilr-base,period_ns,0.84175
ilr-base,power_mw,87.161
ilr-base,setup_slack_ns,0.106393
ilr-base,synth_cells,36204
ilr-base,timed_endpoints,39272
ilr-base,wire_length_um,726921
ilr-count-base,bench_block_cycles,96
ilr-count-base,bench_latency_cycles,21
ilr-count-base,cell_area_um2,7161.84
ilr-count-base,core_area_um2,63186.5
ilr-count-base,die_area_um2,63186.5
ilr-count-base,excepted_endpoints,404
ilr-count-base,exceptions,10
ilr-count-base,hold_slack_ns,0.004197
ilr-count-base,max_delays_ns,0.84175
ilr-count-base,period_ns,0.84175
ilr-count-base,power_mw,87.256
ilr-count-base,setup_slack_ns,0.106253
ilr-count-base,synth_cells,36640
ilr-count-base,timed_endpoints,39394
ilr-count-base,wire_length_um,736886
ilr-count-fast,bench_block_cycles,96
ilr-count-fast,bench_latency_cycles,21
ilr-count-fast,cell_area_um2,7161.84
ilr-count-fast,core_area_um2,63186.5
ilr-count-fast,die_area_um2,63186.5
ilr-count-fast,excepted_endpoints,404
ilr-count-fast,exceptions,10
ilr-count-fast,hold_slack_ns,0.004197
ilr-count-fast,max_delays_ns,1.61098
ilr-count-fast,period_ns,0.76923
ilr-count-fast,power_mw,91.5677
ilr-count-fast,setup_slack_ns,0.033733
ilr-count-fast,synth_cells,36640
ilr-count-fast,timed_endpoints,39394
ilr-count-fast,wire_length_um,736886
ilr-eco-base,bench_block_cycles,96
ilr-eco-base,bench_latency_cycles,21
ilr-eco-base,cell_area_um2,7030.18
ilr-eco-base,core_area_um2,63186.5
ilr-eco-base,die_area_um2,63186.5
ilr-eco-base,excepted_endpoints,400
ilr-eco-base,exceptions,10
ilr-eco-base,hold_slack_ns,0.004174
ilr-eco-base,max_delays_ns,0.84175
ilr-eco-base,period_ns,0.84175
ilr-eco-base,power_mw,87.2007
ilr-eco-base,setup_slack_ns,0.106526
ilr-eco-base,synth_cells,36797
ilr-eco-base,timed_endpoints,39324
ilr-eco-base,wire_length_um,731293
ilr-eco-fast,bench_block_cycles,96
ilr-eco-fast,bench_latency_cycles,21
ilr-eco-fast,cell_area_um2,7030.18
ilr-eco-fast,core_area_um2,63186.5
ilr-eco-fast,die_area_um2,63186.5
ilr-eco-fast,excepted_endpoints,400
ilr-eco-fast,exceptions,10
ilr-eco-fast,hold_slack_ns,0.004174
ilr-eco-fast,max_delays_ns,1.61098
ilr-eco-fast,period_ns,0.76923
ilr-eco-fast,power_mw,91.5074
ilr-eco-fast,setup_slack_ns,0.034006
ilr-eco-fast,synth_cells,36797
ilr-eco-fast,timed_endpoints,39324
ilr-eco-fast,wire_length_um,731293
ilr-fast,bench_block_cycles,96
ilr-fast,bench_latency_cycles,21
ilr-fast,cell_area_um2,6981.76
ilr-fast,core_area_um2,63186.5
ilr-fast,die_area_um2,63186.5
ilr-fast,excepted_endpoints,400
ilr-fast,exceptions,10
ilr-fast,hold_slack_ns,0.004181
ilr-fast,max_delays_ns,1.61098
ilr-fast,period_ns,0.76923
ilr-fast,power_mw,91.4641
ilr-fast,setup_slack_ns,0.033873
ilr-fast,synth_cells,36204
ilr-fast,timed_endpoints,39272
ilr-fast,wire_length_um,726921
ilr-mend-base,bench_block_cycles,96
ilr-mend-base,bench_latency_cycles,21
ilr-mend-base,cell_area_um2,7161.84
ilr-mend-base,core_area_um2,63186.5
ilr-mend-base,die_area_um2,63186.5
ilr-mend-base,excepted_endpoints,404
ilr-mend-base,exceptions,10
ilr-mend-base,hold_slack_ns,0.004194
ilr-mend-base,max_delays_ns,0.84175
ilr-mend-base,period_ns,0.84175
ilr-mend-base,power_mw,87.231
ilr-mend-base,setup_slack_ns,0.106538
ilr-mend-base,synth_cells,36614
ilr-mend-base,timed_endpoints,39366
ilr-mend-base,wire_length_um,735104
ilr-mend-fast,bench_block_cycles,96
ilr-mend-fast,bench_latency_cycles,21
ilr-mend-fast,cell_area_um2,7161.84
ilr-mend-fast,core_area_um2,63186.5
ilr-mend-fast,die_area_um2,63186.5
ilr-mend-fast,excepted_endpoints,404
ilr-mend-fast,exceptions,10
ilr-mend-fast,hold_slack_ns,0.004194
ilr-mend-fast,max_delays_ns,1.61098
ilr-mend-fast,period_ns,0.76923
ilr-mend-fast,power_mw,91.5403
ilr-mend-fast,setup_slack_ns,0.034018
ilr-mend-fast,synth_cells,36614
ilr-mend-fast,timed_endpoints,39366
ilr-mend-fast,wire_length_um,735104
ilr-metal-base,bench_block_cycles,96
ilr-metal-base,bench_latency_cycles,21
ilr-metal-base,cell_area_um2,7161.84
ilr-metal-base,core_area_um2,63186.5
ilr-metal-base,die_area_um2,63186.5
ilr-metal-base,excepted_endpoints,404
ilr-metal-base,exceptions,10
ilr-metal-base,hold_slack_ns,0.004182
ilr-metal-base,max_delays_ns,0.84175
ilr-metal-base,period_ns,0.84175
ilr-metal-base,power_mw,87.2082
ilr-metal-base,setup_slack_ns,0.106532
ilr-metal-base,synth_cells,36216
ilr-metal-base,timed_endpoints,39336
ilr-metal-base,wire_length_um,732164
ilr-metal-fast,bench_block_cycles,96
ilr-metal-fast,bench_latency_cycles,21
ilr-metal-fast,cell_area_um2,7161.84
ilr-metal-fast,core_area_um2,63186.5
ilr-metal-fast,die_area_um2,63186.5
ilr-metal-fast,excepted_endpoints,404
ilr-metal-fast,exceptions,10
ilr-metal-fast,hold_slack_ns,0.004182
ilr-metal-fast,max_delays_ns,1.61098
ilr-metal-fast,period_ns,0.76923
ilr-metal-fast,power_mw,91.5153
ilr-metal-fast,setup_slack_ns,0.034012
ilr-metal-fast,synth_cells,36216
ilr-metal-fast,timed_endpoints,39336
ilr-metal-fast,wire_length_um,732164
ilr-spare-base,bench_block_cycles,96
ilr-spare-base,bench_latency_cycles,21
ilr-spare-base,cell_area_um2,7161.84
ilr-spare-base,core_area_um2,63186.5
ilr-spare-base,die_area_um2,63186.5
ilr-spare-base,excepted_endpoints,400
ilr-spare-base,exceptions,10
ilr-spare-base,hold_slack_ns,0.004174
ilr-spare-base,max_delays_ns,0.84175
ilr-spare-base,period_ns,0.84175
ilr-spare-base,power_mw,87.2023
ilr-spare-base,setup_slack_ns,0.106526
ilr-spare-base,synth_cells,36797
ilr-spare-base,timed_endpoints,39324
ilr-spare-base,wire_length_um,731776
ilr-spare-fast,bench_block_cycles,96
ilr-spare-fast,bench_latency_cycles,21
ilr-spare-fast,cell_area_um2,7161.84
ilr-spare-fast,core_area_um2,63186.5
ilr-spare-fast,die_area_um2,63186.5
ilr-spare-fast,excepted_endpoints,400
ilr-spare-fast,exceptions,10
ilr-spare-fast,hold_slack_ns,0.004174
ilr-spare-fast,max_delays_ns,1.61098
ilr-spare-fast,period_ns,0.76923
ilr-spare-fast,power_mw,91.509
ilr-spare-fast,setup_slack_ns,0.034006
ilr-spare-fast,synth_cells,36797
ilr-spare-fast,timed_endpoints,39324
ilr-spare-fast,wire_length_um,731776
ilr2-base,bench_block_cycles,96
ilr2-base,bench_latency_cycles,21
ilr2-base,cell_area_um2,7045.87
ilr2-base,core_area_um2,63186.5
ilr2-base,die_area_um2,63186.5
ilr2-base,excepted_endpoints,404
ilr2-base,exceptions,10
ilr2-base,hold_slack_ns,0.004681
ilr2-base,max_delays_ns,0.84175
ilr2-base,period_ns,0.84175
ilr2-base,power_mw,56.7647
ilr2-base,setup_slack_ns,0.099392
ilr2-base,synth_cells,36686
ilr2-base,timed_endpoints,39356
ilr2-base,wire_length_um,731135
ilr2-fast,bench_block_cycles,96
ilr2-fast,bench_latency_cycles,21
ilr2-fast,cell_area_um2,7045.87
ilr2-fast,core_area_um2,63186.5
ilr2-fast,die_area_um2,63186.5
ilr2-fast,excepted_endpoints,404
ilr2-fast,exceptions,10
ilr2-fast,hold_slack_ns,0.004681
ilr2-fast,max_delays_ns,1.61098
ilr2-fast,period_ns,0.76923
ilr2-fast,power_mw,58.2002
ilr2-fast,setup_slack_ns,0.026872
ilr2-fast,synth_cells,36686
ilr2-fast,timed_endpoints,39356
ilr2-fast,wire_length_um,731135
