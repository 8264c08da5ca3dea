# openroad -no_init -exit scripts/cell_area.tcl
# Cell area of ROP_ODB by kind of cell, from the LEF outlines, so that the flow's "Design area" and
# sign-off's cell_area_um2 can be set side by side.
if {![info exists ::env(ROP_ODB)]} {
  puts "cell_area: ROP_ODB is not set"
  exit 1
}
read_db $::env(ROP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc kind {inst} {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    return sram
  }
  if {$type eq "CORE_WELLTAP"} {
    return tap
  }
  if {[string match spare_* [$inst getName]]} {
    return spare
  }
  if {$type eq "CORE_SPACER"} {
    return [expr {[string match DECAP* [$master getName]] ? "decap" : "fill"}]
  }
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    return hold
  }
  if {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    return tie
  }
  return logic
}

foreach kind {logic hold tie spare tap fill decap sram} {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [kind $inst]
  incr count($kind)
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach kind {logic hold tie spare tap fill decap sram} {
  puts [format "cell_area: %-6s %7d cells %10.2f um2" $kind $count($kind) $area($kind)]
}
