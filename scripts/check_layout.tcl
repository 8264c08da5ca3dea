# openroad -no_init -exit scripts/check_layout.tcl
# ROP_ODB names the routed database and ROP_DEF its DEF.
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
proc give_up {message} {
  puts "FAIL  $message"
  puts "$::passed passed, [incr ::failed] failed"
  exit 1
}

if {[catch {read_db $::env(ROP_ODB)} message]} {
  give_up "database: $message"
}
set block [ord::get_db_block]

# threshold voltage mix
# Fill, tap and decap cells are not logic, so only cells of class CORE count.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  give_up "cells: the database holds no standard cells"
}
set share [expr {100.0 * $slvt / $cells}]
judge "SLVT share" [expr {$share <= 25.0}] [format "%d of %d cells, %.1f%% (at most 25%%)" $slvt $cells $share]

# signal routing layers
# Signal wires may use M1 to M7, and M8 and M9 carry only the supply mesh. The routed nets are read from the
# DEF, since its NETS section holds only signal wiring.
if {[catch {open $::env(ROP_DEF)} handle]} {
  give_up "DEF: $handle"
}
set in_nets 0
set routed 0
set high {}
set layer_use {}
while {[gets $handle line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
    continue
  }
  if {!$in_nets} {
    continue
  }
  if {[string match "END NETS*" $line]} {
    set in_nets 2
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> net]} {
    set current $net
  }
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (M[0-9])} $line] {
    dict incr layer_use $layer
    incr routed
    if {$layer in {M8 M9} && [llength $high] < 5} {
      lappend high "$current on $layer"
    }
  }
}
close $handle
if {$in_nets != 2 || $routed == 0} {
  give_up "DEF: no routed NETS section in $::env(ROP_DEF)"
}
judge "signal layers" [expr {![llength $high]}] "segments by layer: [lsort -stride 2 $layer_use] [join $high ", "]"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
