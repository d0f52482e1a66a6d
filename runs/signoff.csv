name,figure,value
dcn_sampler,bench_cycles_per_position,109.65
dcn_sampler,cell_area_um2,6324.8
dcn_sampler,core_area_um2,15185.6
dcn_sampler,die_area_um2,15379.5
dcn_sampler,excepted_endpoints,0
dcn_sampler,exceptions,2
dcn_sampler,hold_slack_ns,0.004177
dcn_sampler,period_ns,0.909
dcn_sampler,power_mw,57.8514
dcn_sampler,setup_slack_ns,-0.005845
dcn_sampler,synth_cells,42484
dcn_sampler,timed_endpoints,12700
dcn_sampler,wire_length_um,229778
