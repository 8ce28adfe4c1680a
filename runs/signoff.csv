name,figure,value
xbs_group,bench_permutation_cells_per_ct,16
xbs_group,bench_uniform_cells_per_ct,15.535
xbs_group,cell_area_um2,3826.01
xbs_group,core_area_um2,18923.7
xbs_group,die_area_um2,19538.1
xbs_group,excepted_endpoints,0
xbs_group,exceptions,2
xbs_group,hold_slack_ns,0.009389
xbs_group,period_ns,1.111
xbs_group,power_mw,143.716
xbs_group,setup_slack_ns,0.029094
xbs_group,synth_cells,18558
xbs_group,timed_endpoints,26646
xbs_group,wire_length_um,497487
xbs_group_final,bench_permutation_cells_per_ct,16
xbs_group_final,bench_permutation_thresholds_cells_per_ct,16
xbs_group_final,bench_spare_cells_per_ct,16
xbs_group_final,bench_uniform_cells_per_ct,15.535
xbs_group_final,bench_uniform_thresholds_32_cells_per_ct,14.863
xbs_group_final,bench_uniform_thresholds_62_cells_per_ct,15.36
xbs_group_final,bench_uniform_thresholds_8_cells_per_ct,15.05
xbs_group_final,cell_area_um2,3875.38
xbs_group_final,core_area_um2,18923.7
xbs_group_final,die_area_um2,19538.1
xbs_group_final,excepted_endpoints,0
xbs_group_final,exceptions,2
xbs_group_final,hold_slack_ns,0.008454
xbs_group_final,period_ns,1.111
xbs_group_final,power_mw,144.446
xbs_group_final,setup_slack_ns,0.003259
xbs_group_final,synth_cells,18176
xbs_group_final,timed_endpoints,26786
xbs_group_final,wire_length_um,521438
xbs_plane,bench_permutation_cells_per_ct,16
xbs_plane,bench_uniform_cells_per_ct,15.535
xbs_plane,cell_area_um2,2893.21
xbs_plane,core_area_um2,101493
xbs_plane,die_area_um2,101631
xbs_plane,excepted_endpoints,3722
xbs_plane,exceptions,20
xbs_plane,hold_slack_ns,0.019168
xbs_plane,max_delays_ns,11.111
xbs_plane,period_ns,1.111
xbs_plane,power_mw,603.762
xbs_plane,setup_slack_ns,0.028491
xbs_plane,synth_cells,12274
xbs_plane,timed_endpoints,25418
xbs_plane,wire_length_um,533364
