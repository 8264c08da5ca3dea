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

detailed_placement
