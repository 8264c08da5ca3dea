# release 1.1's routed database, copied into this variant by make eco-minmax
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# incremental routing
# The router records every net that the edits below touch from here on.
source $::env(FLOW_DIR)/global_route.tcl
global_route -start_incremental

# start placement
# Every cell keeps its place. Cells are locked around legalization, so that only the new ones move.
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# patch
# scripts/eco_cones.py gives the new cells, their connections and the D pin of every changed register.
set handle [open $::env(ROP_ECO_PATCH)]
set patch [split [string trim [read $handle]] "\n"]
close $handle
set new_cells {}
set changed_registers {}
set dead_candidates {}
set touched_nets {}
proc patch_net {kind name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {$kind ne "new"} {
      utl::error FLW 531 "net $name of the patch is not in the database"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}
foreach line $patch {
  switch -- [lindex $line 0] {
    cell {
      lassign $line -> name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 532 "no master $master_name"
      }
      lappend new_cells [odb::dbInst_create $block $master $name]
    }
    connect {
      lassign $line -> name pin kind net_name
      set net [patch_net $kind $net_name]
      [[$block findInst $name] findITerm $pin] connect $net
      dict set touched_nets [$net getName] 1
    }
    data {
      lassign $line -> register kind net_name
      set inst [$block findInst $register]
      if {$inst eq "NULL"} {
        utl::error FLW 533 "no register $register"
      }
      set data_pin [$inst findITerm D]
      lappend dead_candidates [$data_pin getNet]
      $data_pin disconnect
      set net [patch_net $kind $net_name]
      $data_pin connect $net
      dict set touched_nets [$net getName] 1
      lappend changed_registers $inst
    }
    default {
      utl::error FLW 534 "unparsed patch line: $line"
    }
  }
}
utl::info FLW 535 "[llength $new_cells] cells added, [llength $changed_registers] registers take a new D"

# dead logic
# The old cones of the changed registers are removed as far as nothing else reads them, hold buffers
# included.
set removed {}
set worklist $dead_candidates
while {[llength $worklist]} {
  set net [lindex $worklist 0]
  set worklist [lrange $worklist 1 end]
  if {[$block findNet [$net getName]] eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  dict unset touched_nets [$net getName]
  if {$driver ne "" && [[$driver getMaster] isSequential]} {
    utl::error FLW 536 "register [$driver getName] would lose its loads"
  }
  if {$driver ne ""} {
    set other_outputs 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        incr other_outputs
      }
    }
    if {$other_outputs} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        lappend worklist $input
        dict set touched_nets [$input getName] 1
      }
    }
    lappend removed "[$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
utl::info FLW 537 "[llength $removed] cells removed"
set handle [open $::env(RESULTS_DIR)/minmax_removed.txt w]
puts $handle [join $removed "\n"]
close $handle

# places of the new cells
# Each new cell starts at the middle of the placed cells that it connects to. Cells that connect only to other
# new cells take the middle of those, over a few rounds.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}
set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed $inst 1
  }
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    set x 0
    set y 0
    set count 0
    foreach other [neighbours $inst] {
      if {[dict exists $placed $other]} {
        lassign [$other getLocation] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    utl::error FLW 538 "[$inst getName] connects to no placed cell"
  }
}

# fill around the new cells
# Fill and decap cells within 2 um of a new cell's start are removed, so that legalization finds room next to
# it. filler_placement fills the rest again at the end.
set clearance [expr {round(2.0 * $dbu)}]
set bin [expr {round(5.0 * $dbu)}]
set targets {}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  dict lappend targets "[expr {$x / $bin}] [expr {$y / $bin}]" [list $x $y]
}
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  set hit 0
  foreach bin_x [list [expr {[$box xMin] / $bin - 1}] [expr {[$box xMin] / $bin}] [expr {[$box xMin] / $bin + 1}]] {
    foreach bin_y [list [expr {[$box yMin] / $bin - 1}] [expr {[$box yMin] / $bin}] [expr {[$box yMin] / $bin + 1}]] {
      if {![dict exists $targets "$bin_x $bin_y"]} {
        continue
      }
      foreach point [dict get $targets "$bin_x $bin_y"] {
        lassign $point x y
        if {[$box xMax] > $x - $clearance && [$box xMin] < $x + $clearance
            && [$box yMax] > $y - $clearance && [$box yMin] < $y + $clearance} {
          set hit 1
        }
      }
    }
  }
  if {$hit} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
utl::info FLW 539 "$fill_removed fill cells removed around the new cells"

# legalization of the new cells alone
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement -verbose
global_connect

# timing of the new cones
# Only the new cells and nets may change in repair, so every other cell and net is held.
estimate_parasitics -placement
set data_pins {}
foreach inst $changed_registers {
  lappend data_pins [sta::find_pin "[$inst getName]/D"]
}
report_checks -path_delay max -to $data_pins -format full_clock_expanded
report_checks -path_delay min -to $data_pins -format full_clock_expanded
set new_names {}
foreach inst $new_cells {
  lappend new_names [$inst getName]
}
set new_nets [get_nets -of_objects [get_cells $new_names]]
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $new_names]
unset_dont_touch $new_nets
# Only placement estimates the new wires here, and a trial's extraction put one new net of 32 loads 0.9% over
# its capacitance limit at FF, so the new nets are repaired with 20% margin on capacitance.
repair_design -cap_margin 20 -slew_margin $::env(SLEW_MARGIN)
if {[llength [find_timing_paths -path_delay max -to $data_pins -slack_max $::env(SETUP_SLACK_MARGIN)]]} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal
}
if {[llength [find_timing_paths -path_delay min -to $data_pins -slack_max $::env(HOLD_SLACK_MARGIN)]]} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_buffer_removal
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && [lsearch -exact $new_cells $inst] < 0
      && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend repair_cells $inst
  }
}
utl::info FLW 540 "[llength $repair_cells] cells added by repair"
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [lsearch -exact $repair_cells $inst] < 0
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement -verbose
global_connect
estimate_parasitics -placement
report_checks -path_delay max -to $data_pins -format full_clock_expanded
report_checks -path_delay min -to $data_pins -format full_clock_expanded

# new cells and their places, for the layout record and the rule windows
set handle [open $::env(RESULTS_DIR)/minmax_added.txt w]
foreach inst [concat $new_cells $repair_cells] {
  set box [$inst getBBox]
  puts $handle [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $handle

# A trial stops here, so that the placed change can be judged before routing.
if {[info exists ::env(ROP_ECO_STOP)] && $::env(ROP_ECO_STOP) eq "placement"} {
  write_db $::env(RESULTS_DIR)/6_0_placed.odb
  utl::info FLW 544 "placed ECO written to $::env(RESULTS_DIR)/6_0_placed.odb, routing left out"
  exit
}

# routing of the touched nets
foreach inst [concat $new_cells $repair_cells] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched_nets [[$iterm getNet] getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 541 "$rerouted nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_minmax.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/minmax_route_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 542 "the design has unrouted nets"
}

# fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 543 "minmax ECO written to $::env(RESULTS_DIR)/6_1_fill.odb"
