name,figure,value
tcon_top,bench_bist_window_end_ns,1.24202e+06
tcon_top,bench_bist_window_start_ns,1.09202e+06
tcon_top,bench_cycles,333842
tcon_top,bench_frame_link_cycles,144000
tcon_top,cell_area_um2,747627
tcon_top,core_area_um2,7.83961e+06
tcon_top,die_area_um2,1.23693e+07
tcon_top,excepted_endpoints,872
tcon_top,exceptions,17
tcon_top,hold_slack_ns,0.107812
tcon_top,max_delays_ns,73.194
tcon_top,period_ns,11.765
tcon_top,power_mw,105.042
tcon_top,setup_slack_ns,0.38623
tcon_top,synth_cells,32324
tcon_top,timed_endpoints,48623
tcon_top,wire_length_um,3.43476e+06
tcon_top_2_0,bench_bist_window_end_ns,1.24202e+06
tcon_top_2_0,bench_bist_window_start_ns,1.09202e+06
tcon_top_2_0,bench_cycles,333842
tcon_top_2_0,bench_frame_link_cycles,144000
tcon_top_2_0,cell_area_um2,740070
tcon_top_2_0,core_area_um2,5.93117e+06
tcon_top_2_0,die_area_um2,9.9225e+06
tcon_top_2_0,excepted_endpoints,872
tcon_top_2_0,exceptions,17
tcon_top_2_0,hold_slack_ns,0.109146
tcon_top_2_0,max_delays_ns,73.194
tcon_top_2_0,period_ns,11.765
tcon_top_2_0,power_mw,103.897
tcon_top_2_0,setup_slack_ns,0.336941
tcon_top_2_0,synth_cells,32346
tcon_top_2_0,timed_endpoints,48647
tcon_top_2_0,wire_length_um,3.59432e+06
tcon_top_3_0,bench_bist_window_end_ns,1.24202e+06
tcon_top_3_0,bench_bist_window_start_ns,1.09202e+06
tcon_top_3_0,bench_cycles,333842
tcon_top_3_0,bench_frame_link_cycles,144000
tcon_top_3_0,cell_area_um2,767275
tcon_top_3_0,core_area_um2,5.93117e+06
tcon_top_3_0,die_area_um2,9.9225e+06
tcon_top_3_0,excepted_endpoints,872
tcon_top_3_0,exceptions,17
tcon_top_3_0,hold_slack_ns,0.120974
tcon_top_3_0,max_delays_ns,73.194
tcon_top_3_0,period_ns,11.765
tcon_top_3_0,power_mw,87.0204
tcon_top_3_0,setup_slack_ns,0.475417
tcon_top_3_0,synth_cells,32495
tcon_top_3_0,timed_endpoints,48904
tcon_top_3_0,wire_length_um,3.61165e+06
tcon_top_4_0,bench_bist_window_end_ns,1.24202e+06
tcon_top_4_0,bench_bist_window_start_ns,1.09202e+06
tcon_top_4_0,bench_cycles,333842
tcon_top_4_0,bench_frame_link_cycles,144000
tcon_top_4_0,cell_area_um2,820151
tcon_top_4_0,core_area_um2,5.93117e+06
tcon_top_4_0,die_area_um2,9.9225e+06
tcon_top_4_0,excepted_endpoints,1003
tcon_top_4_0,exceptions,27
tcon_top_4_0,hold_slack_ns,0.152238
tcon_top_4_0,max_delays_ns,103.194
tcon_top_4_0,period_ns,11.765
tcon_top_4_0,power_mw,87.5886
tcon_top_4_0,setup_slack_ns,0.403068
tcon_top_4_0,synth_cells,33509
tcon_top_4_0,timed_endpoints,60085
tcon_top_4_0,wire_length_um,3.76836e+06
