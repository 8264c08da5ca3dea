# hold margin at the SRAM inputs
# The fakeram_256x64 has one typical Liberty view, whose hold requirement is 50 ps at every slew and corner.
# A requirement that moved with the corner as the library's cells do (BUFx4 LVT at the middle of its table:
# 1.38 times its TT delay at SS, 0.75 at FF) would be 69 ps at SS, so the flow repairs the SRAM inputs to
# ROP_SRAM_HOLD_MARGIN ps (20 unless set) more hold slack than the constraints ask, at both corners. The margin
# is a clock uncertainty on the SRAM clock pins, which the flow writes into the constraints of each later
# stage. A pin's uncertainty takes the place of its clock's, so the clocks' own hold uncertainty, as the func
# constraints set it, is added to it.
# Sign-off reads the constraints without the margin.
set margin [expr {[info exists ::env(ROP_SRAM_HOLD_MARGIN)] ? $::env(ROP_SRAM_HOLD_MARGIN) : 20}]
set handle [open $::env(ROP_FUNC_SDC)]
set constraints [read $handle]
close $handle
if {![regexp -line {^set_clock_uncertainty -hold (\S+) \[all_clocks\]$} $constraints -> clock_hold]} {
  utl::error FLW 410 "no hold uncertainty for all clocks in $::env(ROP_FUNC_SDC)"
}
set sram_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] -filter "name == clk"]
if {[llength $sram_clocks] != 8} {
  utl::error FLW 411 "expected eight fakeram_256x64 clock pins, found [llength $sram_clocks]"
}
set_clock_uncertainty -hold [expr {$clock_hold + $margin}] $sram_clocks
utl::info FLW 412 [format "hold uncertainty %.1f ps at the eight SRAM clock pins (%.1f ps for core_clk and %s ps of margin)" \
  [expr {$clock_hold + $margin}] $clock_hold $margin]
