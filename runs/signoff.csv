name,figure,value
lamp_detector,bench_pixels_per_cycle,2
lamp_detector,bench_tracking_cycles,12399
lamp_detector,cell_area_um2,494046
lamp_detector,core_area_um2,5.54024e+06
lamp_detector,die_area_um2,5.58938e+06
lamp_detector,excepted_endpoints,1064
lamp_detector,exceptions,12
lamp_detector,hold_slack_ns,0.087749
lamp_detector,max_delays_ns,13.333
lamp_detector,period_ns,13.333
lamp_detector,power_mw,81.4173
lamp_detector,setup_slack_ns,0.652713
lamp_detector,synth_cells,33364
lamp_detector,timed_endpoints,44373
lamp_detector,wire_length_um,2.36465e+06
lamp_detector_eco,bench_pixels_per_cycle,2
lamp_detector_eco,bench_tracking_cycles,12399
lamp_detector_eco,cell_area_um2,492439
lamp_detector_eco,core_area_um2,5.54024e+06
lamp_detector_eco,die_area_um2,5.58938e+06
lamp_detector_eco,excepted_endpoints,1050
lamp_detector_eco,exceptions,12
lamp_detector_eco,hold_slack_ns,0.084794
lamp_detector_eco,max_delays_ns,13.333
lamp_detector_eco,period_ns,13.333
lamp_detector_eco,power_mw,81.5867
lamp_detector_eco,setup_slack_ns,0.259611
lamp_detector_eco,synth_cells,33042
lamp_detector_eco,timed_endpoints,44353
lamp_detector_eco,wire_length_um,2.36331e+06
