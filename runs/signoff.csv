name,figure,value
xbs_group,bench_permutation_cells_per_ct,16
xbs_group,bench_uniform_cells_per_ct,15.535
xbs_group,cell_area_um2,3825.91
xbs_group,core_area_um2,18923.7
xbs_group,die_area_um2,19538.1
xbs_group,excepted_endpoints,0
xbs_group,exceptions,2
xbs_group,hold_slack_ns,0.010259
xbs_group,period_ns,1.111
xbs_group,power_mw,143.639
xbs_group,setup_slack_ns,0.031323
xbs_group,synth_cells,18558
xbs_group,timed_endpoints,26646
xbs_group,wire_length_um,497492
xbs_plane,bench_permutation_cells_per_ct,16
xbs_plane,bench_uniform_cells_per_ct,15.535
xbs_plane,cell_area_um2,2810.12
xbs_plane,core_area_um2,101493
xbs_plane,die_area_um2,101631
xbs_plane,excepted_endpoints,3722
xbs_plane,exceptions,20
xbs_plane,hold_slack_ns,0.021043
xbs_plane,max_delays_ns,11.111
xbs_plane,period_ns,1.111
xbs_plane,power_mw,603.227
xbs_plane,setup_slack_ns,0.018509
xbs_plane,synth_cells,12335
xbs_plane,timed_endpoints,25418
xbs_plane,wire_length_um,518688
