name,figure,value
lamp_detector,bench_pixels_per_cycle,2
lamp_detector,bench_tracking_cycles,12399
lamp_detector,cell_area_um2,503390
lamp_detector,core_area_um2,5.54024e+06
lamp_detector,die_area_um2,5.58938e+06
lamp_detector,excepted_endpoints,1034
lamp_detector,exceptions,12
lamp_detector,hold_slack_ns,0.084629
lamp_detector,max_delays_ns,13.333
lamp_detector,period_ns,13.333
lamp_detector,power_mw,87.9578
lamp_detector,setup_slack_ns,0.911065
lamp_detector,synth_cells,34917
lamp_detector,timed_endpoints,44138
lamp_detector,wire_length_um,2.34797e+06
