name,figure,value
igr_lane,cell_area_um2,1790.76
igr_lane,core_area_um2,2657.73
igr_lane,die_area_um2,2772.56
igr_lane,excepted_endpoints,372
igr_lane,exceptions,12
igr_lane,hold_slack_ns,0.010539
igr_lane,max_delays_ns,0.8
igr_lane,period_ns,1
igr_lane,power_mw,6.23408
igr_lane,setup_slack_ns,0.096342
igr_lane,synth_cells,7890
igr_lane,timed_endpoints,10948
igr_lane,wire_length_um,51626.1
