name,figure,value
arno_sda,bench_ctu_cycles,4096
arno_sda,bench_lanes,2
arno_sda,cell_area_um2,17340.9
arno_sda,core_area_um2,47258.1
arno_sda,ctu_lane_cycles,8192
arno_sda,die_area_um2,48221.7
arno_sda,excepted_endpoints,2363
arno_sda,exceptions,14
arno_sda,hold_slack_ns,0.005438
arno_sda,max_delays_ns,14.943
arno_sda,period_ns,0.943
arno_sda,power_mw,51.7701
arno_sda,setup_slack_ns,0.000772
arno_sda,synth_cells,109849
arno_sda,timed_endpoints,72670
arno_sda,wire_length_um,749385
