# threshold voltage swaps from eco.tcl, applied to the routed database as it was
set block [ord::get_db_block]
set db [ord::get_db]
set list_file [open $::env(RESULTS_DIR)/eco_swaps.txt]
set applied 0
while {[gets $list_file line] >= 0} {
  lassign $line name twin
  set inst [$block findInst $name]
  set master [$db findMaster $twin]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 506 "cannot swap $name to $twin"
  }
  $inst swapMaster $master
  incr applied
}
close $list_file
utl::info FLW 507 "$applied cells swapped"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
utl::info FLW 508 "ECO written to $::env(RESULTS_DIR)/6_1_fill.odb"
