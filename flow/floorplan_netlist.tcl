# Netlist changes on the floorplan, before any cell is placed: inverters and buffers of constants become tie
# cells at their loads, then flops become scan flops.
source $::env(FLOW_DIR)/constant_drivers.tcl
source $::env(FLOW_DIR)/scan_swap.tcl
