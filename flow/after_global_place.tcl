# Port buffers and repair cells are new since the floorplan, so they are joined to the supplies first.
global_connect

source $::env(FLOW_DIR)/checks.tcl
require_clean "global placement" [expr {[check_constraints] + [check_macros] + [check_supplies]}]
