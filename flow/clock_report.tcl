source flow/setup.tcl
source flow/clock.tcl
set clock_tree_built 1
load_stage 6_final {slow typical fast}
read_spef $build_dir/6_final.spef
report_clock_tree $build_dir/reports/6_final_clock_tree.rpt {slow typical fast}
