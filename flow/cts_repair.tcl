source flow/setup.tcl
source flow/clock.tcl
set clock_tree_built 1
load_stage 6_1_cts {slow fast}
set_opt_config -keep_sizing_vt 1
estimate_parasitics -placement
report_clock_tree $build_dir/reports/6_1_cts_clock_tree.rpt {slow fast}
report_timing_classes $build_dir/reports/6_1_cts_timing.rpt

# timing repair on the tree
repair_timing -setup -repair_tns 100 {*}$late_repair_options
repair_hold
group_read_cones
detailed_placement

# checks and reports
check_placement
check_macros
global_connect
check_supplies
estimate_parasitics -placement
check_constrained
report_timing_classes $build_dir/reports/6_2_repair_timing.rpt
report_design_area
save_stage 6_2_repair
