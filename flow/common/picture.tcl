# Picture of a placed layout

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show placement density on a grid of about 200 bins across, with macros and partitions outlined
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set bin [expr {max(10.0, round($width / 200.0))}]
gui::set_heatmap Placement GridX $bin
gui::set_heatmap Placement GridY $bin
gui::set_heatmap Placement rebuild

# Leave out nets, layers, tracks and single cells, which only add noise at this scale
save_image -width 1000 \
    -display_option {Nets/* false} \
    -display_option {Layers/* false} \
    -display_option {Tracks/* false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Instances/StdCells/* false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(PICTURE_FILE)
