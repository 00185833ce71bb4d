name,figure,value
bin_engine,bench_cycles,10416
bin_engine,bench_drain_per_kcycle,1000
bin_engine,bench_intake_per_kcycle,1000
bin_engine,cell_area_um2,3358.14
bin_engine,core_area_um2,14135.2
bin_engine,die_area_um2,14668.5
bin_engine,excepted_endpoints,0
bin_engine,exceptions,2
bin_engine,hold_slack_ns,0.013542
bin_engine,period_ns,1.1494
bin_engine,power_mw,38.8645
bin_engine,setup_slack_ns,0.023622
bin_engine,synth_cells,18763
bin_engine,timed_endpoints,18814
bin_engine,wire_length_um,160504
bin_engine_900,bench_cycles,10416
bin_engine_900,bench_drain_per_kcycle,1000
bin_engine_900,bench_intake_per_kcycle,1000
bin_engine_900,cell_area_um2,3358.14
bin_engine_900,core_area_um2,14135.2
bin_engine_900,die_area_um2,14668.5
bin_engine_900,excepted_endpoints,0
bin_engine_900,exceptions,2
bin_engine_900,hold_slack_ns,0.013542
bin_engine_900,period_ns,1.1111
bin_engine_900,power_mw,39.705
bin_engine_900,setup_slack_ns,0.014047
bin_engine_900,synth_cells,18763
bin_engine_900,timed_endpoints,18814
bin_engine_900,wire_length_um,160504
binner,bench_cycles,10416
binner,bench_drain_per_kcycle,1000
binner,bench_intake_per_kcycle,1000
binner,cell_area_um2,5167.3
binner,core_area_um2,198947
binner,die_area_um2,200943
binner,excepted_endpoints,8
binner,exceptions,6
binner,hold_slack_ns,0.008376
binner,max_delays_ns,6.1494
binner,period_ns,1.1494
binner,power_mw,313.95
binner,setup_slack_ns,0.049724
binner,synth_cells,20940
binner,timed_endpoints,39709
binner,wire_length_um,602388
binner_900,bench_cycles,10416
binner_900,bench_drain_per_kcycle,1000
binner_900,bench_intake_per_kcycle,1000
binner_900,cell_area_um2,5167.34
binner_900,core_area_um2,198947
binner_900,die_area_um2,200943
binner_900,excepted_endpoints,8
binner_900,exceptions,6
binner_900,hold_slack_ns,0.008376
binner_900,max_delays_ns,6.1111
binner_900,period_ns,1.1111
binner_900,power_mw,320.777
binner_900,setup_slack_ns,0.030555
binner_900,synth_cells,20940
binner_900,timed_endpoints,39709
binner_900,wire_length_um,602379
