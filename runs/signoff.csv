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
dcn_sampler,wire_length_um,237714
dcn_sampler_eco,bench_cycles_per_position,109.65
dcn_sampler_eco,cell_area_um2,6375.27
dcn_sampler_eco,core_area_um2,15181.9
dcn_sampler_eco,die_area_um2,15362.7
dcn_sampler_eco,excepted_endpoints,0
dcn_sampler_eco,exceptions,2
dcn_sampler_eco,hold_slack_ns,0.005035
dcn_sampler_eco,period_ns,0.909
dcn_sampler_eco,power_mw,58.5415
dcn_sampler_eco,setup_slack_ns,0.000826
dcn_sampler_eco,synth_cells,42484
dcn_sampler_eco,timed_endpoints,12700
dcn_sampler_eco,wire_length_um,238355
dcn_top,bench_cycles_per_position,109.65
dcn_top,cell_area_um2,6453.62
dcn_top,core_area_um2,102146
dcn_top,die_area_um2,103648
dcn_top,excepted_endpoints,42
dcn_top,exceptions,8
dcn_top,hold_slack_ns,-0.050049
dcn_top,max_delays_ns,0.909
dcn_top,period_ns,0.909
dcn_top,power_mw,294.163
dcn_top,setup_slack_ns,-0.196355
dcn_top,synth_cells,37865
dcn_top,timed_endpoints,25344
dcn_top,wire_length_um,715327
dcn_top_eco,bench_cycles_per_position,109.65
dcn_top_eco,cell_area_um2,6968.98
dcn_top_eco,core_area_um2,103121
dcn_top_eco,die_area_um2,104598
dcn_top_eco,excepted_endpoints,42
dcn_top_eco,exceptions,8
dcn_top_eco,hold_slack_ns,5.5e-05
dcn_top_eco,max_delays_ns,0.909
dcn_top_eco,period_ns,0.909
dcn_top_eco,power_mw,300.589
dcn_top_eco,setup_slack_ns,-0.111764
dcn_top_eco,synth_cells,37882
dcn_top_eco,timed_endpoints,25317
dcn_top_eco,wire_length_um,716038
