# openroad -no_init -exit scripts/clock_arrivals.tcl
# A report, not a check: the rising-edge arrival at every pin of every clock net at one corner, one line a
# pin: net, driver pin, pin, master, in or out, arrival in ps, x and y of the cell in um. Two such files, one
# a corner, are compared by scripts/clock_stages.py.
# ROP_CORNER is slow or fast, ROP_ODB names the database, ROP_SPEF its parasitics, "placement" or "global", and
# ROP_OUT the file to write.
foreach name {ROP_CORNER ROP_ODB ROP_SPEF ROP_OUT} {
  if {![info exists ::env($name)]} {
    puts "clock_arrivals: $name is not set"
    exit 1
  }
}
set flavors {slow SS fast FF}
if {![dict exists $flavors $::env(ROP_CORNER)]} {
  puts "clock_arrivals: ROP_CORNER $::env(ROP_CORNER) is neither slow nor fast"
  exit 1
}
set flavor [dict get $flavors $::env(ROP_CORNER)]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set library $flow_home/platforms/asap7/lib/NLDM
set views [glob -nocomplain $library/asap7sc7p5t_*_LVT_${flavor}_nldm_2*.lib* $library/asap7sc7p5t_*_SLVT_${flavor}_nldm_2*.lib*]
lappend views $library/fakeram_256x64.lib [lindex [glob $library/asap7sc7p5t_INVBUF_RVT_${flavor}_nldm_2*.lib*] 0]
foreach view $views {
  read_liberty $view
}
read_db $::env(ROP_ODB)
set ::clock_tree_built 1
read_sdc constraints/rop_slice_func.sdc
# "global" routes the database first with the flow's layer settings, which shows the wire delay of the
# tree's branch nets as routed within a few ps, where placement parasitics do not.
if {$::env(ROP_SPEF) eq "global"} {
  set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
  set ::env(MIN_ROUTING_LAYER) M2
  set ::env(MAX_ROUTING_LAYER) M7
  source flow/layer_rc.tcl
  set_wire_rc -clock -layer M5
  source flow/global_route.tcl
  global_route
  estimate_parasitics -global_routing
} elseif {$::env(ROP_SPEF) eq "placement"} {
  set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
  source flow/layer_rc.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(ROP_SPEF)
}
report_worst_slack -max

set out [open $::env(ROP_OUT) w]
set lines 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver "-"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "clock_arrivals: no timing pin $name"
      exit 1
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    set arrival [expr {$path eq "NULL" ? "none" : [format %.2f [expr {[$path arrival] * 1e12}]]}]
    lassign [$inst getLocation] x y
    puts $out [format "%s %s %s %s %s %s %.3f %.3f" [$net getName] $driver $name [[$inst getMaster] getName] \
      [expr {[$iterm isOutputSignal] ? "out" : "in"}] $arrival [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr lines
  }
}
close $out
if {$lines == 0} {
  puts "clock_arrivals: no pin on a clock net"
  exit 1
}
puts "clock_arrivals: $lines pins written to $::env(ROP_OUT)"
