# CLOCK TREE
# Each trunk, from the root to the last level above the leaf buffers, is routed on M6 and M7 only. Leaf nets stay on
# the signal layers.
export CLOCK_TRUNK_LAYERS = M6 M7
export CTS_ARGS = -sink_clustering_enable -apply_ndr none \
	-buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L \
	-sink_clustering_size 16 -sink_clustering_max_diameter 40 -macro_clustering_size 30 -macro_clustering_max_diameter 120

# TIMING REPAIR
# The stock repair after the tree would time the ports against the placement's ideal clocks, so our own hook sources
# the SDC again once the tree is built and repairs then.
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export HOLD_SLACK_MARGIN = 15
# Hold repair can be left to an ECO on the routed database. With skew far over its target it adds a buffer every
# second or so on 22,000 endpoints, most of them shift paths.
export SKIP_HOLD_REPAIR ?= 0

# HOOKS
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
