# routed database of the base run, copied into this variant by make eco
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# extracted parasitics
# Extraction annotates timing only once its SPEF is read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
read_spef $::env(RESULTS_DIR)/6_0_eco.spef

# net signatures
# A net whose pins change or move loses its wires, so that the router lays it again.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation][$inst getOrient][[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

report_check_types -max_slew -max_capacitance -violators
set before [net_signatures]

# repair
# Timing repair after global routing can leave a net over the slew limit or an endpoint a few picoseconds
# short on extracted parasitics, and nothing repairs the design after it, so the routed database gets one
# more round.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# constant drivers
# Synthesis keeps an inverter or buffer behind a tie cell where a constant crosses a module boundary, and such a
# driver can carry dozens of loads over the slew limit, which repair leaves alone. Each one becomes a tie cell
# of its output value, and every load then gets a tie cell of its own.
set tie_masters [list [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L]]
set tie_pins {L H}
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(INV|BUF)} $master]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
    continue
  }
  foreach iterm [$input getITerms] {
    set driver [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] && [regexp {^TIE(HI|LO)} $driver -> level]} {
      set constant [expr {$level eq "HI"}]
      if {[string match INV* $master]} {
        set constant [expr {1 - $constant}]
      }
      lappend candidates [list $inst $constant]
    }
  }
}

set replaced 0
foreach candidate $candidates {
  lassign $candidate inst constant
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  foreach iterm [$output getITerms] {
    set load_inst [$iterm getInst]
    set load_pin [[$iterm getMTerm] getName]
    set net [odb::dbNet_create $block "constant_net_$replaced"]
    set tie [odb::dbInst_create $block [lindex $tie_masters $constant] "constant_tie_$replaced"]
    $iterm disconnect
    [$load_inst findITerm $load_pin] connect $net
    [$tie findITerm [lindex $tie_pins $constant]] connect $net
    $tie setLocation {*}[$load_inst getLocation]
    $tie setPlacementStatus PLACED
    incr replaced
  }
  odb::dbNet_destroy $output
  if {[llength [$input getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$input getITerms] 0] getInst]
    odb::dbNet_destroy $input
  }
}
utl::info FLW 503 "$replaced loads of constant inverters or buffers got tie cells"
global_connect

repair_design_helper

# high fanout
# Repair leaves a few wide nets over the slew limit although their drivers are the largest of their kind. The
# loads of each are split in two by position, and the half farther from the driver gets a buffer.
tee -quiet -variable slew_report {report_check_types -max_slew -violators}
set split_nets {}
foreach {match pin_name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slew_report] {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  if {[lsearch -exact $split_nets [get_full_name $net]] < 0} {
    lappend split_nets [get_full_name $net]
  }
}
set buffers 0
foreach net_name $split_nets {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $x $y $pin]
  }
  if {[llength $loads] < 16} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  set x_sum 0
  set y_sum 0
  set pins {}
  foreach load $far {
    incr x_sum [lindex $load 0]
    incr y_sum [lindex $load 1]
    lappend pins [lindex $load 2]
  }
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {$x_sum / [llength $far] / double($dbu)}] [expr {$y_sum / [llength $far] / double($dbu)}]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $net_name] -load_pins $pins -location $location \
    -buffer_name "slew_split_$buffers" -net_name "slew_split_net_$buffers"
  incr buffers
}
utl::info FLW 504 "$buffers wide nets split"
repair_design_helper

# timing on extracted parasitics
# The flow's last repair saw global-route parasitics, and extraction moved a few endpoints past zero.
repair_timing_helper -setup
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement -verbose

set destroyed 0
dict for {name pins} [net_signatures] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
}
utl::info FLW 501 "$destroyed nets lost their wires to the repair"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
read_spef $::env(RESULTS_DIR)/6_0_eco.spef
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 502 "ECO written to $::env(RESULTS_DIR)/6_1_fill.odb"
