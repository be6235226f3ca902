source flow/open.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
read_db $out/$stage.odb

# layout picture of a stage
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.25 $out/$stage.png
