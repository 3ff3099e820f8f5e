# ============================================================================
# picture.tcl    Layout picture of the final database
# ============================================================================

source flow/load.tcl
read_db $build_dir/final.odb

# Signal and supply wiring hidden, so that the macros, the cells and the
# clock trees show
save_image -width $place(image_width) \
    -display_option {Nets/Signal false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $build_dir/reports/final.png
