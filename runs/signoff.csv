name,figure,value
rgbw_demosaic,bench_latency_over_four_lines,31
rgbw_demosaic,bench_pixels_per_cycle,1
rgbw_demosaic,cell_area_um2,915936
rgbw_demosaic,core_area_um2,3.13434e+06
rgbw_demosaic,die_area_um2,3.29306e+06
rgbw_demosaic,excepted_endpoints,12
rgbw_demosaic,exceptions,6
rgbw_demosaic,hold_slack_ns,0.020437
rgbw_demosaic,max_delays_ns,4.2
rgbw_demosaic,period_ns,8.47
rgbw_demosaic,power_mw,102.718
rgbw_demosaic,setup_slack_ns,0.005618
rgbw_demosaic,synth_cells,51076
rgbw_demosaic,timed_endpoints,34479
rgbw_demosaic,wire_length_um,3.29262e+06
rgbw_demosaic_hr,bench_latency_over_four_lines,31
rgbw_demosaic_hr,bench_pixels_per_cycle,1
rgbw_demosaic_hr,cell_area_um2,962367
rgbw_demosaic_hr,core_area_um2,3.13434e+06
rgbw_demosaic_hr,die_area_um2,3.29306e+06
rgbw_demosaic_hr,excepted_endpoints,12
rgbw_demosaic_hr,exceptions,6
rgbw_demosaic_hr,hold_slack_ns,0.021003
rgbw_demosaic_hr,max_delays_ns,4.2
rgbw_demosaic_hr,period_ns,8.47
rgbw_demosaic_hr,power_mw,97.7775
rgbw_demosaic_hr,setup_slack_ns,0.048421
rgbw_demosaic_hr,synth_cells,60399
rgbw_demosaic_hr,timed_endpoints,37893
rgbw_demosaic_hr,wire_length_um,3.46223e+06
