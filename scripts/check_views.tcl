# Compares the timing model of the block with the block's own timing, one corner a session, in two steps:
#   ROP_STEP=block  openroad -no_init -exit scripts/check_views.tcl
#     the final database with its parasitics and the func constraints: each port group's worst setup and hold
#     slack as signed off, with the derates, the clock arrivals that the budgets count from and the load on
#     each port, into ROP_CHECK_DIR with the wrapper's netlist
#   ROP_STEP=model  sta -no_init -exit scripts/check_views.tcl
#     a wrapper that instantiates the slice by its Liberty cell, read as a top must read it (ROP_LIB with -max,
#     ROP_LIB_EARLY with -min, the constraints' derates on and the slice's cell left out of them), with the
#     block's resolved func constraints (ROP_SDC) counted from the clock ports: the same figures, compared
#     with the block's, and the load on each port, which must be the block's
# ROP_CORNER is SS or FF, and ROP_LIBRARIES the file in which the flow listed its Liberty files. ROP_ODB and
# ROP_SPEF name the final database and its parasitics.
set corner $::env(ROP_CORNER)
set step $::env(ROP_STEP)
set dir $::env(ROP_CHECK_DIR)

# Port groups as the func constraints budget them, their inputs and outputs apart: the outputs' hold reads the
# early library alone. The resets have no hold check there (set_false_path -hold).
set groups {
  quad {quad_*}
  fill/evict {fill_* evict_*}
  axi {axi_*}
  scan/test {scan_* test_mode}
  resets {core_rst_n cfg_rst_n}
}
set checks {
  {quad in} {setup hold} {quad out} {setup hold}
  {fill/evict in} {setup hold} {fill/evict out} {setup hold}
  {axi in} {setup hold} {axi out} {setup hold}
  {scan/test in} {setup hold} {scan/test out} {setup hold}
  {resets in} setup
}

# The model must never read more slack than the signed-off block, but it may by its own error. Its arcs take
# the edge of the port's driver, but timed from an undriven port, whose wire OpenSTA gives more delay and slew
# than behind a driver. On run10 core_clk was 6.4 ps late at SS, which reads as more setup slack at the inputs
# and more hold slack at the outputs (8.0 ps). With interpolation and lumped port loads the inputs' error reached
# 9.2 ps (run7, fill/evict setup at SS), so 10 ps is allowed.
set tolerance 10.0

proc fail {message} {
  puts "FAIL  views-check $::corner: $message"
  exit 1
}

# The worst slack in ps of the paths from a group's inputs or to its outputs, and the path, or {} without one.
# The model holds only checks against a clock, so ends that no clock checks are left out: the resets'
# set_max_delay also ends at gates of the synchronizers.
proc worst {side patterns direction} {
  set option [dict get {in -from out -to} $direction]
  set ports [get_ports -quiet -filter "direction == [dict get {in input out output} $direction]" $patterns]
  if {![llength $ports]} {
    return {}
  }
  set worst {}
  foreach end [find_timing_paths -path_delay $side $option $ports -group_path_count 100 -endpoint_path_count 1] {
    if {[$end target_clk] eq "NULL"} {
      continue
    }
    set slack [expr {[$end slack] * 1e12}]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack $end]
    }
  }
  return $worst
}

proc figures {} {
  set found {}
  foreach key [dict keys $::checks] {
    lassign $key group direction
    foreach {kind side} {setup max hold min} {
      dict set found $key $kind [lindex [worst $side [dict get $::groups $group] $direction] 0]
    }
  }
  return $found
}

# the capacitance in fF of the net at a port, the load that the constraints put on the port included
proc port_load {port} {
  set term [[sta::get_port_pin $port] term]
  if {$term eq "NULL" || [$term net] eq "NULL"} {
    fail "[get_full_name $port] has no net"
  }
  return [expr {[[$term net] capacitance [sta::cmd_scene] max] * 1e15}]
}

proc show {value} {
  if {$value eq ""} {
    return none
  }
  return [format %+.2f $value]
}

set role [dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]
set handle [open $::env(ROP_LIBRARIES)]
set listed [read $handle]
close $handle
if {![regexp -line "^$role: *(\\S.*)$" $listed -> libraries]} {
  fail "$::env(ROP_LIBRARIES) lists no $role"
}

if {$step eq "block"} {
  suppress_message STA 1212
  foreach library $libraries {
    read_liberty $library
  }
  read_db $::env(ROP_ODB)
  read_spef $::env(ROP_SPEF)
  set ::clock_tree_built 1
  source constraints/rop_slice_func.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(ROP_SPEF)
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  report_worst_slack -max
  report_worst_slack -min
  set signed [figures]

  # port loads as signed off: the net at the port, with the load that the constraints put on it
  set loads {}
  foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output}} {
      continue
    }
    dict set loads [get_full_name $port] [list [port_load $port] [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
  }

  # The block counts each budget from the late arrival at its register in setup and the early one in hold,
  # with the derates, and the resolved constraints name the register of each clock.
  set handle [open $::env(ROP_SDC)]
  set text [read $handle]
  close $handle
  set clocks {}
  foreach clock {core_clk cfg_clk} {
    set pattern [format {get_clocks \{%s\}\] -m(?:in|ax) -add_delay -reference_pin \[get_pins \{([^\}]+)\}} $clock]
    set names [lsort -unique [lmap {line name} [regexp -all -inline $pattern $text] { set name }]]
    if {[llength $names] != 1} {
      fail "$::env(ROP_SDC) names [llength $names] registers for the budgets of $clock"
    }
    set vertex [lindex [[get_pins [lindex $names 0]] vertices] 0]
    dict set clocks $clock pin [lindex $names 0]
    foreach {side name} {min early max late} {
      dict set clocks $clock $name [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise $side] arrival] * 1e12}]
    }
  }

  # The derates are taken out for the releases below, and for the block's figures without them, which are
  # printed beside.
  unset_timing_derate
  set own [figures]

  # The block bounds each reset without the clock's latency, which the model's arcs hold from the clock port
  # on: the wrapper releases the reset at the early arrival, counted from the port, at the register where its
  # worst path ends.
  set releases {}
  foreach {port clock} {core_rst_n core_clk cfg_rst_n cfg_clk} {
    set path [worst max $port in]
    if {![llength $path]} {
      fail "$port has no setup path in the block"
    }
    set end [[lindex $path 1] pin]
    set release {}
    foreach pin [get_pins -of_objects [get_cells -of_objects $end]] {
      if {[sta::is_clock $pin]} {
        lappend release [expr {[[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min] arrival] * 1e12}]
      }
    }
    if {[llength $release] != 1} {
      fail "$port's worst path ends at [get_full_name $end], whose cell has [llength $release] clock pins"
    }
    # The port holds no arrival of its own, so the clock is taken where it enters the first cell.
    set entry {}
    set edges [[lindex [[sta::get_port_pin [get_ports $clock]] vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set pin [[$edges next] to_pin]
      lappend entry [expr {[[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min] arrival] * 1e12}]
    }
    $edges finish
    if {![llength $entry]} {
      fail "the $clock port drives no cell"
    }
    set release [expr {[lindex $release 0] - [tcl::mathfunc::min {*}$entry]}]
    dict set releases $port [list $release $clock [get_full_name $end]]
  }

  # the wrapper: every port of the slice, connected to a port of the same name
  set names {}
  set widths {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set name $base
      dict set widths $name [expr {[dict exists $widths $name] ? max($bit + 1, [dict get $widths $name]) : $bit + 1}]
    }
    if {[get_property $port direction] ni {input output} || $name in $names} {
      continue
    }
    lappend names $name
    dict set directions $name [get_property $port direction]
  }
  set handle [open $dir/wrapper.v w]
  puts $handle "module rop_slice_wrapper ([join $names {, }]);"
  foreach name $names {
    set range [expr {[dict exists $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
    puts $handle "  [dict get $directions $name] $range$name;"
  }
  puts $handle "  rop_slice slice ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
  puts $handle "endmodule"
  close $handle

  set handle [open $dir/block_$corner.tcl w]
  foreach name {signed own releases clocks loads} {
    puts $handle [list set $name [set $name]]
  }
  close $handle
  dict for {group kinds} $own {
    puts "BLOCK $corner $group: setup [show [dict get $signed $group setup]] signed off, [show [dict get $kinds setup]] without derates;\
      hold [show [dict get $signed $group hold]] signed off, [show [dict get $kinds hold]] without derates"
  }
  exit 0
}

# the wrapper
set handle [open $dir/block_$corner.tcl]
eval [read $handle]
close $handle
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
foreach {option name} {-max ROP_LIB -min ROP_LIB_EARLY} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name names no readable model"
  }
  read_liberty $option $::env($name)
}
read_verilog $dir/wrapper.v
link_design rop_slice_wrapper

# The block counts each budget from a register's clock pin, and the model's arcs count from the clock port,
# so each budget moves by that register's arrival: late in setup, early in hold. Line continuations are
# joined first.
set handle [open $::env(ROP_SDC)]
set text [string map [list "\\\n" ""] [read $handle]]
close $handle
set lines {}
set derates 0
foreach line [split $text \n] {
  if {[regexp {^\s*(#|$)} $line] || [regexp {^current_design } $line]} {
    continue
  }
  if {[regexp {^set_(input|output)_delay } $line]} {
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] (-min|-max) -add_delay -reference_pin \[get_pins \{[^\}]*\}\] (\[get_ports \{[^\}]*\}\])$} $line -> direction delay clock side ports]} {
      fail "unparsed line in $::env(ROP_SDC): $line"
    }
    set arrival [dict get $clocks $clock [expr {$side eq "-max" ? "late" : "early"}]]
    set delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
    set line "set_${direction}_delay $delay -clock \[get_clocks {$clock}\] $side -add_delay $ports"
  }
  incr derates [regexp {^set_timing_derate } $line]
  lappend lines $line
}
if {$derates == 0} {
  fail "$::env(ROP_SDC) holds no derates"
}
dict for {port release} $releases {
  lassign $release delay clock
  lappend lines "set_input_delay $delay -clock \[get_clocks {$clock}\] \[get_ports {$port}\]"
}

# The model carries the block's own derates, so the top leaves the slice's cell out of its own.
foreach side {early late} {
  lappend lines "set_timing_derate -$side -cell_delay 1.0 \[get_cells slice\]"
  lappend lines "set_timing_derate -$side -cell_check 1.0 \[get_cells slice\]"
}
set handle [open $dir/wrapper_func_$corner.sdc w]
puts $handle [join $lines \n]
close $handle
read_sdc $dir/wrapper_func_$corner.sdc

# A top puts its own load on each port of the slice, as the wrapper's constraints do, so the model's pin
# capacitance must be the block's own and the wrapper's net must carry the block's load: the port's load
# counted once. 0.01 fF allows for the model's four decimals.
set load_tolerance 0.01
if {![dict size $loads]} {
  fail "the block's figures hold no port loads"
}
set mismatched {}
set worst_load {}
dict for {name figures} $loads {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    fail "the wrapper has no port $name"
  }
  set block_load [lindex $figures 0]
  set wrapper_load [port_load $port]
  dict lappend loads $name $wrapper_load
  set difference [expr {$wrapper_load - $block_load}]
  if {abs($difference) > $load_tolerance} {
    lappend mismatched $name
  }
  if {![llength $worst_load] || abs($difference) > abs([lindex $worst_load 0])} {
    set worst_load [list $difference $name]
  }
}

proc pin_capacitance {file pin} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set pattern [format {pin\("%s"\)\s*\{[^\}]*?capacitance\s*:\s*([-+.\deE]+)\s*;} $pin]
  if {![regexp $pattern $text -> value]} {
    fail "[file tail $file] has no capacitance on $pin"
  }
  return $value
}

foreach clock {core_clk cfg_clk} {
  lassign [dict get $loads $clock] block_load constraint_load wrapper_load
  puts [format "NOTE  %s %s: %.2f fF at the port in the block, %.2f fF of it the constraints' load; the model's pin %.2f fF (late) and %.2f fF (early), the wrapper's net %.2f fF" \
    $corner $clock $block_load $constraint_load [pin_capacitance $::env(ROP_LIB) $clock] \
    [pin_capacitance $::env(ROP_LIB_EARLY) $clock] $wrapper_load]
}
if {[llength $mismatched]} {
  puts [format "FAIL  %s port loads      %d of %d ports load the wrapper unlike the block, up to %+.2f fF at %s (tolerance %.2f fF)" \
    $corner [llength $mismatched] [dict size $loads] {*}$worst_load $load_tolerance]
} else {
  puts [format "PASS  %s port loads      %d ports load the wrapper as the block, at most %+.4f fF apart at %s (tolerance %.2f fF)" \
    $corner [dict size $loads] {*}$worst_load $load_tolerance]
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set model [figures]

dict for {clock values} $clocks {
  puts [format "NOTE  %s %s: budgets move by %.1f ps in setup and %.1f ps in hold, the derated arrivals at %s" \
    $corner $clock [dict get $values late] [dict get $values early] [dict get $values pin]]
}
dict for {port release} $releases {
  puts [format "NOTE  %s %s: released at %.1f ps after the %s port, the early arrival at %s" $corner $port {*}$release]
}
set failed 0
set worst {}
dict for {group kinds} $checks {
  set words {}
  set ok 1
  foreach kind {setup hold} {
    set own_slack [dict get $own $group $kind]
    set model_slack [dict get $model $group $kind]
    set signed_slack [dict get $signed $group $kind]
    if {$kind ni $kinds} {
      if {$signed_slack ne "" || $model_slack ne ""} {
        set ok 0
      }
      lappend words "$kind [show $signed_slack] block, [show $model_slack] model (none wanted)"
    } elseif {$own_slack eq "" || $model_slack eq "" || $signed_slack eq ""} {
      set ok 0
      lappend words "$kind [show $signed_slack] block, [show $model_slack] model: a path is missing"
    } else {
      set difference [expr {$model_slack - $signed_slack}]
      if {$difference > $tolerance} {
        set ok 0
      }
      lappend words [format "%s %+.2f block, %+.2f model, difference %+.2f" $kind $signed_slack $model_slack $difference]
      if {![llength $worst] || $difference > [lindex $worst 0]} {
        set worst [list $difference "$group $kind"]
      }
    }
  }
  puts [format "%s  %s %-14s %s (tolerance %.0f ps)" [expr {$ok ? "PASS" : "FAIL"}] $corner $group [join $words {; }] $tolerance]
  incr failed [expr {!$ok}]
}
if {![llength $worst]} {
  fail "no group has both figures"
}
lassign $worst difference where
if {$difference > 0} {
  set reading [format "reads at most %.2f ps more slack than the block (%s)" $difference $where]
} else {
  set reading [format "reads at least %.2f ps less slack than the block (%s)" [expr {-$difference}] $where]
}
set faults {}
if {$failed} {
  lappend faults [format "%d of %d groups optimistic beyond %.0f ps" $failed [dict size $checks] $tolerance]
}
if {[llength $mismatched]} {
  lappend faults [format "%d of %d ports loaded unlike the block" [llength $mismatched] [dict size $loads]]
}
if {[llength $faults]} {
  puts [format "views-check %s: FAIL, %s; the model %s" $corner [join $faults { and }] $reading]
} else {
  puts [format "views-check %s: PASS, no group optimistic beyond %.0f ps and every port loaded as in the block; the model %s" \
    $corner $tolerance $reading]
}
exit [expr {[llength $faults] > 0}]
