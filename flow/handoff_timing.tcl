source flow/setup.tcl
set corner $::env(HANDOFF_CORNER)
load_stage 6_final $corner 0
read_sdc $build_dir/ndpsync_model.sdc
source $platform_dir/setRC.tcl
read_spef $build_dir/6_final.spef

# one corner in the session, so that no other corner's delays reach the view
set lib build/handoff/ndpsync_$corner.lib
write_timing_model -library_name ndpsync_$corner $lib

# The model writes a cell area well below the die area. The top budgets a hard block at its outline,
# so the die area is written in its place.
set die [[block] getDieArea]
set area [format %.4f [expr {[to_microns [$die dx]] * [to_microns [$die dy]]}]]
set in [open $lib]
set text [read $in]
close $in
if {![regsub {(\n  cell \("ndpsync"\) \{\n    area : )[0-9.]+;} $text "\\1$area;" text]} {
    error "$lib has no area line in cell ndpsync"
}
set out [open $lib w]
puts -nonewline $out $text
close $out
