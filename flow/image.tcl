source flow/settings.tcl
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "6_final"}]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
read_def $build_dir/$stage.def

# display options are taken only by the interactive viewer, so the picture shows every layer
save_image -width $width $build_dir/reports/$stage.png
