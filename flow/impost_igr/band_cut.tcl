read_db $::env(IGR_TOP_RESULTS)/3_place.odb
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(IGR_TOP_REPORTS)/congestion.rpt -allow_congestion
write_guides $::env(IGR_TOP_REPORTS)/route.guide
