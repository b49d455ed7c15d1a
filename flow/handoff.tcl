source flow/setup.tcl
set mode $::env(HANDOFF_MODE)
set handoff build/handoff
file mkdir $handoff

# The budgets come out as numbers against a register clock pin only once the tree counts as built.
set clock_tree_built 1
load_stage 6_final slow 0
read_spef $build_dir/6_final.spef
read_sdc constraints/$mode.sdc

set sdc $handoff/ndpsync_$mode.sdc
write_sdc -map_hpins $sdc

# The mode files source a helper under /opt that the top does not have, so no line of the written file
# may name a folder of this machine.
set in [open $sdc]
set text [read $in]
close $in
set number 0
foreach line [split $text \n] {
    incr number
    if {[regexp {(^|[\s\{\["'=])/(opt|work|var|tmp)\M} $line]} {
        file delete $sdc
        error "$sdc line $number names a path of this machine: $line"
    }
}

if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $handoff/ndpsync.lef

    # The timing views are written from a copy without the driving cells, which the model would count
    # into every arc of the clock ports.
    set out [open $build_dir/ndpsync_model.sdc w]
    foreach line [split $text \n] {
        if {![string match set_driving_cell* $line]} { puts $out $line }
    }
    close $out
}
