# Prints the [power] sources of signoff/rop_slice.toml: one feed point per rail in every 40 um cell of the
# die, on the M9 strap of that rail nearest the cell centre.
# openroad -no_init -exit scripts/feed_points.tcl (reads ROP_ODB, default the placed database)
set database build/flow/results/asap7/rop_slice/base/3_3_place_gp.odb
if {[info exists ::env(ROP_ODB)]} {
  set database $::env(ROP_ODB)
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set cell 40.0

# A strip narrower than half a cell at the far edge joins the cell before it.
proc cell_centres {size} {
  set starts {}
  for {set start 0.0} {$start < $size} {set start [expr {$start + $::cell}]} {
    lappend starts $start
  }
  if {[llength $starts] > 1 && $size - [lindex $starts end] < $::cell / 2} {
    set starts [lrange $starts 0 end-1]
  }
  set centres {}
  foreach start $starts next [concat [lrange $starts 1 end] $size] {
    lappend centres [expr {($start + $next) / 2}]
  }
  return $centres
}

foreach rail {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  if {![llength $straps]} {
    error "$rail has no M9 straps"
  }
  set points {}
  foreach x [cell_centres [expr {[$die xMax] / double($dbu)}]] {
    set best [lindex $straps 0]
    foreach strap $straps {
      if {abs($strap - $x) < abs($best - $x)} {
        set best $strap
      }
    }
    foreach y [cell_centres [expr {[$die yMax] / double($dbu)}]] {
      lappend points [format {["M9", %.3f, %.3f]} $best $y]
    }
  }
  puts "sources.$rail = \[\n  [join $points ",\n  "],\n\]"
}
