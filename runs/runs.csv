run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit_or_state
igr_lane_place_1,igr_lane,3_place,0.0549,0.0,-0.0077,not_routed,not_routed,1598.1,8843,working tree before c8c6177
igr_lane_place_2,igr_lane,3_place,0.0963,0.0,0.0167,not_routed,not_routed,1598.6,8854,working tree before c8c6177 with synthesis derate 1.10
igr_lane_place_3,igr_lane,3_place,0.0393,0.0,0.0176,not_routed,not_routed,1604.8,8894,c8c6177
igr_lane_place_4,igr_lane,3_place,0.0340,0.0,0.0167,not_routed,not_routed,1604.8,8894,c8c6177 with chains in columns
