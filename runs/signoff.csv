name,figure,value
pevensey_clip,bench_clip_one_plane_cycles,59
pevensey_clip,bench_strip_cycles_per_triangle,3
pevensey_clip,cell_area_um2,12278.4
pevensey_clip,core_area_um2,24329.7
pevensey_clip,die_area_um2,25725.4
pevensey_clip,excepted_endpoints,1508
pevensey_clip,exceptions,14
pevensey_clip,hold_slack_ns,0.013946
pevensey_clip,max_delays_ns,1.176
pevensey_clip,period_ns,1.176
pevensey_clip,power_mw,79.1738
pevensey_clip,setup_slack_ns,0.102022
pevensey_clip,synth_cells,70843
pevensey_clip,timed_endpoints,57952
pevensey_clip,wire_length_um,752556
pevensey_clip_eco2,bench_clip_one_plane_cycles,59
pevensey_clip_eco2,bench_strip_cycles_per_triangle,3
pevensey_clip_eco2,cell_area_um2,12278.4
pevensey_clip_eco2,core_area_um2,24329.7
pevensey_clip_eco2,die_area_um2,25725.4
pevensey_clip_eco2,excepted_endpoints,1512
pevensey_clip_eco2,exceptions,14
pevensey_clip_eco2,hold_slack_ns,0.013946
pevensey_clip_eco2,max_delays_ns,1.176
pevensey_clip_eco2,period_ns,1.176
pevensey_clip_eco2,power_mw,79.1747
pevensey_clip_eco2,setup_slack_ns,0.102022
pevensey_clip_eco2,synth_cells,70732
pevensey_clip_eco2,timed_endpoints,57960
pevensey_clip_eco2,wire_length_um,753301
pevensey_clip_eco3,bench_clip_one_plane_cycles,59
pevensey_clip_eco3,bench_strip_cycles_per_triangle,3
pevensey_clip_eco3,cell_area_um2,12278.4
pevensey_clip_eco3,core_area_um2,24329.7
pevensey_clip_eco3,die_area_um2,25725.4
pevensey_clip_eco3,excepted_endpoints,1512
pevensey_clip_eco3,exceptions,14
pevensey_clip_eco3,hold_slack_ns,0.013946
pevensey_clip_eco3,max_delays_ns,1.176
pevensey_clip_eco3,period_ns,1.176
pevensey_clip_eco3,power_mw,79.1761
pevensey_clip_eco3,setup_slack_ns,0.102022
pevensey_clip_eco3,synth_cells,70438
pevensey_clip_eco3,timed_endpoints,57960
pevensey_clip_eco3,wire_length_um,753356
