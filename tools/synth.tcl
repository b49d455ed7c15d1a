# gatesyn script: gatesyn tools/synth.tcl OUT_DIR SDC THREADS RTL_FILES..
lassign $argv out_dir sdc threads
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count $threads

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

# slow corner, LVT first so that it sets the flops
set libs {}
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libs $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram7_128x64.lib
read_liberty {*}$libs

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef_dir/fakeram7_256x256.lef $lef_dir/fakeram7_128x64.lef]

# DFFHQx4 has no scan twin; sequential cells and clock gates stay LVT
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* *DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL
    ICG*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# With SYNTH_UNITS set, the cells are grouped by module after a flat optimisation, so that they can be
# counted by unit; that netlist is for the count only.
set by_unit [info exists ::env(SYNTH_UNITS)]
if {$by_unit} { set_keep_hierarchy -all -across }

# registers keep their names and polarity for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_layout_estimate -figures {leak_price 0.15}

read_rtl -top ndpsync {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist {*}[expr {$by_unit ? {-flat -paths} : {}}] $out_dir/ndpsync.v
