source flow/setup.tcl
source flow/clock.tcl
set clock_tree_built 1
load_stage 6_2_repair {slow fast}
set_opt_config -keep_sizing_vt 1
run_hook repair_effort

# global route
global_route -congestion_report_file $build_dir/reports/6_3_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on global routes
# The scan_en tree's long upper wires can break the slew limit after extraction, so limits are
# repaired first, with a margin.
global_route -start_incremental
# Late groups fed from higher up, in passes, each timed on the global routes of the last: a tap's delay
# depends on its wire, which only a route shows.
for {set pass 1} {$pass <= $late_group_passes} {incr pass} {
    if {![llength [steer_late_groups core_clk slow $late_group_threshold]]} break
    detailed_placement
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing
}
pad_early_groups core_clk slow $early_group_threshold
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
# Hold goes first, because the setup repair takes itself back where it costs hold slack at ends that
# already miss.
repair_hold
repair_timing -setup -repair_tns 100 {*}$late_repair_options
repair_hold
group_read_cones
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_timing_classes $build_dir/reports/6_3_global_route_timing.rpt

# detailed route
# ASAP7's technology LEF has no antenna rules, so the router's antenna cure finds nothing to do.
detailed_route -output_drc $build_dir/reports/6_3_route_drc.rpt -verbose 1

# fill and supplies
filler_placement $fill_cells
global_connect
check_placement

save_stage 6_3_route
write_verilog $build_dir/6_3_route.v
