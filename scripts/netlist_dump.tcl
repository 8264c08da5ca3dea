# signal connections of a database, one line a pin, for scripts/eco_cones.py
# I instance master pin net direction, T port net direction
read_db $::env(ROP_ODB)
set block [ord::get_db_block]
set dump [open $::env(ROP_DUMP) w]

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    puts $dump [list T [$bterm getName] [$net getName] [$bterm getIoType]]
  }
}

set pins 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
      continue
    }
    puts $dump [list I [$inst getName] $master [[$iterm getMTerm] getName] [$net getName] [$iterm getIoType]]
    incr pins
  }
}
close $dump
utl::info FLW 520 "[llength [$block getInsts]] instances and $pins signal pins written to $::env(ROP_DUMP)"
