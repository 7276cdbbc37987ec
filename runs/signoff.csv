name,figure,value
rgbw_demosaic,bench_latency_over_four_lines,31
rgbw_demosaic,bench_pixels_per_cycle,1
rgbw_demosaic,cell_area_um2,910805
rgbw_demosaic,core_area_um2,3.13434e+06
rgbw_demosaic,die_area_um2,3.29306e+06
rgbw_demosaic,excepted_endpoints,16
rgbw_demosaic,exceptions,6
rgbw_demosaic,hold_slack_ns,0.020254
rgbw_demosaic,max_delays_ns,4.2
rgbw_demosaic,period_ns,8.47
rgbw_demosaic,power_mw,101.742
rgbw_demosaic,setup_slack_ns,0.112551
rgbw_demosaic,synth_cells,50924
rgbw_demosaic,timed_endpoints,34367
rgbw_demosaic,wire_length_um,3.19604e+06
rgbw_demosaic_hr,bench_latency_over_four_lines,31
rgbw_demosaic_hr,bench_pixels_per_cycle,1
rgbw_demosaic_hr,cell_area_um2,958856
rgbw_demosaic_hr,core_area_um2,3.13434e+06
rgbw_demosaic_hr,die_area_um2,3.29306e+06
rgbw_demosaic_hr,excepted_endpoints,16
rgbw_demosaic_hr,exceptions,6
rgbw_demosaic_hr,hold_slack_ns,0.021011
rgbw_demosaic_hr,max_delays_ns,4.2
rgbw_demosaic_hr,period_ns,8.47
rgbw_demosaic_hr,power_mw,96.9312
rgbw_demosaic_hr,setup_slack_ns,0.052607
rgbw_demosaic_hr,synth_cells,60312
rgbw_demosaic_hr,timed_endpoints,37781
rgbw_demosaic_hr,wire_length_um,3.47948e+06
