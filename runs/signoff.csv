name,figure,value
igr_lane,cell_area_um2,1798.06
igr_lane,core_area_um2,3113.3
igr_lane,die_area_um2,3237.46
igr_lane,excepted_endpoints,378
igr_lane,exceptions,12
igr_lane,hold_slack_ns,0.013237
igr_lane,max_delays_ns,0.8
igr_lane,period_ns,1
igr_lane,power_mw,6.23106
igr_lane,setup_slack_ns,0.056411
igr_lane,synth_cells,7914
igr_lane,timed_endpoints,11054
igr_lane,wire_length_um,51102.3
impost_igr,bench_cycles,5055
impost_igr,bench_line_rate_pct,100
impost_igr,cell_area_um2,22848.6
impost_igr,core_area_um2,160395
impost_igr,die_area_um2,160404
impost_igr,die_aspect,2.96812
impost_igr,excepted_endpoints,9387
impost_igr,exceptions,23
impost_igr,hold_slack_ns,0.009332
impost_igr,max_delays_ns,0.8
impost_igr,period_ns,1
impost_igr,power_mw,431.933
impost_igr,setup_slack_ns,0.02254
impost_igr,synth_cells,106112
impost_igr,timed_endpoints,136210
impost_igr,wire_length_um,3.05481e+06
