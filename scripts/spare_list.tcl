# openroad -no_init -exit scripts/spare_list.tcl
# ROP_ODB names the database and ROP_LIST the list to write.
if {[catch {read_db $::env(ROP_ODB)} message]} {
  puts "spare_list: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set lines {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([lf][0-7][0-7][a-d]?)_} [$inst getName] -> cluster]} {
    continue
  }
  set box [$inst getBBox]
  lappend lines [format "%-28s %-24s %-6s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] $cluster \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
}
if {![llength $lines]} {
  puts "spare_list: $::env(ROP_ODB) holds no spare cell"
  exit 1
}
set handle [open $::env(ROP_LIST) w]
puts $handle "# spare and tie cells of [$block getName]: instance, master, cluster, lower-left x and y in um"
puts $handle "# cluster lCR is the logic cluster of square column C, row R of the 8 x 8 grid, fCRq a fast set in quarter q"
puts $handle "# (a south-west, b south-east, c north-west, d north-east); every input is on the cluster's tie"
foreach line [lsort $lines] {
  puts $handle $line
}
close $handle
puts "spare_list: [llength $lines] cells written to $::env(ROP_LIST)"
