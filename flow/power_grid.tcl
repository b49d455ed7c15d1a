source flow/setup.tcl
load_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and M9 straps
# The M9 straps are the block pins, and the rails rise straight to them. With M8 straps in the same grid
# the builder finds no rail vias between them and stops (PDN-0179), so M8 gets a grid of its own.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] \
    -extend_to_boundary
# Single-cut stacks keep the rail vias out of most M2 to M7 tracks and clear of the V6 spacing rule.
add_pdn_connect -grid core -layers {M1 M9} -max_rows 1 -max_columns 1

# M8 straps over the rows
# Each strap is centred on a rail of its own net, so that it passes between the other net's rail stacks.
# The pitch is an odd multiple of the 0.54 um rail pitch for that reason.
define_pdn_grid -name mesh
add_pdn_stripe -grid mesh -layer M8 -width $row_strap_width -pitch $row_strap_pitch -offset $row_strap_offset \
    -starts_with POWER
# Wider cut pitch between the straps, which the deck's via spacing needs.
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# M8 straps over the macros
# Each strap lies over an M4 supply stripe of its own net (the stripes alternate every 0.384 um), so that it
# blocks none of the other net's M4 to M9 stacks. The pitch is an odd multiple of 0.768 um for that reason.
define_pdn_grid -name macros -macro -cells {fakeram7_.*} -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M8 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset $macro_strap_offset -starts_with POWER
add_pdn_connect -grid macros -layers {M4 M9} -max_rows 1 -max_columns 1
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen
foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }

save_stage 3_power_grid
