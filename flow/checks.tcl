proc check_constraints {} {
  set failures 0

  # Read the constraints again to catch any name that matches nothing, which read_sdc only warns about.
  if {[catch {tee -quiet -variable text [list read_sdc $::env(FLOW_SDC)]} message]} {
    utl::warn FLW 412 "constraints: $message"
    return 1
  }
  foreach line [split $text "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
      utl::warn FLW 401 "constraints: $line"
      incr failures
    }
  }

  if {[catch {tee -quiet -variable text { check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks }} message]} {
    utl::warn FLW 413 "timing setup: $message"
    return [incr failures]
  }
  foreach line [split $text "\n"] {
    if {[string trim $line] ne ""} {
      utl::warn FLW 402 "timing setup: $line"
      incr failures
    }
  }
  return $failures
}

proc check_macros {} {
  set failures 0
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $inst
    }
  }
  if {[llength $macros] != 8} {
    utl::warn FLW 403 "[llength $macros] macros where eight SRAM banks are planned"
    incr failures
  }

  # The M4 pins must stay horizontal, so only N, FN, S and FS are legal.
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      utl::warn FLW 404 "$name is [$inst getPlacementStatus], not fixed"
      incr failures
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      utl::warn FLW 405 "$name has orientation [$inst getOrient]"
      incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::warn FLW 406 "$name lies outside the core"
      incr failures
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      utl::warn FLW 407 "$name is off the manufacturing grid"
      incr failures
    }
    foreach other $macros {
      set near [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        utl::warn FLW 408 "$name overlaps [$other getName]"
        incr failures
      }
    }
  }
  return $failures
}

proc check_supplies {} {
  set failures 0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        utl::warn FLW 409 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr failures
      }
    }
  }

  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
      utl::warn FLW 410 "$name has no block pin"
      incr failures
      continue
    }
    if {[catch {check_power_grid -net $name -floorplanning} message]} {
      utl::warn FLW 411 "$name grid: $message"
      incr failures
    }
  }
  return $failures
}

proc require_clean {stage failures} {
  if {$failures > 0} {
    utl::error FLW 400 "$stage check found $failures faults"
  }
  utl::info FLW 399 "$stage check clean"
}
