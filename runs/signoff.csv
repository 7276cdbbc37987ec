name,figure,value
rgbw_demosaic,bench_latency_over_four_lines,31
rgbw_demosaic,bench_pixels_per_cycle,1
rgbw_demosaic,cell_area_um2,912442
rgbw_demosaic,core_area_um2,3.13434e+06
rgbw_demosaic,die_area_um2,3.29306e+06
rgbw_demosaic,excepted_endpoints,16
rgbw_demosaic,exceptions,7
rgbw_demosaic,hold_slack_ns,0.019675
rgbw_demosaic,max_delays_ns,4.2
rgbw_demosaic,period_ns,8.47
rgbw_demosaic,power_mw,101.881
rgbw_demosaic,setup_slack_ns,0.09581
rgbw_demosaic,synth_cells,50924
rgbw_demosaic,timed_endpoints,27895
rgbw_demosaic,wire_length_um,3.27963e+06
rgbw_demosaic_hr,bench_latency_over_four_lines,31
rgbw_demosaic_hr,bench_pixels_per_cycle,1
rgbw_demosaic_hr,cell_area_um2,979613
rgbw_demosaic_hr,core_area_um2,3.13434e+06
rgbw_demosaic_hr,die_area_um2,3.29306e+06
rgbw_demosaic_hr,excepted_endpoints,16
rgbw_demosaic_hr,exceptions,7
rgbw_demosaic_hr,hold_slack_ns,0.021201
rgbw_demosaic_hr,max_delays_ns,4.2
rgbw_demosaic_hr,period_ns,8.47
rgbw_demosaic_hr,power_mw,100.041
rgbw_demosaic_hr,setup_slack_ns,0.037378
rgbw_demosaic_hr,synth_cells,60312
rgbw_demosaic_hr,timed_endpoints,30627
rgbw_demosaic_hr,wire_length_um,3.49977e+06
