# wide nets
# In run7, sign-off's extraction read 325 ps at SS and 352 ps at FF on loads of two nets of 85 and 89 loads
# (rop_issue and the lane 1 FMA), against a limit of 320 ps. One BUFx10 drove each over a cluster of about
# 20 um. Placement parasitics read 142 ps on the same pin and global-route parasitics 225 ps, so repair never
# saw either net (runs/run7.rst). A fanout limit of 64 in repair split these nets into pieces of 64 behind
# small buffers and cost 145 ps of placement slack, so the split is made here instead: after repair, every
# signal net with more than 64 loads is cut by position into groups of at most 40 loads. The group nearest
# the driver stays on it, and every other group gets a BUFx12f at its centre. Detailed placement then
# legalizes the buffers, and timing is repaired after the tree as before.
set wide_limit 64
set group_limit 40
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Loads are split at the median of the longer side of their bounding box until each group is small enough.
proc wide_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 0]
    lappend ys [lindex $load 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [wide_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [wide_groups [lrange $sorted $half end] $limit]]
}

set wide_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads {}
  set driver ""
  set clocked 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name eq "CLK" || $name eq "clk"} {
      set clocked 1
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y "[[$iterm getInst] getName]/$name"]
    }
  }
  if {!$clocked && $driver ne "" && [llength $loads] > $wide_limit} {
    lappend wide_nets [list [$net getName] $driver $loads]
  }
}

set buffers 0
foreach wide $wide_nets {
  lassign $wide net_name driver loads
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set centres {}
  set nearest -1
  set nearest_distance 0
  set groups [wide_groups $loads $group_limit]
  foreach group $groups {
    set x_sum 0
    set y_sum 0
    foreach load $group {
      incr x_sum [lindex $load 0]
      incr y_sum [lindex $load 1]
    }
    set x [expr {$x_sum / [llength $group]}]
    set y [expr {$y_sum / [llength $group]}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$nearest < 0 || $distance < $nearest_distance} {
      set nearest [llength $centres]
      set nearest_distance $distance
    }
    lappend centres [list $x $y]
  }
  set index -1
  foreach group $groups centre $centres {
    incr index
    if {$index == $nearest} {
      continue
    }
    set pins {}
    foreach load $group {
      set pin [get_pins -quiet [lindex $load 2]]
      if {$pin eq ""} {
        utl::error FLW 511 "wide net $net_name: no load pin [lindex $load 2]"
      }
      lappend pins $pin
    }
    lassign $centre x y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $net_name] -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name "wide_split_$buffers" -net_name "wide_split_net_$buffers"
    incr buffers
  }
}
utl::info FLW 510 "[llength $wide_nets] nets of more than $wide_limit loads split by $buffers buffers"
