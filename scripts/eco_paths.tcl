# openroad -no_init -exit scripts/eco_paths.tcl
# ROP_CORNER is SS or FF. ROP_ODB and ROP_SPEF name a routed database and its parasitics, ROP_LIBRARIES the file
# of make print-SLOW_LIB_FILES print-FAST_LIB_FILES, and ROP_CONES the report of scripts/eco_cones.py, whose
# changed registers are traced. Slacks are in ps, with the func constraints and 5% OCV.
proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

set corner $::env(ROP_CORNER)
if {![dict exists {SS 1 FF 1} $corner]} {
  fail "corner $corner is neither SS nor FF"
}
set role [dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]
set handle [open $::env(ROP_LIBRARIES)]
set listed [read $handle]
close $handle
if {![regexp -line "^$role: *(\\S.*)$" $listed -> libraries]} {
  fail "$::env(ROP_LIBRARIES) lists no $role"
}
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $::env(ROP_ODB)
set ::clock_tree_built 1
source constraints/rop_slice_func.sdc
set_propagated_clock [all_clocks]
# ROP_SPEF=placement estimates the wires from placement, for a trial before routing.
if {$::env(ROP_SPEF) eq "placement"} {
  set ::env(PLATFORM_DIR) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
  source flow/layer_rc.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "NOTE  parasitics: estimated from placement, not extracted"
} else {
  read_spef $::env(ROP_SPEF)
}
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# changed registers
set handle [open $::env(ROP_CONES)]
set registers {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^eco_cones: changed (\S+)$} $line -> name]} {
    lappend registers $name
  }
}
close $handle
if {![llength $registers]} {
  fail "$::env(ROP_CONES) names no changed register"
}
set data_pins {}
set clock_pins {}
foreach name $registers {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no register $name in $::env(ROP_ODB)"
  }
  lappend data_pins [sta::find_pin "$name/D"]
  lappend clock_pins [sta::find_pin "$name/CLK"]
}

proc worst {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return none
  }
  return [format %.2f [expr {[[lindex $ends 0] slack] * 1e12}]]
}

set new_cells [get_cells -quiet eco_minmax_*]
puts "FIGURE corner $corner"
puts "FIGURE changed_registers [llength $registers]"
puts "FIGURE new_cells [llength $new_cells]"
foreach {delay side} {max setup min hold} {
  puts "FIGURE ${side}_design [worst $delay]"
  puts "FIGURE ${side}_into_changed [worst $delay -to $data_pins]"
  puts "FIGURE ${side}_from_changed [worst $delay -from $clock_pins]"
  if {[llength $new_cells]} {
    puts "FIGURE ${side}_through_new [worst $delay -through [get_pins -of_objects $new_cells -filter direction==output]]"
  }
}
# the dependent-blend loop beside the change: the result register into the destination operand, and the F5
# select into the result register
set results [get_pins -quiet {lanes*/fma/res_q*/CLK}]
set operands [get_pins -quiet {lanes*/operand_a*/D}]
set selects [get_pins -quiet {lanes*/fma/res_q*/D}]
if {![llength $results] || ![llength $operands]} {
  fail "no result register or destination operand pins found"
}
foreach {delay side} {max setup min hold} {
  puts "FIGURE ${side}_forward [worst $delay -from $results -to $operands]"
  puts "FIGURE ${side}_select [worst $delay -to $selects]"
}
report_checks -path_delay [dict get {SS max FF min} $corner] -to $data_pins -format full_clock_expanded
