source [file join [file dirname [info script]] setup.tcl]
set stage [env_or PICTURE_STAGE 6_place]
read_physical_libraries
read_def $pnr_dir/$stage.def

# The supply mesh hides the cells.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]

save_image -width 4000 {*}$options $pnr_dir/$stage.png

if {$stage eq "6_place"} {
  # Cells are too small to draw at this width, so the small picture shows their density.
  save_image -width 900 {*}$options -display_option [list "Heat Maps/Placement Density" true] \
    $pnr_dir/${stage}_small.png

  # Routing demand estimated from the nets' boxes.
  save_image -width 2000 {*}$options -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] \
    $pnr_dir/${stage}_rudy.png
} else {
  # The routed wires at a width that shows the channels and the hub.
  save_image -width 1200 {*}$options $pnr_dir/${stage}_small.png
}
