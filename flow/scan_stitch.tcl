# scan chains
# The scan flops are cut into eight chains of equal length by place. Core flops come first, in vertical strips
# from west to east, each strip walked north and south in turn; the configuration flops come last, so at most
# one chain crosses from core_clk to cfg_clk, and a lockup latch clocked by core_clk sits at that crossing.
# SDFHx* has only QN, so every stage of a chain inverts.
set block [ord::get_db_block]
set db [ord::get_db]
set chains 8
set strip_count 16

set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  if {$clock_net ne "NULL" && [$clock_net getName] eq "cfg_clk"} {
    lappend cfg_flops $entry
  } else {
    lappend core_flops $entry
  }
}
set total [expr {[llength $core_flops] + [llength $cfg_flops]}]
if {$total < $chains} {
  utl::error FLW 211 "only $total scan flops"
}

# strips of equal population, serpentine inside each
set by_x [lsort -integer -index 1 $core_flops]
set per_strip [expr {([llength $by_x] + $strip_count - 1) / $strip_count}]
set order {}
for {set strip 0} {$strip < $strip_count} {incr strip} {
  set members [lrange $by_x [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
  if {$strip % 2 == 0} {
    set members [lsort -integer -index 2 $members]
  } else {
    set members [lsort -integer -decreasing -index 2 $members]
  }
  foreach entry $members {
    lappend order [lindex $entry 0]
  }
}
set cfg_order [lsort -integer -index 1 [lsort -integer -index 2 $cfg_flops]]
foreach entry $cfg_order {
  lappend order [lindex $entry 0]
}

set base [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set core_clock [$block findNet core_clk]
set first_cfg [expr {[llength $core_flops]}]

set lengths {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    utl::error FLW 212 "no port scan_in\[$chain\]"
  }
  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in_net_$chain"]
    $scan_in connect $previous_net
  }
  for {set position $start} {$position < $start + $length} {incr position} {
    set inst [lindex $order $position]
    if {$position == $first_cfg && $position != $start} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      set latched [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect $core_clock
      [$latch findITerm Q] connect $latched
      lassign [$inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set previous_net $latched
      utl::info FLW 213 "lockup latch in chain $chain ahead of [$inst getName]"
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
  }

  # chain end drives the scan output port through a buffer
  # The port was tied low before stitching: it gets a net of its own, and a tie cell left without loads goes.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
  $scan_out connect $port_net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $port_net
  lassign [[lindex $order [expr {$start + $length - 1}]] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 214 "scan chain $chain: $length flops"
  lappend lengths "+chain$chain=$length"
  set start [expr {$start + $length}]
}

# chain lengths for the scan shift simulation
set length_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $length_file [join $lengths "\n"]
close $length_file
