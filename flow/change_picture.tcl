# Picture of a metal-only change, first part: the layout's cells without
# wires (openroad with QT_QPA_PLATFORM=offscreen); flow/change_picture.py
# draws the change's wires and cells over it

source [file join [file dirname [info script]] common.tcl]

set stage [env_or PICTURE_STAGE 7_change]
set picture_dir [env_or PICTURE_DIR $results_dir/pictures]
file mkdir $picture_dir

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
read_def $results_dir/$stage.def
set block [ord::get_db_block]
set die [$block getDieArea]
set resolution [expr {[microns [$die dx]] / 2000.0}]

# Cells without wires
set png $picture_dir/${stage}_nets.png
save_image -area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] \
    -resolution $resolution \
    -display_option [list "Nets/Power" false] \
    -display_option [list "Nets/Ground" false] \
    -display_option [list "Nets/Signal" false] \
    -display_option [list "Nets/Clock" false] \
    $png
puts "picture: cells of $stage in $png"
