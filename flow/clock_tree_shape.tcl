set block [ord::get_db_block]

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc buffer_depth {inst} {
  set depth 0
  set input [$inst findITerm A]
  while {$input ne "NULL" && [$input getNet] ne "NULL"} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm A]
    incr depth
  }
  return $depth
}

# branch buffers
# The tree builder left some branch buffers at one edge of the leaf buffers they drive, and it judged their
# nets with placement parasitics, which put all loads within 1 ps where the routed net spreads them over
# 20 ps. Each branch buffer is moved to the centroid of its loads, deepest first, and its dummy loads go with it.
set branches {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend branches [list [buffer_depth [$driver getInst]] $net]
      break
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach branch [lsort -integer -decreasing -index 0 $branches] {
  set net [lindex $branch 1]
  set driver [[$net getFirstOutput] getInst]
  set loads {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[string match CKINV* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] eq "NULL"} {
      lappend dummies $inst
    } else {
      lappend loads $inst
    }
  }
  if {[llength $loads] < 3} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach inst $loads {
    lassign [instance_center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lassign [instance_center $driver] x y
  set dx [expr {round($sum_x / double([llength $loads]) - $x)}]
  set dy [expr {round($sum_y / double([llength $loads]) - $y)}]
  if {abs($dx) + abs($dy) < 5 * $dbu} {
    continue
  }
  foreach inst [concat [list $driver] $dummies] {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  }
  incr moved
}
utl::info FLW 303 "$moved of [llength $branches] branch buffers moved to the centroid of their loads"

# bank gates
# Each SRAM clock pin hangs alone on a bank gate. As ICGx1 the gate drove the pin's 25 fF with the block's worst
# slew at SS in run4's sign-off, 0.3171 ns against 0.32 ns, so it is swapped for ICGx2. That brings the SRAM
# pins, already early at FF, further ahead of the registers, so delay buffers are added ahead of each gate until
# its SRAM pin reaches the register spread at FF, a quarter of the way in from the earliest register.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set bank_gates {}
set sram_pins {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
      $inst swapMaster $gate_master
      set sram_pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lappend bank_gates [list $inst $sram_pin]
      lappend sram_pins [get_full_name $sram_pin]
    }
  }
}

# The early analysis of the fast corner gives the FF arrivals.
proc fast_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc register_target {sram_pins} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[get_name [get_property $pin clocks]] ne "core_clk" || [get_full_name $pin] in $sram_pins} {
      continue
    }
    set arrival [fast_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set early [tcl::mathfunc::min {*}$arrivals]
  set late [tcl::mathfunc::max {*}$arrivals]
  utl::info FLW 305 [format "registers at %.1f to %.1f ps at FF" $early $late]
  return [expr {$early + ($late - $early) / 4.0}]
}

set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
estimate_parasitics -placement
report_worst_slack -min
set target [register_target $sram_pins]
for {set round 0} {$round < 8} {incr round} {
  set early_gates {}
  foreach entry $bank_gates {
    lassign $entry gate sram_pin
    set arrival [fast_arrival $sram_pin]
    utl::info FLW 304 [format "%s at %.1f ps at FF, target %.1f ps" [get_full_name $sram_pin] $arrival $target]
    if {$arrival < $target} {
      lappend early_gates $gate
    }
  }
  if {![llength $early_gates]} {
    break
  }
  foreach gate $early_gates {
    set name "[$gate getName]_delay_$round"
    set stage [odb::dbInst_create $block $delay_master $name]
    set stage_net [odb::dbNet_create $block "${name}_y"]
    $stage_net setSigType CLOCK
    set clock_pin [$gate findITerm CLK]
    set feed [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $stage_net
    [$stage findITerm A] connect $feed
    [$stage findITerm Y] connect $stage_net
    lassign [$gate getLocation] x y
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
  }
  global_connect
  estimate_parasitics -placement
  report_worst_slack -min
}
detailed_placement
