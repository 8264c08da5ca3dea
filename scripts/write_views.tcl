# openroad -no_init -exit scripts/write_views.tcl
# Writes one hand-off view of the final layout into ROP_VIEWS_DIR, and stops with an error when it can't.
# ROP_VIEW names the view:
#   abstract  the LEF abstract and the scan-inserted netlist
#   liberty   the timing model of the func mode at ROP_CORNER (SS or FF) without derates, and the port
#             figures with and without them that scripts/derate_model.py derates it by, with each output's
#             derated arrivals at the loads of the model's tables
#   sdc       the constraints of ROP_MODE (func or shift) at ROP_CORNER, resolved
# ROP_ODB names the final database, ROP_SPEF its parasitics, and ROP_LIBRARIES the file in which the flow
# listed its Liberty files (make print-SLOW_LIB_FILES print-FAST_LIB_FILES).
set view $::env(ROP_VIEW)
set out $::env(ROP_VIEWS_DIR)

if {$view eq "abstract"} {
  read_db $::env(ROP_ODB)
  # Every layer that holds a shape is blocked over the whole block, as the flow's own abstracts are.
  write_abstract_lef -bloat_occupied_layers $out/rop_slice.lef

  # The M9 obstruction is taken out, because it would cover the supply pins, which are the only M9 shapes.
  set handle [open $out/rop_slice.lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set section ""
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
      set section ""
      set layer ""
    } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    }
    if {$section eq "obs" && $layer eq "M9"} {
      continue
    }
    lappend kept $line
  }
  if {[llength $kept] != [llength $lines] - 2} {
    error "rop_slice.lef: expected one M9 obstruction of one rectangle, removed [expr {[llength $lines] - [llength $kept]}] lines"
  }
  set handle [open $out/rop_slice.lef w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  write_verilog $out/rop_slice.v
  exit 0
}

# One corner a session: with several loaded, a view can take the slow corner's delays at the fast one.
set corner $::env(ROP_CORNER)
set role [dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]
set handle [open $::env(ROP_LIBRARIES)]
set listed [read $handle]
close $handle
if {![regexp -line "^$role: *(\\S.*)$" $listed -> libraries]} {
  error "$::env(ROP_LIBRARIES) lists no $role"
}
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $::env(ROP_ODB)

# As sign-off reads them: the parasitics before the constraints, whose port budgets follow the tree's
# arrivals, and again after them, since the loads that the constraints set reach the nets only then.
read_spef $::env(ROP_SPEF)
set ::clock_tree_built 1
if {$view eq "liberty"} {
  set mode func
} else {
  set mode $::env(ROP_MODE)
}
source constraints/rop_slice_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(ROP_SPEF)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
report_worst_slack -max
report_worst_slack -min

if {$view eq "liberty"} {
  # input edges
  # write_timing_model keeps an input's drive, which would count the driver into that input's arcs and a clock
  # port's driver into every arc. Each driver is therefore replaced by the edge it gives at its port as signed
  # off, so that the first cells inside see the block's own slew. Note that OpenSTA times the wire of an undriven
  # port with more delay and slew degradation than behind a driver, which puts core_clk about 6 ps late at SS.
  # ROP_VIEWS=1 leaves the ports undriven in the constraints, and the model then starts from ideal edges.
  set port_edges {}
  foreach port [all_inputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach rf {rise fall} {
      foreach side {min max} {
        dict set port_edges $port "$rf $side" [$vertex slew $rf $side]
      }
    }
  }
  dict for {port edges} $port_edges {
    dict for {key slew} $edges {
      lassign $key rf side
      set_input_transition -$rf -$side [expr {$slew * 1e12}] $port
    }
    # OpenSTA has no command that removes a driving cell, and a driving cell overrides set_input_transition.
    # The cell is cleared with the call under set_driving_cell, and the edges are read back below.
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
  }
  report_worst_slack -max
  dict for {port edges} $port_edges {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    dict for {key slew} $edges {
      if {abs([$vertex slew {*}$key] - $slew) > 1e-15} {
        error "[get_full_name $port]: $key edge [expr {[$vertex slew {*}$key] * 1e12}] ps after its driver was replaced, [expr {$slew * 1e12}] ps wanted"
      }
    }
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
      puts "clock edge [get_full_name $port]: [join [lmap {key slew} $edges { format "%s %.2f" $key [expr {$slew * 1e12}] }] {, }] ps"
    }
  }

  # The model is written with the ports unloaded. write_timing_model counts an input's set_load into its pin
  # capacitance, on which a top puts its own load again, and it keeps the constraints' load in the outputs'
  # clock-to-output delays. The parasitics are read again after the change, since their reduction holds the
  # loads that were set when they were read.
  set port_loads {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[sta::port_ext_wire_cap $port max] != 0} {
      error "[get_full_name $port] has a wire load in the constraints, which would be lost here"
    }
    dict set port_loads $port [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
  }
  set_load 0 [concat [all_inputs] [all_outputs]]
  read_spef $::env(ROP_SPEF)

  # write_timing_model leaves the derates out. The model it writes is kept in ROP_CHECK_DIR, and
  # scripts/derate_model.py adds the derates to it from the figures below.
  write_timing_model -library_name rop_slice_$corner -cell_name rop_slice $::env(ROP_CHECK_DIR)/rop_slice_${corner}_underated.lib

  dict for {port load} $port_loads {
    set_load $load $port
  }
  read_spef $::env(ROP_SPEF)

  # port figures with and without the derates
  proc arrival {pin rf side} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $rf $side]
    if {$path eq "NULL"} {
      return none
    }
    return [format %.4f [expr {[$path arrival] * 1e12}]]
  }

  # The arrivals are read from the graph, so a full search comes first.
  proc port_figures {} {
    report_worst_slack -max
    report_worst_slack -min
    set found {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      set pin [sta::get_port_pin $port]
      set direction [get_property $port direction]
      if {$direction ni {input output}} {
        continue
      }
      foreach rf {rise fall} {
        foreach side {max min} {
          dict set found "$name arrival_$side $rf" [arrival $pin $rf $side]
          if {$direction eq "input"} {
            dict set found "$name slack_$side $rf" [get_property $port slack_${side}_$rf]
          }
        }
      }
    }
    # The clock-tree arcs follow the registers that the budgets count from, which take the rising edge.
    foreach key [array names ::clock_arrival::chosen] {
      lassign [split $key ,] clock
      foreach side {max min} {
        dict set found "$clock tree_$side rise" [arrival $::clock_arrival::chosen($key) rise $side]
      }
    }
    return $found
  }

  # Each output's clock-to-output tables are pinned to the block's own derated arrivals at the port's load and
  # at every load of the tables' index. The parasitics are read again after each change of load, because the
  # delay calculation sees a load set after them only in part (1.0 ps short at 4 fF on run9, and no change at
  # all below the load they were read with).
  set handle [open $::env(ROP_CHECK_DIR)/rop_slice_${corner}_underated.lib]
  set model [read $handle]
  close $handle
  if {![regexp {lu_table_template\(\w+\)\s*\{\s*variable_1\s*:\s*total_output_net_capacitance;\s*index_1\("([^"]+)"\)} $model -> index]} {
    error "rop_slice_${corner}_underated.lib: no load index for the clock-to-output tables"
  }
  set index [split [string map {" " ""} $index] ,]

  set derated [port_figures]
  foreach port [all_outputs] {
    dict set derated "[get_full_name $port] load all" [format %.4f [dict get $port_loads $port]]
  }
  foreach load $index {
    set_load $load [all_outputs]
    read_spef $::env(ROP_SPEF)
    report_worst_slack -max
    report_worst_slack -min
    foreach port [all_outputs] {
      set pin [sta::get_port_pin $port]
      foreach rf {rise fall} {
        foreach side {max min} {
          dict lappend derated "[get_full_name $port] loaded_$side $rf" $load [arrival $pin $rf $side]
        }
      }
    }
  }
  dict for {port load} $port_loads {
    set_load $load $port
  }
  read_spef $::env(ROP_SPEF)

  unset_timing_derate
  set plain [port_figures]
  set handle [open $::env(ROP_CHECK_DIR)/derates_$corner.txt w]
  dict for {key value} $derated {
    if {[string match "* loaded_*" $key]} {
      foreach {load arrival} $value {
        puts $handle "$key $load $arrival"
      }
    } elseif {[string match "* load all" $key]} {
      puts $handle "$key $value $value"
    } else {
      puts $handle "$key [dict get $plain $key] $value"
    }
  }
  close $handle

  # clock entry against the edge at the port
  # The model holds the clock's arcs at the driver's edge alone, so the reference register's arrival without
  # derates is read at other edges for the integration notes.
  set handle [open $::env(ROP_CHECK_DIR)/clock_entry_$corner.txt w]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock
    set port [get_ports $clock]
    set edge [expr {[dict get $port_edges $port "rise max"] * 1e12}]
    foreach share {0 0.25 0.5 0.75 1 1.25} {
      set_input_transition -rise -max [expr {$edge * $share}] $port
      report_worst_slack -max
      puts $handle [format "%s rising edge %.2f ps, reference register %s ps after the pin" $clock \
        [expr {$edge * $share}] [arrival $::clock_arrival::chosen($key) rise max]]
    }
    set_input_transition -rise -max $edge $port
  }
  close $handle
  exit 0
}

# The constraints as the timer holds them, in ps and fF like the project's own, with the register that each
# budget counts from at this corner.
set file $out/rop_slice_${mode}_$corner.sdc
write_sdc -no_timestamp $file
set handle [open $file]
set text [read $handle]
close $handle
set problems {}
foreach {pattern what} {
  {create_clock -name core_clk } "the create_clock of core_clk"
  {create_clock -name cfg_clk } "the create_clock of cfg_clk"
  {set_input_delay } "an input delay"
  {set_output_delay } "an output delay"
  {-reference_pin } "a budget against a register"
} {
  if {[string first $pattern $text] < 0} {
    lappend problems "lacks $what"
  }
}
foreach {pattern what} {
  {(^|\n)\s*source\s} "a source command"
  {/opt/} "an /opt path"
} {
  if {[regexp $pattern $text]} {
    lappend problems "holds $what"
  }
}
if {[llength $problems]} {
  error "$file [join $problems {, }]"
}
