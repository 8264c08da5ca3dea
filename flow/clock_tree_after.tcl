# port budgets after the tree
# The constraints count every port budget from the mean clock arrival at the registers, which only exists once
# the tree is built, so they are read again here and timing is repaired against them.
set ::clock_tree_built 1
source $::env(ROP_FUNC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
