# openroad -no_init -exit scripts/check_connections.tcl
# ROP_BEFORE and ROP_AFTER name two databases of one run, for example the placement and the final layout.
# Every cell of both keeps the cells that drive its data inputs, counted through buffers, so the stages in
# between can add buffers, resize cells and swap pins but change no function. Scan inputs, scan enables and
# clocks are left out, and so are the lockup latches, because the chain re-order and the tree rewire them.
# ROP_CHANGED lists registers that an ECO rewires on purpose (below). With ROP_ADDED (a name pattern), a cell
# of only one database fails unless it is an added cell that matches the pattern. Fill and decap are left out.
foreach name {ROP_BEFORE ROP_AFTER} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "check_connections: $name is not set or names no file"
    exit 1
  }
}

proc source_cell {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return "port:[[lindex [$net getBTerms] 0] getName]"
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "undriven"
}

proc sources {odb} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  set found {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master] || [string match "scan_lockup_*" [$inst getName]]
        || [[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set drivers {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $pin in {SI SE CLK}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      lappend drivers [source_cell $net]
    }
    dict set found [$inst getName] [lsort $drivers]
  }
  odb::dbDatabase_destroy $db
  return $found
}

# ECO registers
# ROP_CHANGED, where set, names the report of scripts/eco_cones.py. Its changed registers take new cones in an
# ECO, so they alone may have other sources, and each of them must be found in both databases.
set allowed {}
if {[info exists ::env(ROP_CHANGED)]} {
  if {[catch {open $::env(ROP_CHANGED)} handle]} {
    puts "FAIL  connections: $handle"
    exit 1
  }
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^eco_cones: changed (\S+)$} $line -> name]} {
      dict set allowed $name 0
    }
  }
  close $handle
  if {![dict size $allowed]} {
    puts "FAIL  connections: $::env(ROP_CHANGED) names no changed register"
    exit 1
  }
}

set before [sources $::env(ROP_BEFORE)]
set after [sources $::env(ROP_AFTER)]
set compared 0
set changed {}
dict for {name drivers} $before {
  if {![dict exists $after $name]} {
    continue
  }
  incr compared
  if {[dict exists $allowed $name]} {
    dict set allowed $name 1
    continue
  }
  if {[dict get $after $name] ne $drivers} {
    lappend changed $name
  }
}
dict for {name found} $allowed {
  if {!$found} {
    puts "FAIL  connections: changed register $name is not in both databases"
    exit 1
  }
}
if {[dict size $allowed]} {
  puts "NOTE  connections: [dict size $allowed] registers of the ECO left out"
}
if {[info exists ::env(ROP_ADDED)]} {
  set added 0
  dict for {name drivers} $after {
    if {[dict exists $before $name]} {
      continue
    }
    if {[string match $::env(ROP_ADDED) $name]} {
      incr added
    } else {
      lappend changed $name
      dict set before $name "(none)"
    }
  }
  dict for {name drivers} $before {
    if {![dict exists $after $name]} {
      lappend changed $name
      dict set after $name "(removed)"
    }
  }
  puts "NOTE  connections: $added added cells, buffers aside, match $::env(ROP_ADDED) and are left out"
}
foreach name [lrange $changed 0 19] {
  puts "changed $name: [dict get $before $name] -> [dict get $after $name]"
}
if {$compared == 0} {
  puts "FAIL  connections: no cell in both databases"
  exit 1
}
set verdict [expr {[llength $changed] ? "FAIL" : "PASS"}]
puts "$verdict  connections: [llength $changed] of $compared cells with other data sources"
exit [expr {[llength $changed] ? 1 : 0}]
