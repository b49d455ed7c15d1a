source flow/setup.tcl
set corner $::env(HANDOFF_CORNER)
load_stage 6_final $corner 0
read_sdc build/handoff/ndpsync_model.sdc
source $platform_dir/setRC.tcl
read_spef $build_dir/6_final.spef

# one corner in the session, so that no other corner's delays reach the view
write_timing_model -library_name ndpsync_$corner build/handoff/ndpsync_$corner.lib
