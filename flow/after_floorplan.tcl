source $::env(FLOW_DIR)/checks.tcl
require_clean floorplan [expr {[check_constraints] + [check_macros] + [check_supplies]}]
