source [file dirname [info script]]/$env(FLOW_LEVEL_DIR)/config.tcl

foreach file $lef_files {
    read_lef $file
}
read_def $env(FLOW_DEF)

set image [file rootname $env(FLOW_IMAGE)]
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Blockages false} \
    -display_option {Misc/Instances/Names true} \
    $image.png

# estimated routing demand from the placement
save_image -resolution 0.1 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Blockages false} \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    ${image}_rudy.png
