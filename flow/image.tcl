source flow/settings.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "6_final"}]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
read_def $build_dir/$stage.def

# cells, macros and signal wires; the supply mesh and the fill would cover them
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M9 false} -display_option {Layers/M8 false} \
    -display_option {Instances/Physical/Fill cell false} \
    $build_dir/reports/$stage.png
