name,figure,value
igr_lane,cell_area_um2,1770.36
igr_lane,core_area_um2,2650.91
igr_lane,die_area_um2,2765.62
igr_lane,excepted_endpoints,372
igr_lane,exceptions,10
igr_lane,hold_slack_ns,0.007029
igr_lane,max_delays_ns,0.8
igr_lane,period_ns,1
igr_lane,power_mw,6.03928
igr_lane,setup_slack_ns,0.056307
igr_lane,synth_cells,7810
igr_lane,timed_endpoints,10948
igr_lane,wire_length_um,50005.7
