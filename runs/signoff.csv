name,figure,value
rfe_channel,bench_readout_cycles,16826
rfe_channel,cell_area_um2,7122.91
rfe_channel,core_area_um2,53631.1
rfe_channel,die_area_um2,54638.6
rfe_channel,excepted_endpoints,268
rfe_channel,exceptions,12
rfe_channel,hold_slack_ns,-0.001096
rfe_channel,max_delays_ns,1
rfe_channel,period_ns,1
rfe_channel,power_mw,105.911
rfe_channel,setup_slack_ns,-0.055302
rfe_channel,synth_cells,42553
rfe_channel,timed_endpoints,36780
rfe_channel,wire_length_um,470583
rfe_top,bench_readout_cycles,16826
rfe_top,cell_area_um2,9101.81
rfe_top,core_area_um2,528890
rfe_top,die_area_um2,532250
rfe_top,excepted_endpoints,2084
rfe_top,exceptions,44
rfe_top,hold_slack_ns,-0.014301
rfe_top,max_delays_ns,1
rfe_top,period_ns,1
rfe_top,power_mw,859.741
rfe_top,setup_slack_ns,-0.851566
rfe_top,synth_cells,37515
rfe_top,timed_endpoints,48976
rfe_top,wire_length_um,1.11762e+06
