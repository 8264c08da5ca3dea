# release 1.3's routed database, copied into this variant by make eco-spare
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_start.spef
}
report_worst_slack -max
report_worst_slack -min

# plan
# Squares of the grid, the cells of each kind of cluster, and the reach that the placement must meet, as the
# specification's Spare cells section gives them.
set columns 8
set rows 8
set cluster_threshold 1
set quarter_threshold 1
set logic_reach 26.0
set fast_reach 13.0
set logic_set {
  inv INVx1_ASAP7_75t_L inv INVx1_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L
  nand3 NAND3x1_ASAP7_75t_L nor3 NOR3x1_ASAP7_75t_L aoi21 AOI21x1_ASAP7_75t_L oai21 OAI21x1_ASAP7_75t_L
  ao21 AO21x1_ASAP7_75t_L oa21 OA21x2_ASAP7_75t_L aoi22 AOI22x1_ASAP7_75t_L mux AO22x1_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L buf BUFx2_ASAP7_75t_L flop SDFHx1_ASAP7_75t_L
}
set fast_set {
  inv INVx1_ASAP7_75t_SL nand2 NAND2x1_ASAP7_75t_SL nor2 NOR2x1_ASAP7_75t_SL aoi21 AOI21x1_ASAP7_75t_SL
  oai21 OAI21x1_ASAP7_75t_SL
}
set tie_master TIELOx1_ASAP7_75t_L

# logic cells and their regions
# Buffers, ties, taps, fill, decap and the clock trees' cells are not logic cells.
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^(BUF|HB|TIE|CKINV|TAPCELL|ICG)} [$master getName]]} {
    return 0
  }
  return [expr {![string match clkload* [$inst getName]] && ![string match clkbuf* [$inst getName]]}]
}
proc region_of {name} {
  set name [string map {\\ ""} $name]
  switch -glob -- $name {
    lanes* { return lanes }
    intake/factor/* - operand_net/* { return factor }
    intake/* - issue/* { return issue }
    tile/* { return banks }
    regs/* - cfg_reset/* { return registers }
  }
  return other
}

set core [$block getCoreArea]
set square_width [expr {double([$core dx]) / $columns}]
set square_height [expr {double([$core dy]) / $rows}]
proc square_of {x y} {
  set column [expr {min(int(($x - [$::core xMin]) / $::square_width), $::columns - 1)}]
  set row [expr {min(int(($y - [$::core yMin]) / $::square_height), $::rows - 1)}]
  return "$column $row"
}

set logic_cells {}
set census {}
foreach inst [$block getInsts] {
  if {![is_logic $inst]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set region [region_of [$inst getName]]
  lappend logic_cells [list $x $y $region]
  lassign [square_of $x $y] column row
  dict incr census "$column $row $region"
  if {$region eq "lanes"} {
    set quarter [expr {int(($x - [$core xMin]) / ($square_width / 2.0)) % 2 + 2 * (int(($y - [$core yMin]) / ($square_height / 2.0)) % 2)}]
    dict incr census "$column $row quarter$quarter"
  }
}
utl::info FLW 801 "[llength $logic_cells] logic cells"

# clusters of the plan
set clusters {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set total 0
    set majority ""
    set most 0
    foreach region {lanes factor issue banks registers other} {
      set count [expr {[dict exists $census "$column $row $region"] ? [dict get $census "$column $row $region"] : 0}]
      incr total $count
      if {$count > $most} {
        set most $count
        set majority $region
      }
    }
    if {$total < $cluster_threshold} {
      continue
    }
    set x0 [expr {[$core xMin] + $column * $square_width}]
    set y0 [expr {[$core yMin] + $row * $square_height}]
    dict set clusters l$column$row [list kind logic region $majority \
      box [list $x0 $y0 [expr {$x0 + $square_width}] [expr {$y0 + $square_height}]] \
      centre [list [expr {$x0 + $square_width / 2}] [expr {$y0 + $square_height / 2}]] set $logic_set]
    foreach quarter {0 1 2 3} letter {a b c d} {
      if {![dict exists $census "$column $row quarter$quarter"]
          || [dict get $census "$column $row quarter$quarter"] < $quarter_threshold} {
        continue
      }
      set qx [expr {$x0 + ($quarter % 2) * $square_width / 2}]
      set qy [expr {$y0 + ($quarter / 2) * $square_height / 2}]
      dict set clusters f$column$row$letter [list kind fast region lanes \
        box [list $qx $qy [expr {$qx + $square_width / 2}] [expr {$qy + $square_height / 2}]] \
        centre [list [expr {$qx + $square_width / 4}] [expr {$qy + $square_height / 4}]] set $fast_set]
    }
  }
}
set by_region {}
dict for {name cluster} $clusters {
  dict incr by_region "[dict get $cluster kind] [dict get $cluster region]"
}
utl::info FLW 802 "[dict size $clusters] clusters: $by_region"

# free rows
# Fill and decap cells that abut form one free interval of a row. Every interval keeps the orientation of its
# row, and its edges lie on the site grid.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spacers {}
set intervals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend spacers [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {y list} $spacers {
  set list [lsort -integer -index 0 $list]
  dict set spacers $y $list
  set start ""
  foreach spacer $list {
    lassign $spacer x_min x_max inst
    if {$start ne "" && $x_min == $end} {
      set end $x_max
      continue
    }
    if {$start ne ""} {
      lappend intervals [list $y $start $end $orient]
    }
    set start $x_min
    set end $x_max
    set orient [$inst getOrient]
  }
  lappend intervals [list $y $start $end $orient]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
utl::info FLW 803 "[llength $intervals] free intervals in [dict size $spacers] rows"

# placement
# Each spare goes, widest first, to the free interval inside its cluster's box that lies nearest the centre,
# at the point of the interval nearest the centre. The tie goes first, nearest of all.
global_route -start_incremental
proc distance {interval cx cy} {
  lassign $interval y x_min x_max
  set dy [expr {abs($y + $::row_height / 2.0 - $cy)}]
  set dx [expr {$cx < $x_min ? $x_min - $cx : ($cx > $x_max ? $cx - $x_max : 0)}]
  return [expr {$dx + $dy}]
}
set placed {}
dict for {name cluster} $clusters {
  lassign [dict get $cluster box] box_x0 box_y0 box_x1 box_y1
  lassign [dict get $cluster centre] cx cy
  set local {}
  set others {}
  foreach interval $intervals {
    lassign $interval y x_min x_max orient
    set left [expr {max($x_min, $x_min + $site_width * int(ceil(($box_x0 - $x_min) / double($site_width))))}]
    set right [expr {min($x_max, $x_max - $site_width * int(ceil(($x_max - $box_x1) / double($site_width))))}]
    if {$y < $box_y0 || $y + $row_height > $box_y1 || $right - $left < $site_width} {
      lappend others $interval
      continue
    }
    lappend local [list $y $left $right $orient]
    if {$left - $x_min >= $site_width} {
      lappend others [list $y $x_min $left $orient]
    }
    if {$x_max - $right >= $site_width} {
      lappend others [list $y $right $x_max $orient]
    }
  }

  set cells [list tie $::tie_master]
  set widths {}
  foreach {kind master_name} [dict get $cluster set] {
    lappend widths [list $kind $master_name [[$db findMaster $master_name] getWidth]]
  }
  foreach item [lsort -integer -decreasing -index 2 $widths] {
    lappend cells {*}[lrange $item 0 1]
  }
  set number {}
  set net [odb::dbNet_create $block spare_${name}_low]
  foreach {kind master_name} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 804 "no master $master_name"
    }
    set width [$master getWidth]
    set best ""
    for {set index 0} {$index < [llength $local]} {incr index} {
      set interval [lindex $local $index]
      lassign $interval y x_min x_max orient
      if {$x_max - $x_min < $width} {
        continue
      }
      set d [distance $interval $cx $cy]
      if {$best eq "" || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
    }
    if {$best eq ""} {
      utl::error FLW 805 "cluster $name: no free interval for $master_name"
    }
    lassign [lindex $local $best] y x_min x_max orient
    set x [expr {round($cx - $width / 2.0)}]
    set x [expr {$x_min + $site_width * round(($x - $x_min) / double($site_width))}]
    set x [expr {min(max($x, $x_min), $x_max - $width)}]
    set x [expr {$x_min + $site_width * (($x - $x_min) / $site_width)}]
    set local [lreplace $local $best $best]
    if {$x - $x_min >= $site_width} {
      lappend local [list $y $x_min $x $orient]
    }
    if {$x_max - ($x + $width) >= $site_width} {
      lappend local [list $y [expr {$x + $width}] $x_max $orient]
    }

    set index [expr {[dict exists $number $kind] ? [dict get $number $kind] : 0}]
    dict set number $kind [expr {$index + 1}]
    set inst_name [expr {$kind eq "tie" ? "spare_${name}_tie" : "spare_${name}_${kind}_$index"}]
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend placed [list $inst $x $y [expr {$x + $width}]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$kind eq "tie" && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $net
      } elseif {$kind ne "tie" && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $net
      }
    }
  }
  set intervals [concat $others $local]
}

# The free intervals were taken from fill and decap, which give way where a spare now stands. Fill is placed
# again after routing.
set removed_area 0
set removed 0
set destroyed {}
foreach item $placed {
  lassign $item inst x y x_end
  foreach spacer [dict get $spacers $y] {
    lassign $spacer x_min x_max spacer_inst
    if {$x_max <= $x || $x_min >= $x_end || [dict exists $destroyed $spacer_inst]} {
      continue
    }
    dict set destroyed $spacer_inst 1
    set removed_area [expr {$removed_area + double($x_max - $x_min) * $row_height / $dbu / $dbu}]
    incr removed
    odb::dbInst_destroy $spacer_inst
  }
}
utl::info FLW 806 [format "%d spare and tie cells placed, %d fill and decap cells removed (%.2f um2)" \
  [llength $placed] $removed $removed_area]
global_connect
check_placement -verbose

# reach
# A cluster is taken as its spares' middle, widened by the distance to its farthest spare, so that the reach
# holds for every kind in it. Every logic cell must lie within the plan's reach of a logic cluster, and every
# lane cell within the fast reach of a fast set.
set members {}
foreach item $placed {
  lassign $item inst x y x_end
  if {[regexp {^spare_([lf][0-9]+[a-d]?)_} [$inst getName] -> name]} {
    dict lappend members $name [list [expr {($x + $x_end) / 2}] [expr {$y + $row_height / 2}]]
  }
}
set points {logic {} fast {}}
dict for {name list} $members {
  set sum_x 0
  set sum_y 0
  foreach point $list {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  set mx [expr {$sum_x / [llength $list]}]
  set my [expr {$sum_y / [llength $list]}]
  set radius 0
  foreach point $list {
    lassign $point x y
    set radius [expr {max($radius, abs($x - $mx) + abs($y - $my))}]
  }
  dict lappend points [dict get $clusters $name kind] [list $mx $my $radius]
}
proc reach {cells points} {
  set worst 0
  set where ""
  foreach cell $cells {
    lassign $cell x y
    set nearest ""
    foreach point $points {
      lassign $point px py radius
      set d [expr {abs($x - $px) + abs($y - $py) + $radius}]
      if {$nearest eq "" || $d < $nearest} {
        set nearest $d
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set where [format "%.1f %.1f" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    }
  }
  return [list [expr {$worst / double($::dbu)}] $where]
}
set lane_cells {}
foreach cell $logic_cells {
  if {[lindex $cell 2] eq "lanes"} {
    lappend lane_cells $cell
  }
}
lassign [reach $logic_cells [dict get $points logic]] logic_worst logic_where
lassign [reach $lane_cells [dict get $points fast]] fast_worst fast_where
utl::info FLW 807 [format "reach %.1f um to a logic cluster (plan %.1f), worst at %s" $logic_worst $logic_reach $logic_where]
utl::info FLW 808 [format "reach %.1f um from %d lane cells to a fast set (plan %.1f), worst at %s" \
  $fast_worst [llength $lane_cells] $fast_reach $fast_where]
set missed [expr {$logic_worst > $logic_reach || $fast_worst > $fast_reach}]

# A trial stops here, so that the placement can be judged before routing.
if {[info exists ::env(ROP_ECO_STOP)] && $::env(ROP_ECO_STOP) eq "placement"} {
  write_db $::env(RESULTS_DIR)/6_0_placed.odb
  utl::info FLW 810 "placed database written to $::env(RESULTS_DIR)/6_0_placed.odb, routing left out"
  if {$missed} {
    utl::warn FLW 812 "the placement misses the plan's reach"
  }
  exit
}
if {$missed} {
  utl::error FLW 809 "the placement misses the plan's reach"
}

# routing of the tie nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_spare.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/spare_route_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 811 "the design has unrouted nets"
}

# fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 899 "spare ECO written to $::env(RESULTS_DIR)/6_1_fill.odb"
