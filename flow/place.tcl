source flow/setup.tcl
source flow/scan.tcl
source flow/spares.tcl
load_stage 4_scan
keep_metal_revision

# repairs keep the threshold mix of synthesis, which holds the SLVT share
set_opt_config -keep_sizing_vt 1

# ports and first placement
# scan_en is held out of the placer's repair, which would buffer it fifteen levels deep, and gets a tree below.
buffer_ports -inputs -outputs
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $place_density

# scan chains by location
foreach line [stitch_scan_chains] { puts "scan: $line" }
unset_dont_touch [get_nets scan_en]
build_scan_enable_tree

# spares once the chains are stitched, so that they join none
place_spare_clusters $build_dir/spare_sites.txt
place_metal_revision
global_connect
detailed_placement
fix_spares
check_placement

# timing repair
estimate_parasitics -placement
repair_design
group_read_cones
detailed_placement
repair_timing -setup -repair_tns 100
# The repair can hang a large inverter on a full adder's sum, whose slow edge its own timing misses
# (-79 ps once the read cones were grouped). A slew margin finds those nets, and a second pass recovers.
repair_design -slew_margin 40
repair_timing -setup -repair_tns 100
group_read_cones
detailed_placement

# checks and reports
check_placement
check_macros
check_supplies
estimate_parasitics -placement
check_constrained
report_timing_classes $build_dir/reports/5_place_timing.rpt
report_supply_drop $build_dir/reports/5_place_drop.rpt
report_design_area
save_stage 5_place
write_verilog $build_dir/5_place.v
