# OUTLINE
# The die is the 2:1 bounding box of the L, whose notch our own script cuts out. Synthesised cells (19,092 um2) and
# macros (18,878 um2) fill 52% of the L's core at W = 426.4 um. W is taken as 426, the nearest multiple of 6, so that
# W/3 and W/4 fall on half microns, which gives 52.1%.
export DIE_AREA = 0 0 426 213
export CORE_AREA = 2.16 2.16 423.84 210.84
export START_UTILIZATION = 52

# HOOKS
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# MACROS
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
