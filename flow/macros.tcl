# bank rows
# Banks 0 to 3 sit along the north core edge and 4 to 7 along the south edge, east of the intake strip. Each
# pair (0 and 1, 2 and 3, ...) faces one vertical channel with its pin edges. Pixel p of an FP32 quad lives
# in banks 2p and 2p+1, so each channel serves one pixel, and the north row holds the upper pixels.
# The intake strip and the channels keep the widths set at LANES 4. The east strip was 30 um up to release 1.0
# and gives up the 5.454 um of release 1.1's outline, so the banks stay where they were.
set intake_width 30.0
set channel_width 12.0
set east_width 24.546

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
  utl::error FLW 101 "expected eight fakeram_256x64 banks, found [llength $banks]"
}

# The bank number is the first index in the instance name (g_bank[3].u_bank...), else the sorted position.
set numbered {}
foreach name $banks {
  if {[regexp {\[(\d+)\\?\]} $name -> number]} {
    dict set numbered $number $name
  }
}
if {[lsort -integer [dict keys $numbered]] ne {0 1 2 3 4 5 6 7}} {
  set numbered {}
  foreach name $banks {
    dict set numbered [dict size $numbered] $name
  }
}

set master [[$block findInst [lindex $banks 0]] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set pair_width [expr {2 * $width + $channel_width}]
set pair_left [list [expr {$core_left + $intake_width}] [expr {$core_right - $east_width - $pair_width}]]
if {[lindex $pair_left 1] < [lindex $pair_left 0] + $pair_width} {
  utl::error FLW 102 "core is too narrow for two bank pairs a row"
}

# The pins are on the west edge in R0. MY puts them on the east edge, and MX or R180 turn the read data
# (the low part of the edge) towards the middle band in the south row.
foreach number [lsort -integer [dict keys $numbered]] {
  set row [expr {$number / 4}]
  set pair [expr {($number % 4) / 2}]
  set side [expr {$number % 2}]
  set x [expr {[lindex $pair_left $pair] + $side * ($width + $channel_width)}]
  if {$row == 0} {
    set y [expr {$core_top - $height}]
    set orient [expr {$side == 0 ? "MY" : "R0"}]
  } else {
    set y $core_bottom
    set orient [expr {$side == 0 ? "R180" : "MX"}]
  }
  place_macro -macro_name [dict get $numbered $number] -location [list $x $y] -orientation $orient
  utl::info FLW 103 "bank $number [dict get $numbered $number] at $x $y $orient"
}

# keep-outs
# The rows are cut around the banks only at tap insertion, so the global placer gets the same halo as a
# hard blockage.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
foreach name [dict values $numbered] {
  set box [[$block findInst $name] getBBox]
  set left [expr {max([$box xMin] - round($halo_x * $dbu), [$core xMin])}]
  set bottom [expr {max([$box yMin] - round($halo_y * $dbu), [$core yMin])}]
  set right [expr {min([$box xMax] + round($halo_x * $dbu), [$core xMax])}]
  set top [expr {min([$box yMax] + round($halo_y * $dbu), [$core yMax])}]
  odb::dbBlockage_create $block $left $bottom $right $top
}
