source flow/setup.tcl
load_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and M9 straps
# The M9 straps are the block pins, and the M1 and M2 rails rise straight to them.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] \
    -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# Single-cut stacks keep the rail vias out of most M3 to M7 tracks and clear of the V6 spacing rule.
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1

# macro supply stripes
# Each macro's M4 stripes rise to the M9 straps by single-cut stacks.
define_pdn_grid -name macros -macro -cells {fakeram7_.*} -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M9} -max_rows 1 -max_columns 1

pdngen
foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }

save_stage 3_power_grid
