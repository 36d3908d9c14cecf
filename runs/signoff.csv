name,figure,value
avts,bench_frame_cycles,256
avts,cell_area_um2,463731
avts,core_area_um2,5.22814e+06
avts,die_area_um2,5.32735e+06
avts,excepted_endpoints,2916
avts,exceptions,41
avts,hold_slack_ns,0.087713
avts,max_delays_ns,6
avts,period_ns,13.333
avts,power_mw,107.294
avts,setup_slack_ns,0.067101
avts,synth_cells,44446
avts,timed_endpoints,28932
avts,wire_length_um,3.00119e+06
