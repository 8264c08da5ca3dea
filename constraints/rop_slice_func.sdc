# clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]

# cfg_clk is divided by two from core_clk outside the slice, with its rising edges on every other core_clk edge,
# so it is made on its own port with that phase and timed together with core_clk.
create_clock -name cfg_clk -period 2222 -waveform {0 1111} [get_ports cfg_clk]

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
if {![info exists ::env(ROP_SCAN_EN_FREE)] || !$::env(ROP_SCAN_EN_FREE)} {
  # scan_en is 0 in function. The flow may leave it free (ROP_SCAN_EN_FREE=1), so that the shift paths into
  # the scan inputs of the flops get hold repair too.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # With scan_en free, its paths to the SE pins are timed for hold only. scan_en never changes in function,
  # where sign-off holds it at 0, and the shift mode times its setup at the shift period.
  set_false_path -setup -from [get_ports scan_en]
}
# test_mode is 0 in function, which keeps the reset synchronizers in the reset paths.
set_case_analysis 0 [get_ports test_mode]

# port drive and load
# ROP_VIEWS=1 leaves the inputs undriven, which gives the timing model ideal edges at its pins.
if {![info exists ::env(ROP_VIEWS)] || !$::env(ROP_VIEWS)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# quad port
set quad_inputs [get_ports {quad_valid quad_color[*] quad_mask[*] quad_x[*] quad_y[*] quad_slot[*]}]
set_input_delay {*}$core_outside -max 610 $quad_inputs
set_input_delay {*}$core_outside -min 0 $quad_inputs
set_output_delay {*}$core_outside -max 555 [get_ports quad_ready]
set_output_delay {*}$core_outside -min 0 [get_ports quad_ready]

# fill and evict ports
set tile_inputs [get_ports {fill_valid fill_data[*] fill_addr[*] evict_ready}]
set tile_outputs [get_ports {fill_ready evict_valid evict_data[*] evict_addr[*]}]
set_input_delay {*}$core_outside -max 445 $tile_inputs
set_input_delay {*}$core_outside -min 0 $tile_inputs
set_output_delay {*}$core_outside -max 445 $tile_outputs
set_output_delay {*}$core_outside -min 0 $tile_outputs

# register port
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$cfg_outside -max 1000 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 1000 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# scan and test ports
# Half the core_clk period is left to the outside, the same share as in shift.
set_input_delay {*}$core_outside -max 555 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core_outside -max 555 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# resets
# Both resets are asserted asynchronously and released through a two-flop synchronizer in their own domain,
# so only the wire to the synchronizer is bounded, by one core_clk period.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# The release is sampled by the synchronizer, so the asynchronous path has no hold check.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
