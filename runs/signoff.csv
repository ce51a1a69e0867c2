name,figure,value
ellesmere_rect,bench_cycles,13071
ellesmere_rect,bench_resident_px_per_lane_cycle,1
ellesmere_rect,bench_stall_cycles_per_row,66.9
ellesmere_rect,cell_area_um2,1.04826e+06
ellesmere_rect,core_area_um2,4.16019e+06
ellesmere_rect,die_area_um2,4.25177e+06
ellesmere_rect,excepted_endpoints,4380
ellesmere_rect,exceptions,18
ellesmere_rect,hold_slack_ns,0.064394
ellesmere_rect,max_delays_ns,8.333
ellesmere_rect,period_ns,8.333
ellesmere_rect,power_mw,58.0106
ellesmere_rect,setup_slack_ns,0.187182
ellesmere_rect,synth_cells,51421
ellesmere_rect,timed_endpoints,72098
ellesmere_rect,wire_length_um,4.04943e+06
