source [file dirname [info script]]/config.tcl

foreach file $lef_files {
    read_lef $file
}
read_def $env(FLOW_DEF)

# the whole bounding box, since the notch leaves the default view short
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set image [file rootname $env(FLOW_IMAGE)]
save_image -resolution 0.25 -area $area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names true} \
    $image.png

# estimated routing demand, once cells have places
if {[string match *place* [file tail $image]]} {
    save_image -resolution 0.25 -area $area \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
        ${image}_rudy.png
}
