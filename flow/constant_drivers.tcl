# constant drivers
# Synthesis keeps an inverter or buffer behind a tie cell where a constant crosses a module boundary
# (SYNTH_HIERARCHICAL). Such a driver can carry dozens of loads, and repair does not buffer a constant net, so
# the final run read 0.5085 ns of slew at SS on the 36 loads of one of them (runs/run3.rst). On the floorplan,
# before any cell is placed, each such inverter or buffer is removed and every load gets a tie cell of the
# driver's output value; placement then puts each tie beside its load. The pass repeats until no inverter or
# buffer of a constant is left, so chains of them go too.
set block [ord::get_db_block]
set db [ord::get_db]
set tie_masters [list [$db findMaster TIELOx1_ASAP7_75t_L] [$db findMaster TIEHIx1_ASAP7_75t_L]]
if {[lsearch $tie_masters NULL] >= 0} {
  utl::error FLW 510 "no TIELOx1 or TIEHIx1 master in the libraries"
}
set tie_pins {L H}

set replaced_drivers 0
set replaced_loads 0
for {set pass 1} {$pass <= 8} {incr pass} {
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(INV|BUF)} $master]} {
      continue
    }
    set input_term [$inst findITerm A]
    set output_term [$inst findITerm Y]
    if {$input_term eq "NULL" || $output_term eq "NULL"} {
      continue
    }
    set input [$input_term getNet]
    set output [$output_term getNet]
    # A constant that leaves the block keeps its driver: the port is listed as a constant output.
    if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} {
      continue
    }
    foreach iterm [$input getITerms] {
      set driver [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] && [regexp {^TIE(HI|LO)} $driver -> level]} {
        set constant [expr {$level eq "HI"}]
        if {[string match INV* $master]} {
          set constant [expr {1 - $constant}]
        }
        lappend candidates [list $inst $constant]
        break
      }
    }
  }
  if {[llength $candidates] == 0} {
    break
  }

  foreach candidate $candidates {
    lassign $candidate inst constant
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set module [$inst getModule]
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
      set load_inst [$iterm getInst]
      set load_pin [[$iterm getMTerm] getName]
      set net [odb::dbNet_create $block "constant_net_$replaced_loads"]
      set tie [odb::dbInst_create $block [lindex $tie_masters $constant] "constant_tie_$replaced_loads"]
      if {$module ne "NULL" && $module ne [$block getTopModule]} {
        $module addInst $tie
      }
      $iterm disconnect
      [$load_inst findITerm $load_pin] connect $net
      [$tie findITerm [lindex $tie_pins $constant]] connect $net
      incr replaced_loads
    }
    odb::dbNet_destroy $output
    # The tie cell that fed the removed driver goes with it once nothing else reads it.
    set left [$input getITerms]
    if {[llength $left] == 1 && [[lindex $left 0] isOutputSignal]} {
      odb::dbInst_destroy [[lindex $left 0] getInst]
      odb::dbNet_destroy $input
    }
    incr replaced_drivers
  }
}
if {$pass > 8} {
  utl::error FLW 511 "inverters or buffers of constants were still left after 8 passes"
}
utl::info FLW 512 "$replaced_drivers inverters or buffers of constants removed, $replaced_loads loads got tie cells"
