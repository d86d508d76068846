name,figure,value
grd_slice,bench_bucket_visibilities,66.4
grd_slice,bench_east_busy_cycles,20480
grd_slice,bench_east_idle_cycles,11556
grd_slice,bench_patch_cycles,256
grd_slice,bench_vis_cycles,48.25
grd_slice,cell_area_um2,7539.77
grd_slice,core_area_um2,21493.8
grd_slice,die_area_um2,21590.8
grd_slice,excepted_endpoints,0
grd_slice,exceptions,4
grd_slice,hold_slack_ns,0.005208
grd_slice,period_ns,0.941
grd_slice,power_mw,47.8701
grd_slice,setup_slack_ns,0.021904
grd_slice,synth_cells,47559
grd_slice,timed_endpoints,34952
grd_slice,wire_length_um,324085
grd_top,bench_bucket_visibilities,66.4
grd_top,bench_east_busy_cycles,20480
grd_top,bench_east_idle_cycles,11556
grd_top,bench_patch_cycles,256
grd_top,bench_vis_cycles,48.25
grd_top,cell_area_um2,4690.56
grd_top,core_area_um2,198264
grd_top,die_area_um2,199242
grd_top,excepted_endpoints,436
grd_top,exceptions,16
grd_top,hold_slack_ns,0.000641
grd_top,max_delays_ns,18.941
grd_top,multicycles,19
grd_top,period_ns,0.941
grd_top,power_mw,393.416
grd_top,setup_slack_ns,-0.130219
grd_top,synth_cells,15545
grd_top,timed_endpoints,22306
grd_top,wire_length_um,871829
