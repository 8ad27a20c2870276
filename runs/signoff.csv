name,figure,value
igr_lane,cell_area_um2,1786.53
igr_lane,core_area_um2,3089.97
igr_lane,die_area_um2,3213.67
igr_lane,excepted_endpoints,372
igr_lane,exceptions,12
igr_lane,hold_slack_ns,0.011288
igr_lane,max_delays_ns,0.8
igr_lane,period_ns,1
igr_lane,power_mw,6.15659
igr_lane,setup_slack_ns,0.107179
igr_lane,synth_cells,7890
igr_lane,timed_endpoints,10948
igr_lane,wire_length_um,50999.3
impost_igr,bench_cycles,5055
impost_igr,bench_line_rate_pct,100
impost_igr,cell_area_um2,20916
impost_igr,core_area_um2,160395
impost_igr,die_area_um2,160404
impost_igr,die_aspect,2.96812
impost_igr,excepted_endpoints,9387
impost_igr,exceptions,23
impost_igr,hold_slack_ns,0.009347
impost_igr,max_delays_ns,0.8
impost_igr,period_ns,1
impost_igr,power_mw,425.872
impost_igr,setup_slack_ns,0.047805
impost_igr,synth_cells,94587
impost_igr,timed_endpoints,132010
impost_igr,wire_length_um,2.72085e+06
