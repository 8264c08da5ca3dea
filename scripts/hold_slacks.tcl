# openroad -no_init -exit scripts/hold_slacks.tcl
# Hold slack at FF of every endpoint within ROP_SLACK_MAX ps (50 unless set), one line an endpoint, for
# comparing one stage's estimate with another's. ROP_ODB names the database, ROP_SPEF its parasitics or
# "placement", and ROP_OUT the file to write. scan_en is left free, as in the flow. ROP_SDC may name the
# constraints that the flow wrote with the database, in place of the functional ones.
foreach name {ROP_ODB ROP_SPEF ROP_OUT} {
  if {![info exists ::env($name)]} {
    puts "hold_slacks: $name is not set"
    exit 1
  }
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set library $flow_home/platforms/asap7/lib/NLDM
foreach view [glob $library/asap7sc7p5t_*_LVT_FF_nldm_2*.lib* $library/asap7sc7p5t_*_SLVT_FF_nldm_2*.lib*] {
  read_liberty $view
}
read_liberty $library/fakeram_256x64.lib
read_liberty [lindex [glob $library/asap7sc7p5t_INVBUF_RVT_FF_nldm_2*.lib*] 0]
read_db $::env(ROP_ODB)

set ::env(ROP_SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(ROP_SDC)] ? $::env(ROP_SDC) : "constraints/rop_slice_func.sdc"}]
if {$::env(ROP_SPEF) eq "placement"} {
  set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
  source flow/layer_rc.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(ROP_SPEF)
}
report_worst_slack -min

set slack_max [expr {[info exists ::env(ROP_SLACK_MAX)] ? $::env(ROP_SLACK_MAX) : 50}]
set out [open $::env(ROP_OUT) w]
set count 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                    -slack_max $slack_max] {
  set pin [get_full_name [$path_end pin]]
  puts $out [format "%s %.2f" $pin [expr {[$path_end slack] * 1e12}]]
  incr count
}
close $out
puts "hold_slacks: $count endpoints written to $::env(ROP_OUT)"
