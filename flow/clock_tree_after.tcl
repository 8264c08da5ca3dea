# sink arrivals
# The middle of a tree is halfway between its earliest and latest rising arrival at register and SRAM clock
# pins, at the slow corner.
proc tree_middle {clock} {
  set early ""
  set late ""
  foreach pin [all_registers -clock_pins] {
    if {[get_name [get_property $pin clocks]] ne $clock} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      continue
    }
    set arrival [expr {[$path arrival] * 1e12}]
    if {$early eq "" || $arrival < $early} {
      set early $arrival
    }
    if {$late eq "" || $arrival > $late} {
      set late $arrival
    }
  }
  if {$early eq ""} {
    utl::error FLW 301 "no clock arrival at any $clock sink"
  }
  return [expr {($early + $late) / 2.0}]
}

source $::env(FLOW_DIR)/clock_tree_shape.tcl

# cfg_clk delay
# The cfg_clk tree is small and reaches its sinks over 200 ps before core_clk reaches its own, while the paths
# between the domains are timed as synchronous. Buffers are added at the cfg_clk root, next to its pin, until
# the two middles are within half a buffer delay.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set port_net [$block findNet cfg_clk]
set pin_box [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
set stage_x [expr {[$pin_box xMin]}]
set stage_y [expr {[[$block getCoreArea] yMin] + 2 * $dbu}]

estimate_parasitics -placement
report_worst_slack -max
set gap [expr {[tree_middle core_clk] - [tree_middle cfg_clk]}]
set stage_delay 0.0
set stages 0
while {$stages < 24} {
  if {$stages > 0 && $gap < $stage_delay / 2} {
    break
  }
  set stage [odb::dbInst_create $block $delay_master "cfg_clk_delay_$stages"]
  set stage_net [odb::dbNet_create $block "cfg_clk_delay_${stages}_y"]
  $stage_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    set loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
    $iterm disconnect
    [[lindex $loads 0] findITerm [lindex $loads 1]] connect $stage_net
  }
  [$stage findITerm A] connect $port_net
  [$stage findITerm Y] connect $stage_net
  $stage setLocation $stage_x [expr {$stage_y + round($stages * 0.27 * $dbu)}]
  $stage setPlacementStatus PLACED
  global_connect
  incr stages
  estimate_parasitics -placement
  set before $gap
  set gap [expr {[tree_middle core_clk] - [tree_middle cfg_clk]}]
  set stage_delay [expr {$before - $gap}]
  utl::info FLW 302 [format "cfg_clk delay stage %d: %.1f ps, %.1f ps left" $stages $stage_delay $gap]
}
detailed_placement

source $::env(FLOW_DIR)/scan_reorder.tcl

# port budgets after the tree
# The constraints count every port budget from the mean clock arrival at the registers, which only exists once
# the tree is built, so they are read again here and timing is repaired against them.
set ::clock_tree_built 1
source $::env(ROP_FUNC_SDC)
source $::env(FLOW_DIR)/sram_hold_margin.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
