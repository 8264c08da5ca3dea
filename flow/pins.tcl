# pin regions
# The quad port enters on the west edge, the upper pixels (0 and 1, the north banks) above its control pins
# and the lower pixels below. Fill and evict leave on the east edge, fill to the north. The register port,
# cfg_clk and cfg_rst_n are on the south edge under the intake strip, next to the register block. core_clk,
# its reset and the test ports come in through the gap between the south bank pairs, at the middle of the edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set middle [expr {$die_top / 2}]

set south_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [[$inst getBBox] yMin] == [[$block getCoreArea] yMin]} {
    lappend south_banks [list [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]]
  }
}
set south_banks [lsort -real -index 0 $south_banks]
if {[llength $south_banks] != 4} {
  utl::error FLW 111 "expected four banks on the south core edge, found [llength $south_banks]"
}
set intake_end [lindex $south_banks 0 0]
set gap_start [lindex $south_banks 1 1]
set gap_end [lindex $south_banks 2 0]

proc pin_region {edge low high} {
  return [format "%s:%.2f-%.2f" $edge $low $high]
}

# quad port
set upper_colors {}
set lower_colors {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend upper_colors "quad_color\[$bit\]"
  lappend lower_colors "quad_color\[[expr {$bit + 256}]\]"
}
set quad_control [get_ports {quad_valid quad_ready quad_mask[*] quad_x[*] quad_y[*] quad_slot[*]}]
set_io_pin_constraint -pin_names $upper_colors -region [pin_region left [expr {$middle + 5}] [expr {$die_top - 1}]]
set_io_pin_constraint -pin_names $quad_control -region [pin_region left [expr {$middle - 5}] [expr {$middle + 5}]]
set_io_pin_constraint -pin_names $lower_colors -region [pin_region left 1 [expr {$middle - 5}]]

# fill and evict ports
set_io_pin_constraint -pin_names [get_ports fill_*] -region [pin_region right [expr {$middle + 1}] [expr {$die_top - 1}]]
set_io_pin_constraint -pin_names [get_ports evict_*] -region [pin_region right 1 [expr {$middle - 1}]]

# register port
set cfg_pins [get_ports {axi_* cfg_clk cfg_rst_n}]
set_io_pin_constraint -pin_names $cfg_pins -region [pin_region bottom 1 $intake_end]

# core clock, reset and test
set core_pins [get_ports {core_clk core_rst_n scan_en test_mode scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $core_pins -region [pin_region bottom $gap_start $gap_end]
