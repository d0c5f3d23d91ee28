name,figure,value
kano_grd,bench_channel_cycles,8
kano_grd,bench_load_end_ns,10356.7
kano_grd,bench_load_start_ns,4539.1
kano_grd,cell_area_um2,6849.28
kano_grd,core_area_um2,21926.7
kano_grd,die_area_um2,22609.7
kano_grd,excepted_endpoints,976
kano_grd,exceptions,12
kano_grd,hold_slack_ns,0.00406
kano_grd,max_delays_ns,0.909
kano_grd,period_ns,0.909
kano_grd,power_mw,107.297
kano_grd,setup_slack_ns,0.032303
kano_grd,synth_cells,47084
kano_grd,timed_endpoints,28691
kano_grd,wire_length_um,279779
