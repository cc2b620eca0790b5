# OUTLINE
# Fixed at RTL freeze. The die is the 2:1 bounding box of the L, 420 by 210 um, and our own script cuts out its
# 140 by 105 um notch.
export DIE_AREA = 0 0 420 210
export CORE_AREA = 2.16 2.16 417.84 207.84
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
