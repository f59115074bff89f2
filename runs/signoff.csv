name,figure,value
pevensey_clip,bench_clip_one_plane_cycles,59
pevensey_clip,bench_strip_cycles_per_triangle,3
pevensey_clip,cell_area_um2,12093.8
pevensey_clip,core_area_um2,24329.7
pevensey_clip,die_area_um2,25725.4
pevensey_clip,excepted_endpoints,1508
pevensey_clip,exceptions,14
pevensey_clip,hold_slack_ns,0.010494
pevensey_clip,max_delays_ns,1.176
pevensey_clip,period_ns,1.176
pevensey_clip,power_mw,79.2339
pevensey_clip,setup_slack_ns,0.054124
pevensey_clip,synth_cells,70966
pevensey_clip,timed_endpoints,57952
pevensey_clip,wire_length_um,738652
pevensey_clip_eco1,bench_clip_one_plane_cycles,59
pevensey_clip_eco1,bench_strip_cycles_per_triangle,3
pevensey_clip_eco1,cell_area_um2,12094.7
pevensey_clip_eco1,core_area_um2,24329.7
pevensey_clip_eco1,die_area_um2,25725.4
pevensey_clip_eco1,excepted_endpoints,1508
pevensey_clip_eco1,exceptions,14
pevensey_clip_eco1,hold_slack_ns,0.010491
pevensey_clip_eco1,max_delays_ns,1.176
pevensey_clip_eco1,period_ns,1.176
pevensey_clip_eco1,power_mw,79.2037
pevensey_clip_eco1,setup_slack_ns,0.026109
pevensey_clip_eco1,synth_cells,70843
pevensey_clip_eco1,timed_endpoints,57952
pevensey_clip_eco1,wire_length_um,738795
