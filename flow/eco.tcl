source flow/setup.tcl
source flow/clock.tcl
set clock_tree_built 1
load_stage 6_3_route {slow fast}
set_opt_config -keep_sizing_vt 1
run_hook repair_effort

# routed timing and markers
proc routed_figures {tag} {
    global build_dir platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/$tag.spef
    read_spef $build_dir/$tag.spef
    set ::marker_report $build_dir/reports/${tag}_drc.rpt
    run_hook router_markers
    set markers 0
    set file [open $build_dir/reports/${tag}_drc.rpt]
    foreach block [split [regsub -all {violation type:} [read $file] "\x01"] "\x01"] {
        if {[regexp {srcs:(.*)} $block -> sources] && [regexp {net:(?!VDD\M|VSS\M)|inst:|PIN/} $sources]} { incr markers }
    }
    close $file
    set figures [list [sta::worst_slack -max] [sta::worst_slack -min] $markers]
    puts [format "%s: setup %.1f ps, hold %.1f ps, %d signal markers" $tag {*}$figures]
    return $figures
}

# One round: clock pads where extraction shows an early edge, timing repair, and a new route of the nets
# whose pins changed. Markers between supply wires alone are left to the sign-off decks.
proc eco_round {round} {
    global build_dir fill_cells hold_margin macro_clock_offset clock_pad_step port_skew_target
    lassign [routed_figures 6_4_eco_$round] setup hold markers
    set before {}
    foreach inst [[block] getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set pads [steer_macros $macro_clock_offset fast $clock_pad_step 1 early]
    foreach clock {core_clk reg_clk} { incr pads [steer_port_registers $clock slow $port_skew_target 1 early] }
    if {!$pads && $setup >= 0 && $hold >= 0 && $markers == 0} { return 0 }

    remove_fillers
    global_route -start_incremental
    estimate_parasitics -global_routing
    if {$pads || $setup < 0} { repair_timing -setup -repair_tns 100 }
    if {$pads || $hold < 0} { repair_timing -hold -hold_margin $hold_margin }
    detailed_placement
    set touched {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
        }
    }
    foreach name [dict keys $touched] {
        set wire [[[block] findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco round $round: $pads clock pads, [dict size $touched] nets rerouted"
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/6_4_eco_${round}_route_drc.rpt -verbose 1
    run_hook eco_route
    filler_placement $fill_cells
    global_connect
    check_placement
    return 1
}

set rounds 0
while {$rounds < $eco_rounds && [eco_round $rounds]} { incr rounds }
puts "eco: $rounds rounds"

# final figures
routed_figures 6_final
report_timing_classes $build_dir/reports/6_final_timing.rpt
save_stage 6_final
write_verilog $build_dir/6_final.v
