source flow/open.tcl
read_db $out/6_final.odb

# routed layout picture
set ::env(QT_QPA_PLATFORM) offscreen
set view [list -resolution 0.08 -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image {*}$view $out/final.png
