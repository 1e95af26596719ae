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
