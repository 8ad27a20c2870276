# clock tree: BUFx12 and larger LVT buffers, in clusters small enough that no leaf wire spreads
# its registers; the port budgets follow the tree, so timing is repaired only after the SDC is
# read again (post_cts.tcl)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(IMPOST_IGR_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(IMPOST_IGR_FLOW)/post_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 \
  -sink_clustering_size 32 -sink_clustering_max_diameter 30 \
  -buf_list {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# global route, judged by its report before detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(REPAIR_OPTIONS_TCL)
export POST_GLOBAL_ROUTE_TCL = $(IMPOST_IGR_FLOW)/post_global_route.tcl
