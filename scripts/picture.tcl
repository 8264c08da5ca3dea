# openroad -no_init -exit scripts/picture.tcl
# ROP_ODB names the database, ROP_PNG the picture and ROP_VIEW one of placement, congestion, routing, eco
# (placement with the cells of the minmax ECO highlighted) or power (the power ECO's changes from the list
# ROP_CHANGES, resized cells in one colour, threshold swaps in a second, added cells in a third) or spare (logic
# clusters in one colour, fast sets in a second).
read_db $::env(ROP_ODB)
gui::show "source [file dirname [info script]]/picture_view.tcl" false
