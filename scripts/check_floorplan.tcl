# openroad -no_init -exit scripts/check_floorplan.tcl
# ROP_ODB names another database, ROP_CONFIG another flow configuration. With ROP_LEF, the block's LEF abstract
# is judged against the database's ports instead of the floorplan. With ROP_SPARES=1 the database is a layout
# of the spare ECO, whose spares are held to the plan, and ROP_SPARE_DROP leaves one cluster out of the count.
set database build/flow/results/asap7/rop_slice/base/3_5_place_dp.odb
if {[info exists ::env(ROP_ODB)]} {
  set database $::env(ROP_ODB)
}
set config flow/config.mk
if {[info exists ::env(ROP_CONFIG)]} {
  set config $::env(ROP_CONFIG)
}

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

proc setting {name} {
  if {![regexp -line "^export $name\\s*=\\s*(.*)$" $::settings -> value]} {
    error "$name is not set in $::config"
  }
  return [string trim $value]
}

set handle [open $config]
set settings [read $handle]
close $handle
if {[catch {read_db $database} message]} {
  puts "FAIL  database: $message"
  puts "0 passed, 1 failed"
  exit 1
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# pin sides of the specification, and the edge that a shape touches within an outline
set sides {
  west {quad_*}
  east {fill_* evict_*}
  south {axi_* core_clk cfg_clk core_rst_n cfg_rst_n scan_en test_mode scan_in* scan_out*}
}
proc pin_side {name} {
  set expected ""
  dict for {side patterns} $::sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  return $expected
}
proc edge_of {box outline} {
  if {[$box xMin] <= [$outline xMin]} {
    return west
  } elseif {[$box xMax] >= [$outline xMax]} {
    return east
  } elseif {[$box yMin] <= [$outline yMin]} {
    return south
  } elseif {[$box yMax] >= [$outline yMax]} {
    return north
  }
  return inside
}

# the abstract: the database's ports as pins on their edges and layers, the supplies on M9, and obstructions
if {[info exists ::env(ROP_LEF)]} {
  if {[catch {read_lef -library $::env(ROP_LEF)} message]} {
    puts "FAIL  abstract: $message"
    puts "0 passed, 1 failed"
    exit 1
  }
  set master [[ord::get_db] findMaster [$block getName]]
  if {$master eq "NULL"} {
    puts "FAIL  abstract: $::env(ROP_LEF) has no macro [$block getName]"
    puts "0 passed, 1 failed"
    exit 1
  }
  set outline [odb::Rect]
  $outline init 0 0 [$master getWidth] [$master getHeight]
  judge "abstract size" [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    [format "%.3f x %.3f um against the die's %.3f x %.3f um" [expr {[$master getWidth] / $dbu}] \
    [expr {[$master getHeight] / $dbu}] [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]

  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      dict set ports [$bterm getName] 1
    }
  }
  set top_level [[[ord::get_db_tech] findLayer [setting MAX_ROUTING_LAYER]] getRoutingLevel]
  set extra {}
  set misplaced {}
  set high {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    if {!$supply && ![dict exists $ports $name]} {
      lappend extra $name
      continue
    }
    dict unset ports $name
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        set layer [$box getTechLayer]
        if {$supply} {
          dict set supplies $name [expr {[$layer getName] eq "M9" && (![dict exists $supplies $name] || [dict get $supplies $name])}]
        } elseif {[$layer getRoutingLevel] > $top_level} {
          lappend high "$name on [$layer getName]"
        }
        if {!$supply && [set side [edge_of $box $outline]] ne [pin_side $name]} {
          lappend misplaced "$name on $side"
        }
      }
    }
    if {!$shapes} {
      lappend misplaced "$name without a shape"
    }
  }
  set missing [dict keys $ports]
  judge "abstract pins" [expr {![llength $missing] && ![llength $extra]}] \
    "[llength $missing] ports without a pin [lrange $missing 0 4], [llength $extra] pins without a port [lrange $extra 0 4]"
  judge "abstract sides" [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, first [lrange $misplaced 0 4]" : "every signal pin on its edge"}]
  judge "abstract layers" [expr {![llength $high]}] "signal pins up to [setting MAX_ROUTING_LAYER] [lrange $high 0 4]"
  judge "abstract supplies" [expr {[dict exists $supplies VDD] && [dict exists $supplies VSS] && [dict get $supplies VDD] && [dict get $supplies VSS]}] \
    "VDD and VSS pins on M9 only ([dict keys $supplies])"
  set blocked {}
  foreach box [$master getObstructions] {
    dict set blocked [[$box getTechLayer] getName] 1
  }
  set open {}
  foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= 1 && $level <= $top_level && ![dict exists $blocked [$layer getName]]} {
      lappend open [$layer getName]
    }
  }
  judge "abstract obstructions" [expr {![llength $open]}] "obstructions on [lsort [dict keys $blocked]], none missing up to [setting MAX_ROUTING_LAYER] $open"
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# outline
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set aspect [expr {max($width, $height) / min($width, $height)}]
judge outline [expr {$aspect >= 1.0 && $aspect <= 1.2}] [format "%.1f x %.1f um, aspect %.3f (1.0 to 1.2)" $width $height $aspect]

# macros
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set macros {}
set standard {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  } elseif {[[$inst getMaster] getType] eq "CORE"} {
    lappend standard $inst
  }
}
judge banks [expr {[llength $macros] == 8}] "[llength $macros] fakeram_256x64 placed (8)"

# Banks whose pins face east (MY, R180) must have a bank with pins facing west (R0, MX) across a channel.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set wrong {}
set unpaired {}
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set north [expr {[$box yMin] > $middle}]
  set legal [expr {$north ? "R0 MY" : "MX R180"}]
  if {$orient ni $legal} {
    lappend wrong "[$inst getName] $orient"
  }
  if {$orient in {MY R180}} {
    set partner ""
    foreach other $macros {
      set near [$other getBBox]
      if {[$other getOrient] in {R0 MX} && [$near yMin] == [$box yMin] && [$near xMin] > [$box xMax]
          && ($partner eq "" || [$near xMin] < [[$partner getBBox] xMin])} {
        set partner $other
      }
    }
    if {$partner eq ""} {
      lappend unpaired [$inst getName]
    } else {
      set channel [expr {([[$partner getBBox] xMin] - [$box xMax]) / $dbu}]
      if {$channel < 4 * $halo_x} {
        lappend unpaired "[$inst getName] (channel [format %.2f $channel] um)"
      }
    }
  }
}
judge orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "N or FN on the north row, S or FS on the south row"}]
judge channels [expr {![llength $unpaired]}] [expr {[llength $unpaired] ? "unpaired: [join $unpaired ", "]" : "every east-facing pin edge faces a west-facing one across a channel"}]

# keep-outs
set intruders 0
set example ""
foreach inst $standard {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x * $dbu && [$box xMin] < [$keep xMax] + $halo_x * $dbu
        && [$box yMax] > [$keep yMin] - $halo_y * $dbu && [$box yMin] < [$keep yMax] + $halo_y * $dbu} {
      incr intruders
      set example [$inst getName]
    }
  }
}
judge keep-out [expr {$intruders == 0}] "$intruders cells inside the $halo_x x $halo_y um halos $example"

# utilization of the free area
set free [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
foreach macro $macros {
  set box [$macro getBBox]
  set left [expr {max([$box xMin] / $dbu - $halo_x, [$core xMin] / $dbu)}]
  set right [expr {min([$box xMax] / $dbu + $halo_x, [$core xMax] / $dbu)}]
  set bottom [expr {max([$box yMin] / $dbu - $halo_y, [$core yMin] / $dbu)}]
  set top [expr {min([$box yMax] / $dbu + $halo_y, [$core yMax] / $dbu)}]
  set free [expr {$free - ($right - $left) * ($top - $bottom)}]
}
set area 0.0
foreach inst $standard {
  set area [expr {$area + [[$inst getMaster] getWidth] / $dbu * [[$inst getMaster] getHeight] / $dbu}]
}
set utilization [expr {100.0 * $area / $free}]
set target [setting FREE_UTILIZATION]
set tolerance [setting FREE_UTILIZATION_TOLERANCE]
set spare_mode [expr {[info exists ::env(ROP_SPARES)] && $::env(ROP_SPARES) eq "1"}]
if {$spare_mode} {
  puts [format "NOTE  utilization: %.2f%% of %.0f um2 free in this routed layout, not judged, since the target is that of the legalized placement" \
    $utilization $free]
} else {
  judge utilization [expr {abs($utilization - $target) <= $tolerance}] \
    [format "%.2f%% of %.0f um2 free (target %s%% within %s points)" $utilization $free $target $tolerance]
}

# pin sides
set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side [edge_of [[lindex [$bterm getBPins] 0] getBBox] $die]
  incr count
  if {$side ne [pin_side $name]} {
    lappend misplaced "$name on $side"
  }
}
judge pins [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, first [lrange $misplaced 0 4]" : "$count signal pins on their edges"}]

# routing layers
set top [setting MAX_ROUTING_LAYER]
set top_level [[[ord::get_db_tech] findLayer $top] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {(!$supply && $level > $top_level) || ($supply && [[$box getTechLayer] getName] ne "M9")} {
        lappend high "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
judge layers [expr {$top eq "M7" && ![llength $high]}] "signals up to $top (M7), supply pins on M9 [lrange $high 0 4]"

# scan chains
# Each chain is walked from its scan_in port through the scan inputs and lockup latches to its scan_out port.
set scan_flops {}
foreach inst $standard {
  # spare flops wait off the chains for a metal fix
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
if {![dict size $scan_flops]} {
  puts "NOTE  chains: not judged, the netlist has no scan flops yet"
} else {
  # The next stage of a chain is found through any buffers or inverters that repair put on the net.
  proc next_stages {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
      set following {}
      foreach current $nets {
        foreach bterm [$current getBTerms] {
          if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
          }
        }
        foreach iterm [$current getITerms] {
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          set master [[$inst getMaster] getName]
          if {$pin eq "SI" && [string match SDF* $master]} {
            lappend found [list flop $inst]
          } elseif {$pin eq "D" && [string match DLL* $master]} {
            lappend found [list latch $inst]
          } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
            lappend following [[$inst findITerm Y] getNet]
          }
        }
      }
      set nets $following
    }
    return $found
  }

  set lengths {}
  set broken {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set last ""
    while {$net ne "NULL"} {
      set stages [next_stages $net]
      set net "NULL"
      if {[llength $stages] != 1} {
        lappend broken "chain $chain forks or stops after $length flops: $stages"
        break
      }
      lassign [lindex $stages 0] kind object
      if {$kind eq "port"} {
        if {$object eq "scan_out\[$chain\]"} {
          lappend lengths $length
        } else {
          lappend broken "chain $chain ends on $object"
        }
      } elseif {$kind eq "latch"} {
        set net [[$object findITerm Q] getNet]
      } else {
        dict incr scan_flops [$object getName]
        set last [$object getName]
        incr length
        set net [[$object findITerm QN] getNet]
      }
      if {$length > [dict size $scan_flops]} {
        lappend broken "chain $chain loops"
        break
      }
    }
    if {[llength $lengths] != $chain + 1 && [llength $broken] == 0} {
      lappend broken "chain $chain does not reach scan_out\[$chain\] after $length flops"
    }
    if {[regexp {_reset\.|sync} $last]} {
      lappend broken "chain $chain ends on $last"
    }
  }
  set missing 0
  set twice 0
  dict for {name visits} $scan_flops {
    if {$visits == 0} {
      incr missing
    } elseif {$visits > 1} {
      incr twice
    }
  }
  set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
  judge chains [expr {![llength $broken] && [llength $lengths] == 8 && $spread >= 0 && $spread <= 1 && !$missing && !$twice}] \
    "lengths $lengths, $missing scan flops on no chain, $twice on two [lrange $broken 0 3]"
}

# spare cells
# The plan of the specification's Spare cells section: an 8 x 8 grid of squares over the core, a logic cluster
# in every square that holds a logic cell, and a fast set in every quarter of a square that holds a lane cell.
# A cluster's reach is measured to its spares' middle plus the distance
# to its farthest spare, so that it holds for every kind in it.
if {$spare_mode} {
  set logic_set {
    INVx1_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1 NAND3x1_ASAP7_75t_L 1 NOR3x1_ASAP7_75t_L 1
    AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 AO21x1_ASAP7_75t_L 1 OA21x2_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1
    AO22x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 1 TIELOx1_ASAP7_75t_L 1
  }
  set fast_set {
    INVx1_ASAP7_75t_SL 1 NAND2x1_ASAP7_75t_SL 1 NOR2x1_ASAP7_75t_SL 1 AOI21x1_ASAP7_75t_SL 1
    OAI21x1_ASAP7_75t_SL 1 TIELOx1_ASAP7_75t_L 1
  }
  set logic_reach 26.0
  set fast_reach 13.0
  set columns 8
  set rows 8
  set square_width [expr {double([$core dx]) / $columns}]
  set square_height [expr {double([$core dy]) / $rows}]
  set dropped [expr {[info exists ::env(ROP_SPARE_DROP)] ? $::env(ROP_SPARE_DROP) : ""}]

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

  # logic cells of the layout and the squares they lie in
  set census {}
  set logic_cells {}
  foreach inst $standard {
    set master_name [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match spare_* $name] || [regexp {^(BUF|HB|TIE|CKINV|TAPCELL|ICG)} $master_name]
        || [string match clkload* $name] || [string match clkbuf* $name]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {min(int(($x - [$core xMin]) / $square_width), $columns - 1)}]
    set row [expr {min(int(($y - [$core yMin]) / $square_height), $rows - 1)}]
    set region [region_of $name]
    lappend logic_cells [list $x $y $column $row $region]
    dict incr census "$column $row $region"
  }
  # clusters found in the layout
  set clusters {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([lf])([0-7])([0-7])([a-d]?)_} [$inst getName] -> kind column row quarter]} {
      dict lappend clusters $kind$column$row$quarter $inst
    }
  }
  if {![dict size $clusters]} {
    judge spares 0 "no spare cluster in the layout"
  }
  if {$dropped ne ""} {
    if {![dict exists $clusters $dropped]} {
      judge spares 0 "cluster $dropped to leave out is not in the layout"
    }
    dict unset clusters $dropped
    puts "NOTE  spares: cluster $dropped left out"
  }

  set wrong_mix {}
  set outside {}
  set untied {}
  set points {l {} f {}}
  dict for {name members} $clusters {
    regexp {^([lf])([0-7])([0-7])([a-d]?)$} $name -> kind column row quarter
    set x0 [expr {[$core xMin] + $column * $square_width}]
    set y0 [expr {[$core yMin] + $row * $square_height}]
    set x1 [expr {$x0 + $square_width}]
    set y1 [expr {$y0 + $square_height}]
    if {$kind eq "f"} {
      set index [string first $quarter abcd]
      set x0 [expr {$x0 + ($index % 2) * $square_width / 2}]
      set y0 [expr {$y0 + ($index / 2) * $square_height / 2}]
      set x1 [expr {$x0 + $square_width / 2}]
      set y1 [expr {$y0 + $square_height / 2}]
    }

    # mix and box
    set found {}
    set tie_net ""
    foreach inst $members {
      dict incr found [[$inst getMaster] getName]
      set box [$inst getBBox]
      if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
        lappend outside [$inst getName]
      }
      if {[string match *_tie [$inst getName]]} {
        set tie_net [[$inst findITerm L] getNet]
      }
    }
    set expected [expr {$kind eq "l" ? $logic_set : $fast_set}]
    if {[lsort -stride 2 $found] ne [lsort -stride 2 $expected]} {
      lappend wrong_mix "$name has {[lsort -stride 2 $found]}"
    }

    # ties: every input on the cluster's own tie, every output open, supplies on VDD and VSS
    foreach inst $members {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        if {[$mterm getSigType] in {POWER GROUND}} {
          set supply [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
          if {$net eq "NULL" || [$net getName] ne $supply} {
            lappend untied "[$inst getName]/[$mterm getName] not on $supply"
          }
          continue
        }
        if {[string match *_tie [$inst getName]]} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT" && ($tie_net eq "" || $tie_net eq "NULL" || [$iterm getNet] ne $tie_net)} {
          lappend untied "[$inst getName]/[$mterm getName]"
        } elseif {[$mterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
          lappend untied "[$inst getName]/[$mterm getName] not open"
        }
      }
    }

    # middle and spread
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst $members {
      if {![string match *_tie [$inst getName]]} {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {!$count} {
      continue
    }
    set mx [expr {$sum_x / $count}]
    set my [expr {$sum_y / $count}]
    set radius 0
    foreach inst $members {
      if {![string match *_tie [$inst getName]]} {
        set box [$inst getBBox]
        set radius [expr {max($radius, abs(([$box xMin] + [$box xMax]) / 2 - $mx) + abs(([$box yMin] + [$box yMax]) / 2 - $my))}]
      }
    }
    dict lappend points $kind [list $mx $my $radius]
  }
  judge "spare mix" [expr {![llength $wrong_mix]}] \
    "[dict size $clusters] clusters, each with the cells of its set [lrange $wrong_mix 0 2]"
  judge "spare places" [expr {![llength $outside]}] \
    "every spare inside its square or quarter [lrange $outside 0 4]"
  judge "spare ties" [expr {![llength $untied]}] \
    "every spare input on its cluster's TIELOx1, every output open, supplies on VDD and VSS [lrange $untied 0 4]"

  # coverage of the plan
  set quarters {}
  set missing {}
  dict for {key count} $census {
    lassign $key column row region
    if {![dict exists $clusters l$column$row] && [lsearch -exact $missing l$column$row] < 0} {
      lappend missing l$column$row
    }
  }
  foreach cell $logic_cells {
    lassign $cell x y column row region
    if {$region ne "lanes"} {
      continue
    }
    set quarter [string index abcd [expr {int(($x - [$core xMin]) / ($square_width / 2)) % 2 + 2 * (int(($y - [$core yMin]) / ($square_height / 2)) % 2)}]]
    dict incr quarters f$column$row$quarter
  }
  dict for {name count} $quarters {
    if {![dict exists $clusters $name]} {
      lappend missing $name
    }
  }
  judge "spare plan" [expr {![llength $missing]}] \
    "a logic cluster in every square with a logic cell, a fast set in every quarter with a lane cell [lrange $missing 0 4]"

  # reach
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
      if {$nearest ne "" && $nearest > $worst} {
        set worst $nearest
        set where [format "%.1f %.1f" [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
      }
    }
    return [list [expr {$worst / $::dbu}] $where]
  }
  set lane_cells {}
  foreach cell $logic_cells {
    if {[lindex $cell 4] eq "lanes"} {
      lappend lane_cells $cell
    }
  }
  lassign [reach $logic_cells [dict get $points l]] logic_worst logic_where
  lassign [reach $lane_cells [dict get $points f]] fast_worst fast_where
  judge "spare reach" [expr {[llength [dict get $points l]] && $logic_worst <= $logic_reach}] \
    [format "%d logic cells within %.1f um of a logic cluster (at most %.1f), worst at %s" \
    [llength $logic_cells] $logic_worst $logic_reach $logic_where]
  judge "fast reach" [expr {[llength [dict get $points f]] && $fast_worst <= $fast_reach}] \
    [format "%d lane cells within %.1f um of a fast set (at most %.1f), worst at %s" \
    [llength $lane_cells] $fast_worst $fast_reach $fast_where]
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
