# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]

# Both clocks shift at 100 MHz from the tester, in phase.
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its own delays carry 10% each way in place of the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# test ports
# scan_en is 1 while shifting, which selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# test_mode is 1 in test, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# The tester drives every input and samples every output at the shift clock, and half the period is left
# to the outside on every port.
set budget 5000

# quad port
set quad_inputs [get_ports {quad_valid quad_color[*] quad_mask[*] quad_x[*] quad_y[*] quad_slot[*]}]
set_input_delay {*}$core_outside -max $budget $quad_inputs
set_input_delay {*}$core_outside -min 0 $quad_inputs
set_output_delay {*}$core_outside -max $budget [get_ports quad_ready]
set_output_delay {*}$core_outside -min 0 [get_ports quad_ready]

# fill and evict ports
set tile_inputs [get_ports {fill_valid fill_data[*] fill_addr[*] evict_ready}]
set tile_outputs [get_ports {fill_ready evict_valid evict_data[*] evict_addr[*]}]
set_input_delay {*}$core_outside -max $budget $tile_inputs
set_input_delay {*}$core_outside -min 0 $tile_inputs
set_output_delay {*}$core_outside -max $budget $tile_outputs
set_output_delay {*}$core_outside -min 0 $tile_outputs

# register port
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$cfg_outside -max $budget $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max $budget $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# scan and test ports
set_input_delay {*}$core_outside -max $budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core_outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# resets
# With test_mode at 1 the resets bypass the synchronizers and reach the flops directly. They are held inactive
# while shifting, so the path is bounded by one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# The tester changes a reset only between shift sequences, so the path has no hold check.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
