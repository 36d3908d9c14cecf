name,figure,value
avts,bench_frame_cycles,256
avts,cell_area_um2,448489
avts,core_area_um2,5.41895e+06
avts,die_area_um2,5.51989e+06
avts,excepted_endpoints,2910
avts,exceptions,41
avts,hold_slack_ns,0.080748
avts,max_delays_ns,6
avts,period_ns,13.333
avts,power_mw,105.75
avts,setup_slack_ns,0.184996
avts,synth_cells,43968
avts,timed_endpoints,28902
avts,wire_length_um,3.02927e+06
