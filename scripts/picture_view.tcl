gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true

switch $::env(ROP_VIEW) {
  placement {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
  }
  congestion {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    gui::set_heatmap RUDY ShowLegend 1
  }
  eco {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible false
    select -type Inst -name "eco_minmax_*" -highlight 0
  }
  power {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible false
    set handle [open $::env(ROP_CHANGES)]
    foreach line [split [string trim [read $handle]] "\n"] {
      lassign $line kind name
      set group [dict get {size 0 threshold 1 added 2} $kind]
      select -type Inst -name [string map {[ \\[ ] \\]} $name] -highlight $group
    }
    close $handle
  }
  spare {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible false
    select -type Inst -name "spare_l*" -highlight 0
    select -type Inst -name "spare_f*" -highlight 1
  }
  routing {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
  }
}
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 600.0}] $::env(ROP_PNG)
