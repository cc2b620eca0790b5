# HOOK AHEAD OF THE PLACEMENT REPAIR
# Stray cells are pulled back first, since the chains are stitched by location.
source $::env(FLOW_DIR)/place_tidy.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl

# CORNER RELIEF
# The partial blockage at the notch's inner corner has done its work once global placement has spread the cells.
# Detailed placement takes any blockage as hard and fails on the taps and end caps under it, so it is removed here.
foreach relief [[ord::get_db_block] getBlockages] {
  if {[$relief getMaxDensity] > 0 && [$relief getMaxDensity] < 100 && ![$relief isSoft]} {
    odb::dbBlockage_destroy $relief
  }
}
