# scan flop swap
# scan_replace does not work on this kit, so every plain rising-edge flop is rebuilt as the scan flop of the
# same drive and threshold voltage. SDFHx* has the same QN output as DFFHQNx*, so no inverter moves. The reset
# synchronizers (their DFFASRHQN flops and the plain staging flops behind them) stay plain and off the chains,
# because test_mode bypasses them. Until the chains are stitched after global placement, each scan input is tied
# to its own flop's output.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 201 "no scan_en net in the netlist"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive flavor]} {
    if {[string match "DFF*" $master_name] || [string match "SDF*" $master_name]} {
      incr kept
    }
    continue
  }

  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 202 "no scan flop for $master_name"
  }

  set name [$inst getName]
  if {[regexp {^(core|cfg)_reset[./]} $name]} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_scan_qn"]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  set module [$inst getModule]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_inst
  }
  foreach pin {D CLK QN} {
    [$scan_inst findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

utl::info FLW 203 "swapped $swapped flops for scan flops, $kept sequential cells left as they are"
if {$swapped == 0} {
  utl::error FLW 204 "no flop was swapped for a scan flop"
}
