# openroad -no_init -exit scripts/region_density.tcl
# Prints the standard-cell density of each floorplan region and the units placed in it. ROP_ODB names the
# database, by default the globally placed one.
set database build/flow/results/asap7/rop_slice/base/3_3_place_gp.odb
if {[info exists ::env(ROP_ODB)]} {
  set database $::env(ROP_ODB)
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set left [expr {[$core xMin] / $dbu}]
set right [expr {[$core xMax] / $dbu}]
set bottom [expr {[$core yMin] / $dbu}]
set top [expr {[$core yMax] / $dbu}]

# keep-outs: banks and halos
set halo_x 2.16
set halo_y 1.08
set keepouts {}
set row_bottom $top
set row_top $bottom
set banks_west $right
set banks_east $left
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / $dbu - $halo_x}]
  set x1 [expr {[$box xMax] / $dbu + $halo_x}]
  set y0 [expr {max([$box yMin] / $dbu - $halo_y, $bottom)}]
  set y1 [expr {min([$box yMax] / $dbu + $halo_y, $top)}]
  lappend keepouts [list $x0 $y0 $x1 $y1]
  set banks_west [expr {min($banks_west, [$box xMin] / $dbu)}]
  set banks_east [expr {max($banks_east, [$box xMax] / $dbu)}]
  if {[$box yMin] / $dbu - $bottom < 1.0} {
    set row_top [expr {max($row_top, $y1)}]
  } else {
    set row_bottom [expr {min($row_bottom, $y0)}]
  }
}

# The strips run from the core edges to the bank rows.
set regions [list \
  "west strip"      $left        $bottom      $banks_west  $top \
  "south bank row"  $banks_west  $bottom      $banks_east  $row_top \
  "middle band"     $banks_west  $row_top     $banks_east  $row_bottom \
  "north bank row"  $banks_west  $row_bottom  $banks_east  $top \
  "east strip"      $banks_east  $bottom      $right       $top]

proc overlap {a0 a1 b0 b1} {
  return [expr {max(0.0, min($a1, $b1) - max($a0, $b0))}]
}

puts [format "%-16s %10s %10s %8s  %s" region "free um2" "cells um2" density "units by area"]
foreach {name x0 y0 x1 y1} $regions {
  set free [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach box $keepouts {
    lassign $box k0 l0 k1 l1
    set free [expr {$free - [overlap $x0 $x1 $k0 $k1] * [overlap $y0 $y1 $l0 $l1]}]
  }
  set area 0.0
  set units {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    set cx [expr {$x / $dbu + [$master getWidth] / $dbu / 2}]
    set cy [expr {$y / $dbu + [$master getHeight] / $dbu / 2}]
    if {$cx < $x0 || $cx >= $x1 || $cy < $y0 || $cy >= $y1} {
      continue
    }
    set cell_area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    set area [expr {$area + $cell_area}]
    set unit [lindex [split [string map {\\ ""} [$inst getName]] "/"] 0]
    regsub {^lanes\[[0-9]+\]\.lane$} $unit {lanes} unit
    if {[string first "/" [$inst getName]] < 0} {
      set unit top
    }
    dict set units $unit [expr {[dict exists $units $unit] ? [dict get $units $unit] + $cell_area : $cell_area}]
  }
  set ranked {}
  foreach {unit unit_area} [lsort -stride 2 -index 1 -real -decreasing $units] {
    if {[llength $ranked] < 4} {
      lappend ranked [format "%s %.0f" $unit $unit_area]
    }
  }
  puts [format "%-16s %10.0f %10.0f %7.1f%%  %s" $name $free $area [expr {100.0 * $area / $free}] [join $ranked ", "]]
}
