name,figure,value
igr_lane,cell_area_um2,1681.99
igr_lane,core_area_um2,2636.18
igr_lane,die_area_um2,2750.55
igr_lane,excepted_endpoints,372
igr_lane,exceptions,10
igr_lane,hold_slack_ns,0.01242
igr_lane,max_delays_ns,0.8
igr_lane,period_ns,1
igr_lane,power_mw,5.82313
igr_lane,setup_slack_ns,0.09637
igr_lane,synth_cells,7779
igr_lane,timed_endpoints,10874
igr_lane,wire_length_um,49282.7
