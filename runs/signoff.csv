name,figure,value
dsb,bench_merged_gbps,32
dsb,bench_reply_to_data_cycles,5
dsb,bench_snoop_to_request_cycles,4
dsb,bench_snoops_per_cycle,1
dsb,cell_area_um2,18439.1
dsb,core_area_um2,35571
dsb,die_area_um2,36393.9
dsb,excepted_endpoints,232
dsb,exceptions,14
dsb,hold_slack_ns,-0.050789
dsb,max_delays_ns,1
dsb,period_ns,1
dsb,power_mw,169.228
dsb,setup_slack_ns,-0.353421
dsb,synth_cells,105897
dsb,timed_endpoints,84752
dsb,wire_length_um,1.69795e+06
