# GLOBAL ROUTE
# Layer ranges and adjustments are set in our own hook, since the placer would read adjustments given earlier. The
# stock repair after global routing has no iteration limit, so our own hook repairs instead.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_post.tcl
export SKIP_INCREMENTAL_REPAIR = 1
# Pass-17 still had 31 overflows after the stock 30 congestion iterations, falling by about ten each five.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export HOLD_REPAIR_ITERATIONS ?= 0

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_check.tcl
