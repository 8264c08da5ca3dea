# openroad -no_init -exit scripts/check_floorplan.tcl
# ROP_ODB names another database, ROP_CONFIG another flow configuration. With ROP_LEF, the block's LEF abstract
# is judged against the database's ports instead of the floorplan.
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
judge utilization [expr {abs($utilization - $target) <= $tolerance}] \
  [format "%.2f%% of %.0f um2 free (target %s%% within %s points)" $utilization $free $target $tolerance]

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
  if {[string match SDF* [[$inst getMaster] getName]]} {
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

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
