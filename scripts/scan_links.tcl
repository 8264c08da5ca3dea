# openroad -no_init -exit scripts/scan_links.tcl
# Shift links of ROP_ODB whose two flops share a clock net, and the hold buffers on the links that do not.
if {![info exists ::env(ROP_ODB)]} {
  puts "scan_links: ROP_ODB is not set"
  exit 1
}
read_db $::env(ROP_ODB)

set links 0
set same_leaf 0
set buffered(same) 0
set buffered(other) 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set hold_buffers 0
  set driver NULL
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      break
    }
    if {[regexp {(^|/)hold[0-9]+$} [$driver getName]]} {
      incr hold_buffers
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$driver eq "NULL" || ![string match "SDFH*" [[$driver getMaster] getName]]} {
    continue
  }
  incr links
  set kind [expr {[[$driver findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet] ? "same" : "other"}]
  if {$kind eq "same"} {
    incr same_leaf
  }
  incr buffered($kind) $hold_buffers
}
puts "scan_links: $links links between scan flops, $same_leaf within a leaf"
puts "scan_links: hold buffers on links within a leaf $buffered(same), across leaves $buffered(other)"
