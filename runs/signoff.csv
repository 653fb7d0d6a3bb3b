name,figure,value
arno_sda,bench_ctu_cycles,4096
arno_sda,bench_lanes,2
arno_sda,cell_area_um2,17007
arno_sda,core_area_um2,47258.1
arno_sda,ctu_lane_cycles,8192
arno_sda,die_area_um2,48221.7
arno_sda,excepted_endpoints,1938
arno_sda,exceptions,13
arno_sda,hold_slack_ns,-0.234188
arno_sda,max_delays_ns,14.943
arno_sda,period_ns,0.943
arno_sda,power_mw,79.7489
arno_sda,setup_slack_ns,-0.058079
arno_sda,synth_cells,110193
arno_sda,timed_endpoints,56516
arno_sda,wire_length_um,779030
