# openroad -no_init -exit scripts/hold_endpoints.tcl
# Hold buffers by the class of the pin that their chain ends on. ROP_ODB names the database and ROP_OUT the
# file that gets one line a buffer: name, master, area in um2, class, for scan inputs whether the launching
# flop shares the capturing flop's clock net, and the master or port that launches the path.
foreach name {ROP_ODB ROP_OUT} {
  if {![info exists ::env($name)]} {
    puts "hold_endpoints: $name is not set"
    exit 1
  }
}
read_db $::env(ROP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_hold_buffer {inst} {
  return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

proc pin_class {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match fakeram_* $master]} {
    return sram
  }
  if {[string match SDFH* $master] && $pin eq "SI"} {
    return scan
  }
  if {[string match SDFH* $master] || [string match DFF* $master]} {
    return [expr {$pin eq "D" ? "data" : "other"}]
  }
  if {[string match DLL* $master]} {
    return lockup
  }
  return logic
}

# the first cell behind a chain of buffers, or the port
proc launch_inst {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" && [llength [$net getBTerms]] > 0} {
      return port
    }
    if {$driver eq "NULL" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

proc clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] eq "CLK"} {
      set net [$iterm getNet]
      return [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return ""
}

# endpoints behind a buffer
# Hold buffers often sit ahead of a gate and not of the register itself, so the search goes on through
# combinational cells, up to eight levels, and notes that it did.
proc endpoints {inst} {
  set found {}
  set seen {}
  set queue [list [list $inst 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current depth
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        lappend found [list port $bterm $depth]
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set class [pin_class $iterm]
        if {[is_hold_buffer $load]} {
          lappend queue [list $load $depth]
        } elseif {$class eq "logic" && $depth < 8} {
          lappend queue [list $load [expr {$depth + 1}]]
        } elseif {$class ne "logic"} {
          lappend found [list $class $iterm $depth]
        }
      }
    }
  }
  return $found
}

set out [open $::env(ROP_OUT) w]
set counts {}
set areas {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set classes {}
  set leaf "-"
  set route direct
  set launch [launch_inst [[$inst findITerm A] getNet]]
  set source [expr {$launch eq "port" ? "port" : $launch eq "NULL" ? "none" : [[$launch getMaster] getName]}]
  set from [expr {[regexp {^(port|none)$} $source] ? $source : [regexp {^(SDF|DFF|DLL)} $source] ? "register" : "gate"}]
  foreach endpoint [endpoints $inst] {
    lassign $endpoint class object depth
    if {$depth > 0} {
      set route logic
    }
    if {$class ni $classes} {
      lappend classes $class
    }
    if {$class eq "scan" && $depth == 0 && $launch ni {port NULL}} {
      set same [expr {[clock_net $launch] eq [clock_net [$object getInst]]}]
      set leaf [expr {$same ? "same_leaf" : "other_leaf"}]
    }
  }
  set class [expr {[llength $classes] == 0 ? "open" : [join [lsort $classes] +]}]
  set class "$class/$route"
  puts $out [format "%s %s %.5f %s %s %s" [$inst getName] [$master getName] $area $class $leaf $source]
  set class "$class $from"
  dict incr counts $class
  if {![dict exists $areas $class]} {
    dict set areas $class 0.0
  }
  dict set areas $class [expr {[dict get $areas $class] + $area}]
}
close $out

set total 0
set total_area 0.0
foreach class [lsort [dict keys $counts]] {
  puts [format "hold_endpoints: %-32s %6d buffers %9.2f um2" $class [dict get $counts $class] [dict get $areas $class]]
  incr total [dict get $counts $class]
  set total_area [expr {$total_area + [dict get $areas $class]}]
}
puts [format "hold_endpoints: %-32s %6d buffers %9.2f um2" total $total $total_area]
