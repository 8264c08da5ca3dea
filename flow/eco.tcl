# routed database of the base run, copied into this variant by make eco
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

# extracted parasitics
# Extraction annotates timing only once its SPEF is read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
# Read once without a corner, the parasitics left hold at FF about 5 ps off sign-off's, so each corner reads them.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -format full_clock_expanded

# Flops, latches, clock gates and clock buffers keep their threshold voltage, as the specification asks: an
# instance with a pin on a clock net is never swapped.
proc on_clock {inst} {
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# threshold voltage swaps
# An LVT cell on a path within 5 ps of its setup requirement becomes its SLVT twin. The twin has the same
# footprint and pins, so the routing stands and only the GDS is written again. Extraction reorders the wires
# of this session's database, so the swaps are written to a list, which eco_apply.tcl applies to the routed
# database as it was.
set swapped 0
set swaps {}
for {set round 0} {$round < 4} {incr round} {
  set before $swapped
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max 5] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      set cell [get_name [$inst cell]]
      if {![regsub {_ASAP7_75t_L$} $cell {_ASAP7_75t_SL} twin] || [string match SDF* $cell] || [on_clock $inst]} {
        continue
      }
      if {[llength [get_lib_cells -quiet */$twin]]} {
        replace_cell $inst $twin
        lappend swaps [list [[sta::sta_to_db_inst $inst] getName] $twin]
        incr swapped
      }
    }
  }
  if {$swapped == $before} {
    break
  }
}
utl::info FLW 505 "$swapped cells swapped to SLVT"
report_worst_slack -max
report_worst_slack -min

# hold swaps
# A cell on a path within ROP_HOLD_MARGIN ps (1 ps unless set) of its hold requirement goes from SLVT to its
# LVT twin, which is slower and has the same footprint, where its own setup slack is at least 50 ps. RVT is
# no choice here, because the database holds no RVT masters (ORD-2056).
set hold_margin [expr {[info exists ::env(ROP_HOLD_MARGIN)] ? $::env(ROP_HOLD_MARGIN) : 1}]
set slowed 0
for {set round 0} {$round < 4} {incr round} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max $hold_margin] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      set cell [get_name [$inst cell]]
      if {![regsub {_ASAP7_75t_SL$} $cell {_ASAP7_75t_L} twin] || [on_clock $inst]} {
        continue
      }
      if {[llength [get_lib_cells -quiet */$twin]]} {
        dict set candidates $inst [list $twin $pin]
      }
    }
  }

  # Another timing search frees the paths found above, so setup slack is asked only once the hold paths
  # have been read. Asked inside that loop, it crashed the timer.
  set picks {}
  dict for {inst choice} $candidates {
    lassign $choice twin pin
    if {![llength [find_timing_paths -through $pin -path_delay max -slack_max 50]]} {
      dict set picks $inst $twin
    }
  }
  if {[dict size $picks] == 0} {
    break
  }
  dict for {inst twin} $picks {
    replace_cell $inst $twin
    lappend swaps [list [[sta::sta_to_db_inst $inst] getName] $twin]
    incr slowed
  }
}
utl::info FLW 509 "$slowed cells swapped from SLVT to LVT for hold"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -format full_clock_expanded

set list_file [open $::env(RESULTS_DIR)/eco_swaps.txt w]
foreach swap $swaps {
  puts $list_file $swap
}
close $list_file
utl::info FLW 502 "ECO list written to $::env(RESULTS_DIR)/eco_swaps.txt"
