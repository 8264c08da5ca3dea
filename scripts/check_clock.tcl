# openroad -no_init -exit scripts/check_clock.tcl
# ROP_CORNER is slow or fast; ROP_ODB and ROP_SPEF name the routed database and its parasitics.
set corner $::env(ROP_CORNER)
set targets {
  slow {skew 60 insertion 400 trees 30 flavor SS}
  fast {skew 40 insertion 250 trees 20 flavor FF}
}
if {![dict exists $targets $corner]} {
  puts "FAIL  corner: $corner is neither slow nor fast"
  puts "0 passed, 1 failed"
  exit 1
}
set target [dict get $targets $corner]
set flavor [dict get $target flavor]

set passed 0
set failed 0
proc judge {item ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS  $item: $detail"
  } else {
    incr ::failed
    puts "FAIL  $item: $detail"
  }
}

# design and views of one corner
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set library $flow_home/platforms/asap7/lib/NLDM
set views [glob -nocomplain $library/asap7sc7p5t_*_LVT_${flavor}_nldm_2*.lib* $library/asap7sc7p5t_*_SLVT_${flavor}_nldm_2*.lib*]
lappend views $library/fakeram_256x64.lib [lindex [glob $library/asap7sc7p5t_INVBUF_RVT_${flavor}_nldm_2*.lib*] 0]
foreach view $views {
  read_liberty $view
}
if {[catch {read_db $::env(ROP_ODB)} message]} {
  puts "FAIL  layout: $message"
  puts "0 passed, 1 failed"
  exit 1
}
set ::clock_tree_built 1
read_sdc constraints/rop_slice_func.sdc

# Before routing, ROP_SPEF=placement estimates the wires from placement, for a trial reading only.
if {$::env(ROP_SPEF) eq "placement"} {
  set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
  source flow/layer_rc.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "NOTE  parasitics: estimated from placement, not extracted"
} elseif {[catch {read_spef $::env(ROP_SPEF)} message]} {
  puts "FAIL  parasitics: $message"
  puts "0 passed, 1 failed"
  exit 1
}

# rising-edge arrival at every register and SRAM clock pin
# Clock gate pins are not sinks, because they sit above the branch they drive.
report_worst_slack -max
set arrivals {core_clk {} cfg_clk {}}
set spare_flops 0
set spare_untied {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]

  # A spare flop's clock pin is tied low until a metal fix joins it to a leaf, so it is not a sink. Timing
  # reports it as unclocked, and such a pin must be a spare's and sit on its cluster's tie.
  set pin_name [get_full_name $pin]
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  if {[string match spare_* $inst_name] && ![llength $clocks]} {
    incr spare_flops
    set net [[[[ord::get_db_block] findInst $inst_name] findITerm CLK] getNet]
    set tie ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie [[$iterm getInst] getName]
        }
      }
    }
    if {![string match spare_*_tie $tie] || [[[[ord::get_db_block] findInst $tie] getMaster] getName] ne "TIELOx1_ASAP7_75t_L"} {
      lappend spare_untied $inst_name
    }
    continue
  }
  if {[llength $clocks] != 1} {
    puts "FAIL  sinks: [get_full_name $pin] has clocks {[get_name $clocks]}"
    puts "0 passed, 1 failed"
    exit 1
  }
  set clock [get_name [lindex $clocks 0]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    puts "FAIL  sinks: no clock arrival at [get_full_name $pin]"
    puts "0 passed, 1 failed"
    exit 1
  }
  dict lappend arrivals $clock [expr {[$path arrival] * 1e12}]
}
foreach clock {core_clk cfg_clk} {
  set values [dict get $arrivals $clock]
  if {![llength $values]} {
    puts "FAIL  sinks: no $clock sink"
    puts "0 passed, 1 failed"
    exit 1
  }
  set early($clock) [tcl::mathfunc::min {*}$values]
  set late($clock) [tcl::mathfunc::max {*}$values]
  set count($clock) [llength $values]
}
if {$spare_flops} {
  judge "spare flops" [expr {![llength $spare_untied]}] \
    "$spare_flops spare flops with CLK on a spare TIELOx1, not counted as sinks [lrange $spare_untied 0 4]"
}
set core_skew [expr {$late(core_clk) - $early(core_clk)}]
set core_early $early(core_clk)
set core_late $late(core_clk)
set cfg_early $early(cfg_clk)
set cfg_late $late(cfg_clk)

judge "core_clk skew" [expr {$core_skew <= [dict get $target skew]}] [format "%.1f ps over %d sinks at %s (target %s)" $core_skew $count(core_clk) $flavor [dict get $target skew]]
judge "core_clk insertion" [expr {$core_late <= [dict get $target insertion]}] [format "%.1f to %.1f ps at %s (target %s)" $core_early $core_late $flavor [dict get $target insertion]]
set difference [expr {abs(($cfg_early + $cfg_late) / 2.0 - ($core_early + $core_late) / 2.0)}]
judge "trees" [expr {$difference <= [dict get $target trees]}] [format "cfg_clk %.1f to %.1f ps, middle %.1f ps from core_clk at %s (target %s)" $cfg_early $cfg_late $difference $flavor [dict get $target trees]]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
