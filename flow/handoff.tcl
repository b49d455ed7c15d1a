source flow/setup.tcl
set clock_tree_built 1
load_stage 6_final
file mkdir build/handoff

# abstract and constraints
write_abstract_lef -bloat_occupied_layers build/handoff/ndpsync.lef
write_sdc -map_hpins build/handoff/ndpsync.sdc

# The timing views are written from a copy without the driving cells, which the model would count into
# every arc of the clock ports.
set in [open build/handoff/ndpsync.sdc]
set out [open build/handoff/ndpsync_model.sdc w]
foreach line [split [read $in] \n] {
    if {![string match set_driving_cell* $line]} { puts $out $line }
}
close $in
close $out
