source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
read_def $build_dir/5_place.def

# cells and macros only; the supply mesh would cover them
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M9 false} -display_option {Layers/M8 false} \
    $build_dir/reports/5_place.png
