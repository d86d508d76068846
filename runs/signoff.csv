name,figure,value
grd_slice,bench_patch_cycles,256
grd_slice,bench_vis_cycles,32.46
grd_slice,cell_area_um2,7843.53
grd_slice,core_area_um2,21557.5
grd_slice,die_area_um2,21590.8
grd_slice,excepted_endpoints,0
grd_slice,exceptions,4
grd_slice,hold_slack_ns,0.001889
grd_slice,period_ns,0.941
grd_slice,power_mw,47.522
grd_slice,setup_slack_ns,0.025831
grd_slice,synth_cells,47351
grd_slice,timed_endpoints,34904
grd_slice,wire_length_um,312918
