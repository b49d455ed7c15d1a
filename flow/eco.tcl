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

# Useful skew on extracted wires: where setup fails, the clock entry of the capture registers (their clock
# gate or leaf buffer) gets a delay to a margin above zero, no more than the setup slack of the paths that
# those registers launch and the hold slack at their data inputs allow. Hold on the scan inputs is left to
# the hold repair that follows, whose buffers there cost no functional path. Port-register groups are left to the
# port steering, since the port budgets count from the mean latency.
proc plan_capture_skew {margin} {
    global hold_margin
    set text ""
    with_output_to_variable text {report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 \
        -slack_max 0 -format end -digits 2}
    set failing {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)/\S+(?:\s+\(\S+\))?\s+[-\d.]+\s+[-\d.]+\s+(-[\d.]+) \(VIOLATED\)} $line -> register slack]} {
            dict set failing $register $slack
        }
    }
    if {![dict size $failing]} { return {} }
    set ports {}
    foreach clock {core_clk reg_clk} {
        foreach pin [port_register_pins $clock] { dict set ports [get_full_name [get_cells -of_objects $pin]] 1 }
    }
    set members {}
    set needed {}
    foreach clock {core_clk reg_clk} {
        foreach pin [register_clock_pins $clock] {
            set name [get_full_name [get_cells -of_objects $pin]]
            set entry [clock_entry [[block] findITerm [get_full_name $pin]] $clock]
            if {$entry eq ""} continue
            set key [get_full_name_of $entry]
            dict lappend members $key $name
            if {[dict exists $failing $name]} {
                set want [expr {$margin - [dict get $failing $name]}]
                if {![dict exists $needed $key] || $want > [dict get $needed $key]} { dict set needed $key $want }
            }
        }
    }
    set plan {}
    dict for {key want} $needed {
        set names [dict get $members $key]
        set launch 1e9
        set hold 1e9
        set port 0
        foreach name $names {
            if {[dict exists $ports $name]} { set port 1 }
            set inst [[block] findInst $name]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
                set pin [iterm_pin $iterm]
                if {[$iterm isOutputSignal]} {
                    set slack [get_property $pin slack_max]
                    if {$slack ne "" && $slack < $launch} { set launch $slack }
                } elseif {[[$iterm getMTerm] getName] ni {CLK SI SE}} {
                    set slack [get_property $pin slack_min]
                    if {$slack ne "" && $slack < $hold} { set hold $slack }
                }
            }
        }
        set delay [expr {min($want, $launch - $margin, $hold - $hold_margin)}]
        puts [format "capture skew %s: %d registers, %.1f ps wanted, launch slack %.1f ps, hold slack %.1f ps%s" \
            $key [llength $names] $want $launch $hold [expr {$port ? ", port registers, left" : ""}]]
        if {$port || $delay < $::clock_pad_step / 2.0} continue
        lappend plan $key $delay
    }
    return $plan
}

proc apply_capture_skew {plan} {
    set stages 0
    foreach {key delay} $plan {
        lassign [split $key /] inst pin
        set added [pad_clock [list [[[block] findInst $inst] findITerm $pin]] $delay slow]
        puts [format "capture skew %s: %.1f ps, %d buffers" $key $delay $added]
        incr stages $added
    }
    return $stages
}

# One round: clock pads where extraction shows an early edge, timing repair, and a new route of the nets
# whose pins changed. Markers between supply wires alone are left to the sign-off decks.
proc eco_round {round} {
    global build_dir fill_cells hold_margin macro_clock_offset clock_pad_step port_skew_target eco_setup_margin
    lassign [routed_figures 6_4_eco_$round] setup hold markers
    set before {}
    foreach inst [[block] getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set skew [plan_capture_skew $eco_setup_margin]
    set pads [steer_macros $macro_clock_offset fast $clock_pad_step 1 early]
    foreach clock {core_clk reg_clk} { incr pads [steer_port_registers $clock slow $port_skew_target 1 early] }
    incr pads [apply_capture_skew $skew]
    set short [expr {$setup < 0}]
    if {!$pads && !$short && $hold >= 0 && $markers == 0} { return 0 }

    remove_fillers
    global_route -start_incremental
    estimate_parasitics -global_routing
    if {$pads || $short} { repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 }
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
