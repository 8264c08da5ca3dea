# openroad -no_init -exit scripts/picture.tcl
# ROP_ODB names the database, ROP_PNG the picture and ROP_VIEW one of placement, congestion, routing or eco
# (placement with the cells of the minmax ECO highlighted).
read_db $::env(ROP_ODB)
gui::show "source [file dirname [info script]]/picture_view.tcl" false
