# openroad -no_init -exit scripts/integration_figures.tcl
# ROP_ODB names the database. ROP_CORNER (SS or FF) with ROP_SPEF, its parasitics or "placement", adds the
# clock and domain figures at that corner. ROP_SECTIONS can name fewer sections than all.
proc fail {message} {
  puts "integration_figures: $message"
  exit 1
}

if {![info exists ::env(ROP_ODB)]} {
  fail "ROP_ODB is not set"
}
if {![file isfile $::env(ROP_ODB)]} {
  fail "ROP_ODB $::env(ROP_ODB) is not a file"
}
set sections {outline pins wire clearance supply feed scan}
if {[info exists ::env(ROP_CORNER)]} {
  set corner $::env(ROP_CORNER)
  if {$corner ni {SS FF}} {
    fail "ROP_CORNER $corner is neither SS nor FF"
  }
  if {![info exists ::env(ROP_SPEF)]} {
    fail "ROP_CORNER is set without ROP_SPEF"
  }
  if {$::env(ROP_SPEF) ne "placement" && ![file isfile $::env(ROP_SPEF)]} {
    fail "ROP_SPEF $::env(ROP_SPEF) is not a file"
  }
  lappend sections clocks domains
}
if {[info exists ::env(ROP_SECTIONS)]} {
  foreach section $::env(ROP_SECTIONS) {
    if {$section ni $sections} {
      fail "section $section is not one of {$sections}"
    }
  }
  set sections $::env(ROP_SECTIONS)
}
proc wanted {section} {
  return [expr {$section in $::sections}]
}

# libraries of the corner, as the own clock check loads them
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
if {[info exists corner]} {
  set library $flow_home/platforms/asap7/lib/NLDM
  set views [glob -nocomplain $library/asap7sc7p5t_*_LVT_${corner}_nldm_2*.lib* $library/asap7sc7p5t_*_SLVT_${corner}_nldm_2*.lib*]
  if {[llength $views] != 10} {
    fail "found [llength $views] LVT and SLVT libraries at $corner in $library, not 10"
  }
  lappend views $library/fakeram_256x64.lib [lindex [glob $library/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_2*.lib*] 0]
  suppress_message STA 1212
  foreach view $views {
    read_liberty $view
  }
}
if {[catch {read_db $::env(ROP_ODB)} message]} {
  fail "database: $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

proc name_of {object} {
  return [string map {\\ {}} [$object getName]]
}

proc edge_of {box} {
  if {[$box xMin] <= [$::die xMin]} {
    return west
  } elseif {[$box xMax] >= [$::die xMax]} {
    return east
  } elseif {[$box yMin] <= [$::die yMin]} {
    return south
  } elseif {[$box yMax] >= [$::die yMax]} {
    return north
  }
  return inside
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# outline
if {[wanted outline]} {
  if {[$die dx] <= 0 || [$die dy] <= 0} {
    fail "outline: the die area is empty"
  }
  puts [format "outline die: %s x %s um, %.1f um2, origin %s %s" [um [$die dx]] [um [$die dy]] \
    [expr {[$die dx] * [$die dy] / $dbu / $dbu}] [um [$die xMin]] [um [$die yMin]]]
  puts "outline core: x [um [$core xMin]] to [um [$core xMax]], y [um [$core yMin]] to [um [$core yMax]] um"
  if {![llength $macros]} {
    fail "outline: no macro in the database"
  }
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set box [$inst getBBox]
    puts [format "outline macro: %s %s %s, x %s to %s, y %s to %s um; to the die edges W %s E %s S %s N %s um" \
      [name_of $inst] [[$inst getMaster] getName] [$inst getOrient] [um [$box xMin]] [um [$box xMax]] \
      [um [$box yMin]] [um [$box yMax]] [um [expr {[$box xMin] - [$die xMin]}]] [um [expr {[$die xMax] - [$box xMax]}]] \
      [um [expr {[$box yMin] - [$die yMin]}]] [um [expr {[$die yMax] - [$box yMax]}]]]
  }

  # each placement blockage against the macro it surrounds
  set blockages [$block getBlockages]
  if {![llength $blockages]} {
    fail "outline: no placement blockage around the macros"
  }
  foreach blockage $blockages {
    set area [$blockage getBBox]
    set around ""
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax] && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
        set around [format "beyond %s W %s E %s S %s N %s um" [name_of $inst] [um [expr {[$box xMin] - [$area xMin]}]] \
          [um [expr {[$area xMax] - [$box xMax]}]] [um [expr {[$box yMin] - [$area yMin]}]] [um [expr {[$area yMax] - [$box yMax]}]]]
      }
    }
    puts "outline blockage: x [um [$area xMin]] to [um [$area xMax]], y [um [$area yMin]] to [um [$area yMax]] um $around"
  }
}

# pins
# Ports are grouped as the integration notes list them.
proc pin_group {name} {
  if {[regexp {^quad_color\[(\d+)\]$} $name -> bit]} {
    return [expr {$bit >= 256 ? "quad_color\[511:256\]" : "quad_color\[255:0\]"}]
  } elseif {[string match quad_* $name]} {
    return "quad control"
  } elseif {[string match fill_* $name] || [string match evict_* $name]} {
    return [lindex [split $name _] 0]
  } elseif {[string match axi_* $name] || $name in {cfg_clk cfg_rst_n}} {
    return "axi, cfg_clk and cfg_rst_n"
  }
  return "core_clk, core_rst_n, scan and test"
}

if {[wanted pins]} {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
      fail "pins: [$bterm getName] has [llength $boxes] shapes"
    }
    set box [lindex $boxes 0]
    set edge [edge_of $box]
    set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    set across [expr {$edge in {west east} ? [$box getDX] : [$box getDY]}]
    set width [expr {$edge in {west east} ? [$box getDY] : [$box getDX]}]
    lappend pins [list $edge [[$box getTechLayer] getName] $along [$bterm getName] $width $across]
  }
  if {![llength $pins]} {
    fail "pins: the database has no signal port"
  }
  foreach edge {west east south north inside} {
    set on_edge [lsort -integer -index 2 [lsearch -all -inline -index 0 $pins $edge]]
    if {![llength $on_edge]} {
      puts "pins $edge: none"
      continue
    }
    set layers [lsort -unique [lmap pin $on_edge { lindex $pin 1 }]]
    set sizes [lsort -unique [lmap pin $on_edge { format "%s x %s" [um [lindex $pin 4]] [um [lindex $pin 5]] }]]
    set gaps {}
    set previous ""
    foreach pin $on_edge {
      if {$previous ne ""} {
        dict incr gaps [um [expr {[lindex $pin 2] - $previous}]]
      }
      set previous [lindex $pin 2]
    }
    set common [lrange [lsort -stride 2 -index 1 -integer -decreasing $gaps] 0 1]
    puts [format "pins %s: %d on %s, each %s um (width x depth), gap between centres %s to %s um, %s um at %d of %d" \
      $edge [llength $on_edge] [join $layers ,] [join $sizes ", "] [tcl::mathfunc::min {*}[dict keys $gaps]] \
      [tcl::mathfunc::max {*}[dict keys $gaps]] [lindex $common 0] [lindex $common 1] [expr {[llength $on_edge] - 1}]]
  }

  foreach group [lsort -unique [lmap pin $pins { pin_group [lindex $pin 3] }]] {
    set members [lsort -integer -index 2 [lmap pin $pins { expr {[pin_group [lindex $pin 3]] eq $group ? $pin : [continue]} }]]
    set edges [lsort -unique [lmap pin $members { lindex $pin 0 }]]
    set layers [lsort -unique [lmap pin $members { lindex $pin 1 }]]
    puts "pins group $group: [llength $members] on [join $edges ,] [join $layers ,], centres [um [lindex $members 0 2]] to [um [lindex $members end 2]] um"
  }
  foreach name {cfg_clk cfg_rst_n core_clk core_rst_n scan_en test_mode} {
    set pin [lsearch -inline -index 3 $pins $name]
    if {$pin eq ""} {
      fail "pins: no port $name"
    }
    puts "pins port $name: [lindex $pin 0] [lindex $pin 1], centre [um [lindex $pin 2]] um"
  }

  # track grids of the pin layers, and pins off their tracks
  foreach layer_name [lsort -unique [lmap pin $pins { lindex $pin 1 }]] {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      fail "pins: no track grid on $layer_name"
    }
    set direction [$layer getDirection]
    set pattern [expr {$direction eq "HORIZONTAL" ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}]
    lassign $pattern origin count step
    set off 0
    foreach pin [lsearch -all -inline -index 1 $pins $layer_name] {
      if {([lindex $pin 2] - $origin) % $step} {
        incr off
      }
    }
    puts "pins tracks $layer_name: [string tolower $direction], first at [um $origin] um, pitch [um $step] um, $off pins off a track"
  }
}

# wire by layer
# Lengths are taken between the points of each path, as the router reports them.
proc via_shapes {via x y} {
  set shapes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING"} {
      lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $shapes
}

proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    set point [odb::dbWirePath_point_get $path]
    set from [list [$point getX] [$point getY]]
    while {[$paths getNextShape $step]} {
      set shape [odb::dbWirePathShape_shape_get $step]
      set point [odb::dbWirePathShape_point_get $step]
      set to [list [$point getX] [$point getY]]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        foreach box [via_shapes $via {*}$to] {
          lappend shapes [linsert $box 1 0]
        }
      } elseif {[$shape isSegment]} {
        set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        lappend shapes [list [[$shape getTechLayer] getName] $length [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      set from $to
    }
  }
  return $shapes
}

if {[wanted wire] || [wanted clearance]} {
  set lengths {}
  set nearest {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed
    foreach shape [wire_shapes $wire] {
      lassign $shape layer length x_min y_min x_max y_max
      dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
      foreach {edge gap} [list west [expr {$x_min - [$die xMin]}] east [expr {[$die xMax] - $x_max}] \
        south [expr {$y_min - [$die yMin]}] north [expr {[$die yMax] - $y_max}]] {
        if {![dict exists $nearest $edge $layer] || $gap < [dict get $nearest $edge $layer]} {
          dict set nearest $edge $layer $gap
        }
      }
    }
  }
  if {!$routed} {
    fail "wire: no net of the database is routed"
  }
}

if {[wanted wire]} {
  set total 0
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    set length [dict get $lengths $layer]
    if {$length > 0} {
      puts [format "wire %s: %.0f um" $layer [expr {$length / $dbu}]]
    }
    set total [expr {$total + $length}]
  }
  puts [format "wire total: %.0f um on %d routed nets" [expr {$total / $dbu}] $routed]
}

# clearance of metal from the die edges
# Signal metal is the routed wire with its vias, supply metal the special wiring. Macros and cells are left out.
if {[wanted clearance]} {
  set supply {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set shapes [via_shapes $via {*}[$box getViaXY]]
        } else {
          set shapes [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
        foreach shape $shapes {
          lassign $shape layer x_min y_min x_max y_max
          foreach {edge gap} [list west [expr {$x_min - [$die xMin]}] east [expr {[$die xMax] - $x_max}] \
            south [expr {$y_min - [$die yMin]}] north [expr {[$die yMax] - $y_max}]] {
            if {![dict exists $supply $edge $layer] || $gap < [dict get $supply $edge $layer]} {
              dict set supply $edge $layer $gap
            }
          }
        }
      }
    }
  }
  if {![dict size $supply]} {
    fail "clearance: the database has no supply wiring"
  }
  foreach {kind found} [list signal $nearest supply $supply] {
    foreach edge {north west east south} {
      set closest [tcl::mathfunc::min {*}[dict values [dict get $found $edge]]]
      set layers [lsort -dictionary [dict keys [dict filter [dict get $found $edge] value $closest]]]
      set by_layer [lmap layer [lsort -dictionary [dict keys [dict get $found $edge]]] { string cat $layer " " [um [dict get $found $edge $layer]] }]
      puts "clearance $kind $edge: [um $closest] um on [join $layers ,]; by layer [join $by_layer {, }]"
    }
  }
}

# M9 supply pins
if {[wanted supply] || [wanted feed]} {
  set straps {}
  foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    if {$net eq "NULL"} {
      fail "supply: no net $rail"
    }
    set boxes {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
      }
    }
    set others [lsearch -all -inline -not [lmap box $boxes { [$box getTechLayer] getName }] M9]
    if {[llength $others]} {
      fail "supply: $rail has pins on [lsort -unique $others]"
    }
    set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
    if {![llength $boxes]} {
      fail "supply: $rail has no pin"
    }
    dict set straps $rail [lmap box $boxes { expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu} }]
    if {[wanted supply]} {
      set widths [lsort -unique [lmap box $boxes { um [$box getDX] }]]
      set spans [lsort -unique [lmap box $boxes { string cat [um [$box yMin]] " to " [um [$box yMax]] }]]
      set pitches [lsort -unique [lmap box [lrange $boxes 1 end] previous [lrange $boxes 0 end-1] { um [expr {[$box xMin] - [$previous xMin]}] }]]
      set first [lindex $boxes 0]
      set last [lindex $boxes end]
      puts "supply $rail: [llength $boxes] pins on M9, width [join $widths ,] um, y [join $spans {, }] um, pitch [join $pitches ,] um,\
        first x [um [$first xMin]] to [um [$first xMax]], last x [um [$last xMin]] to [um [$last xMax]] um"
    }
  }
}

# feed points of the IR-drop analysis
# The rule of scripts/feed_points.tcl: one point a rail in every 40 um cell, on that rail's strap nearest the
# cell centre, a strip narrower than half a cell joining the cell before it.
proc cell_centres {size} {
  set starts {}
  for {set start 0.0} {$start < $size} {set start [expr {$start + 40.0}]} {
    lappend starts $start
  }
  if {[llength $starts] > 1 && $size - [lindex $starts end] < 20.0} {
    set starts [lrange $starts 0 end-1]
  }
  return [lmap start $starts next [concat [lrange $starts 1 end] $size] { expr {($start + $next) / 2} }]
}

if {[wanted feed]} {
  set handle [open signoff/rop_slice.toml]
  set configured [read $handle]
  close $handle
  foreach rail {VDD VSS} {
    set columns {}
    set points {}
    foreach x [cell_centres [expr {[$die xMax] / $dbu}]] {
      set best [lindex [dict get $straps $rail] 0]
      foreach strap [dict get $straps $rail] {
        if {abs($strap - $x) < abs($best - $x)} {
          set best $strap
        }
      }
      lappend columns [format %.2f $best]
      foreach y [cell_centres [expr {[$die yMax] / $dbu}]] {
        lappend points [format {%.3f %.3f} $best $y]
      }
    }
    set rows [lmap y [cell_centres [expr {[$die yMax] / $dbu}]] { format %.2f $y }]
    puts "feed $rail: [llength $points] points, straps at x [join $columns {, }] um, each at y [join $rows {, }] um"
    set start [string first "sources.$rail = \[" $configured]
    if {$start < 0} {
      fail "feed: signoff/rop_slice.toml has no sources.$rail"
    }
    set listed [string range $configured $start [string first "\n\]" $configured $start]]
    set listed [lmap {whole x y} [regexp -all -inline {"M9", ([0-9.]+), ([0-9.]+)} $listed] { format {%.3f %.3f} $x $y }]
    if {[lsort $listed] eq [lsort $points]} {
      puts "feed $rail: signoff/rop_slice.toml lists the same [llength $listed] points"
    } else {
      puts "feed $rail: signoff/rop_slice.toml lists other points: $listed"
    }
  }
}

# scan chains
# Each chain is followed from scan_in[k] through buffers to the next scan input, lockup latch or scan_out[k].
proc clock_port {net} {
  if {[info exists ::clock_ports($net)]} {
    return $::clock_ports($net)
  }
  set found ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set found [$bterm getName]
    }
  }
  if {$found eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set found [clock_port [$input getNet]]
          break
        }
      }
    }
  }
  if {$found eq ""} {
    fail "scan: the clock net [name_of $net] leads to no port"
  }
  set ::clock_ports($net) $found
  return $found
}

proc next_links {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match "SDFH*" $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match "DLL*" $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

if {[wanted scan]} {
  set total 0
  set chains {}
  for {set chain 0} {1} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      break
    }
    if {[$port getNet] eq "NULL"} {
      fail "scan: scan_in\[$chain\] has no net"
    }
    set net [$port getNet]
    set flops 0
    set clocks {}
    set latches {}
    set previous ""
    while {1} {
      set links [next_links $net]
      if {[llength $links] != 1} {
        fail "scan: chain $chain after [expr {$previous eq "" ? "scan_in\[$chain\]" : [name_of $previous]}] leads to [llength $links] scan inputs: [lrange $links 0 3]"
      }
      lassign [lindex $links 0] kind item
      if {$kind eq "port"} {
        break
      }
      if {$kind eq "flop"} {
        incr flops
        set clock [clock_port [[$item findITerm CLK] getNet]]
        if {[llength $clocks] && [lindex $clocks end 0] eq $clock} {
          lset clocks end 1 [expr {[lindex $clocks end 1] + 1}]
        } else {
          lappend clocks [list $clock 1]
        }
        set net [[$item findITerm QN] getNet]
        if {[llength $latches] && [llength [lindex $latches end]] == 2} {
          lset latches end [linsert [lindex $latches end] end $item]
        }
      } else {
        lappend clocks [list [name_of $item] 0]
        lappend latches [list $item $previous]
        set net [[$item findITerm Q] getNet]
      }
      set previous $item
      if {$net eq "NULL"} {
        fail "scan: chain $chain stops at [name_of $item], whose output has no net"
      }
    }
    if {$item ne "scan_out\[$chain\]"} {
      fail "scan: chain $chain ends at $item"
    }
    if {!$flops} {
      fail "scan: chain $chain holds no flop"
    }
    set parts [lmap part $clocks { expr {[lindex $part 1] ? "[lindex $part 1] on [lindex $part 0]" : [lindex $part 0]} }]
    puts "scan chain $chain: $flops flops ([join $parts {, }]), bit at scan_out [expr {$flops % 2 ? "inverted" : "as shifted in"}]"
    dict set chains $chain $flops
    incr total $flops
    foreach entry $latches {
      lassign $entry latch before after
      set clock_net [[$latch findITerm CLK] getNet]
      set driver "none"
      foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver "[name_of [$iterm getInst]] [[[$iterm getInst] getMaster] getName]"
        }
      }
      lassign [$latch getLocation] x y
      lassign [$before getLocation] before_x before_y
      set shared [expr {[[$before findITerm CLK] getNet] eq $clock_net ? "the same as the first's" : "not the first's"}]
      puts [format "scan latch %s: %s at (%s, %s), between %s and %s, %s um from the first; %s, transparent %s, net %s (%s) driven by %s" \
        [name_of $latch] [[$latch getMaster] getName] [um $x] [um $y] [name_of $before] [name_of $after] \
        [um [expr {abs($x - $before_x) + abs($y - $before_y)}]] [clock_port $clock_net] \
        [expr {[string match "DLL*" [[$latch getMaster] getName]] ? "low" : "high"}] [name_of $clock_net] $shared $driver]
    }
  }
  if {![dict size $chains]} {
    fail "scan: no port scan_in\[0\]"
  }
  set unchained 0
  foreach inst [$block getInsts] {
    if {[string match "DFF*" [[$inst getMaster] getName]]} {
      incr unchained
    }
  }
  puts "scan total: $total flops on [dict size $chains] chains, $unchained flops on none"

  set listed [file join [file dirname $::env(ROP_ODB)] scan_chains.txt]
  if {[file isfile $listed]} {
    set handle [open $listed]
    set text [read $handle]
    close $handle
    set lengths [dict create {*}[regsub -all {\+chain(\d+)=(\d+)} $text {\1 \2}]]
    puts "scan [expr {$lengths eq $chains ? "agrees with" : "differs from"}] $listed: $lengths"
  }
}

# timing at the corner, with the parasitics and constraints read as sign-off reads them
# The port drivers stay on and scan_en stays held, whatever the calling shell sets.
if {[wanted clocks] || [wanted domains]} {
  unset -nocomplain ::env(ROP_VIEWS) ::env(ROP_SCAN_EN_FREE)
  if {$::env(ROP_SPEF) eq "placement"} {
    set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
    source flow/layer_rc.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "NOTE  parasitics: estimated from placement, not extracted"
  } elseif {[catch {read_spef $::env(ROP_SPEF)} message]} {
    fail "parasitics: $message"
  }
  set ::clock_tree_built 1
  source constraints/rop_slice_func.sdc
  set_propagated_clock [all_clocks]
  if {$::env(ROP_SPEF) ne "placement"} {
    read_spef $::env(ROP_SPEF)
  }
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  report_worst_slack -max
  report_worst_slack -min
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc pin_name {pin} {
  return [string map {\\ {}} [get_full_name $pin]]
}

# clock arrivals
# Each arrival is midway between the early and the late one, as the budgets take it, and the mean is that
# of /opt/signoff/sdc.tcl over the registers (the SRAMs aside).
if {[wanted clocks]} {
  set macro_names [lmap inst $macros { [$inst getMaster] getName }]
  set means {}
  foreach clock {core_clk cfg_clk} {
    lassign [::clock_arrival::measure $clock] name registers corners
    if {![dict size $corners]} {
      fail "clocks: $clock reaches no register through a propagated tree"
    }
    set mean [lindex [dict values $corners] 0]
    dict set means $clock $mean
    set flops {}
    dict for {pin times} $registers {
      set arrival [lindex [dict values $times] 0]
      set cell [[[$pin instance] cell] name]
      if {[string match DLL* $cell] || [string match DHL* $cell]} {
        set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
        puts "clocks $corner $clock latch [pin_name $pin] ($cell, $edge edge): [ps $arrival] ps, [ps [expr {$arrival - $mean}]] ps from the mean"

        # OpenSTA gives the pulse-width check of a pin only in its report, so the latch's block is read from
        # the report of every check on its clock net.
        sta::redirect_string_begin
        report_check_types -min_pulse_width -verbose -max_count 100000 -net [get_nets -of_objects $pin]
        set report [sta::redirect_string_end]
        set found ""
        set phase ""
        foreach check [lrange [split [string map [list "Pin: " \x01] $report] \x01] 1 end] {
          if {[string first "[get_full_name $pin]\n" $check] == 0} {
            regexp {required pulse width \((\w+)\)} $check -> phase
            regexp -line {^\s*(-?[0-9.]+)\s+slack} $check -> found
          }
        }
        if {$found eq ""} {
          fail "clocks: no pulse-width check at [pin_name $pin]"
        }
        puts "clocks $corner $clock latch [pin_name $pin] pulse width ($phase): [format %+.1f $found] ps"
      } else {
        lappend flops [list $arrival $pin]
      }
    }
    set flops [lsort -real -index 0 $flops]
    if {![llength $flops]} {
      fail "clocks: $clock reaches no flop"
    }
    lassign [lindex $flops 0] early early_pin
    lassign [lindex $flops end] late late_pin
    puts "clocks $corner $clock mean: [ps $mean] ps over [dict size $registers] registers"
    puts "clocks $corner $clock flops: [ps $early] to [ps $late] ps over [llength $flops], earliest [pin_name $early_pin], latest [pin_name $late_pin]"
    set reference [lindex [at_mean_arrival $clock] 3]
    puts "clocks $corner $clock reference: [pin_name $reference]"
  }
  puts "clocks $corner cfg_clk mean less core_clk mean: [ps [expr {[dict get $means cfg_clk] - [dict get $means core_clk]}]] ps"

  set srams {}
  foreach pin [all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] ni $macro_names} {
      continue
    }
    set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $at core_clk]} {
      fail "clocks: no core_clk arrival at [pin_name $pin]"
    }
    lappend srams [lindex [dict values [dict get $at core_clk]] 0]
  }
  if {![llength $srams]} {
    fail "clocks: no SRAM clock pin"
  }
  puts "clocks $corner core_clk SRAMs: [ps [tcl::mathfunc::min {*}$srams]] to [ps [tcl::mathfunc::max {*}$srams]] ps over [llength $srams] clock pins"

  # latest late arrival of each kind of core_clk sink, as the own clock check reads them
  set latest {}
  foreach pin [all_registers -clock_pins] {
    if {[get_name [get_property $pin clocks]] ne "core_clk"} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      fail "clocks: no late arrival at [pin_name $pin]"
    }
    set cell [[[$pin instance] cell] name]
    set kind [expr {$cell in $macro_names ? "SRAM" : ([string match DLL* $cell] ? "latch" : "flop")}]
    if {![dict exists $latest $kind] || [$path arrival] > [lindex [dict get $latest $kind] 0]} {
      dict set latest $kind [list [$path arrival] $pin]
    }
  }
  dict for {kind found} $latest {
    puts "clocks $corner core_clk latest late arrival, $kind: [ps [lindex $found 0]] ps at [pin_name [lindex $found 1]]"
  }
}

# paths between the clock domains, and the resets
if {[wanted domains]} {
  foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -group_path_count 1]
      if {![llength $ends]} {
        fail "domains: no $check path from $from to $to"
      }
      set end [lindex $ends 0]
      puts "domains $corner $from to $to $check: [format %+.1f [expr {[$end slack] * 1e12}]] ps,\
        [pin_name [[[$end path] start_path] pin]] to [pin_name [$end pin]]"
    }
  }

  # The reset ports are bounded by set_max_delay up to the synchronizers, whose flops also hold recovery checks.
  foreach port {core_rst_n cfg_rst_n} {
    set worst {}
    foreach end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      set kind [expr {[$end is_path_delay] ? "max delay" : [$end check_role]}]
      if {![dict exists $worst $kind] || [$end slack] < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list [$end slack] [pin_name [$end pin]]]
      }
    }
    if {![dict size $worst]} {
      fail "domains: no path from $port"
    }
    dict for {kind found} $worst {
      puts "domains $corner $port $kind: [format %+.1f [expr {[lindex $found 0] * 1e12}]] ps at [lindex $found 1]"
    }
  }
}
