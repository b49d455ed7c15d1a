source flow/setup.tcl
source flow/clock.tcl
set clock_tree_built 1
load_stage 6_3_route {slow fast}
# Threshold swaps are allowed here alone: the ECO repairs a few failing paths on extracted wires, where a swap
# beats a buffer and the cells that it swaps stay few.
set_opt_config -keep_sizing_vt 0
run_hook repair_effort

# routed timing and markers
proc routed_figures {tag} {
    global build_dir platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/$tag.spef
    read_spef $build_dir/$tag.spef
    # The port budgets count from the register nearest the mean clock arrival, which the SDC picks when it is
    # read. The pads and taps of each round move that mean, so the SDC is read again on the new wires, as
    # sign-off reads it on the final layout.
    read_sdc $::func_sdc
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
# those registers launch and the hold slack at their data inputs allow, and no later than capture_spread_limit
# after the earliest core_clk register. Hold on the scan inputs is left to the hold repair that follows, whose
# buffers there cost no functional path. Port-register groups are left to the port steering, since the port
# budgets count from the mean latency. With alone 1, for the few ends that are still short after the late
# repairs, groups are not delayed; the failing registers that are no port registers get the delay instead,
# one clock net at a time, under the same bounds counted on those registers alone, with the register spread
# target itself as the bound, since only the pads' own nets are routed after them.
proc plan_capture_skew {margin {alone 0}} {
    global hold_margin capture_spread_limit register_spread_target clock_pad_step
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
    set core {}
    foreach pin [register_clock_pins core_clk] {
        dict set core [get_full_name [get_cells -of_objects $pin]] [clock_arrival $pin slow]
    }
    set earliest [tcl::mathfunc::min {*}[dict values $core]]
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
    set singles {}
    dict for {key want} $needed {
        set names [dict get $members $key]
        set port 0
        foreach name $names { if {[dict exists $ports $name]} { set port 1 } }
        lassign [register_slacks $names] launch hold
        set delay [expr {min($want, $launch - $margin, $hold - $hold_margin)}]
        foreach name $names {
            if {[dict exists $core $name]} {
                set delay [expr {min($delay, $earliest + $capture_spread_limit - [dict get $core $name])}]
            }
        }
        if {!$alone} {
            puts [format "capture skew %s: %d registers, %.1f ps wanted, launch slack %.1f ps, hold slack %.1f ps%s" \
                $key [llength $names] $want $launch $hold [expr {$port ? ", port registers, left" : ""}]]
            if {!$port && $delay >= $clock_pad_step / 2.0} { lappend plan [list [list $key]] $delay }
            continue
        }
        foreach name $names {
            if {![dict exists $failing $name] || [dict exists $ports $name]} continue
            lassign [register_slacks [list $name]] launch hold
            set limit [expr {min($launch - $margin, $hold - $hold_margin)}]
            if {[dict exists $core $name]} {
                set limit [expr {min($limit, $earliest + $register_spread_target - [dict get $core $name])}]
            }
            set want [expr {$margin - [dict get $failing $name]}]
            if {$limit < $want} continue
            set net [[[[block] findInst $name] findITerm CLK] getNet]
            dict lappend singles [$net getName] [list $name/CLK $want $limit]
        }
    }
    dict for {net registers} $singles {
        set pins [lmap register $registers { lindex $register 0 }]
        set want [tcl::mathfunc::max {*}[lmap register $registers { lindex $register 1 }]]
        set limit [tcl::mathfunc::min {*}[lmap register $registers { lindex $register 2 }]]
        if {$limit < $want} continue
        puts [format "capture skew %s: %d registers alone, %.1f ps wanted, at most %.1f ps" $net [llength $pins] $want $limit]
        lappend plan [list $pins $limit] $want
    }
    return $plan
}

# The plan's entries are lists of pins that take one delay together, with the most that they may take where
# that differs from the delay.
proc apply_capture_skew {plan} {
    set stages 0
    foreach {entry delay} $plan {
        lassign $entry pins limit
        set iterms [lmap key $pins {
            regexp {^(.*)/([^/]+)$} $key -> inst pin
            pad_site [[block] findInst $inst] $pin
        }]
        set added [pad_clock $iterms $delay slow "" $limit]
        puts [format "capture skew %s: %.1f ps, %d buffers" [lindex $pins 0] $delay $added]
        incr stages $added
    }
    return $stages
}

# Hold buffers beyond the need: the hold repair runs on global-route estimates, which at the fast corner read
# hold slack worse than extraction does, and the tree, the port budgets and the clock pads move after it. On
# extracted wires, a chain of hold buffers whose ends all keep more hold slack than the margin, a guard and one
# step per buffer loses so many buffers, counted from its end.
proc plan_hold_trim {} {
    global hold_margin hold_trim_guard
    set plan {}
    foreach inst [[block] getInsts] {
        if {![regexp {^hold\d+$} [$inst getName]]} continue
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [regexp {^hold\d+$} [[$driver getInst] getName]]} continue
        set chain [list $inst]
        while 1 {
            set loads {}
            foreach iterm [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
            if {[llength $loads] == 1 && [regexp {^hold\d+$} [[[lindex $loads 0] getInst] getName]]} {
                lappend chain [[lindex $loads 0] getInst]
                continue
            }
            break
        }
        set worst ""
        foreach iterm $loads {
            set slack [get_property [iterm_pin $iterm] slack_min]
            if {$slack eq "" || $slack eq "INF"} continue
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        if {$worst eq ""} continue
        # from the chain's end, each buffer's own delay on extracted wires, input to output at the fast corner
        set spare [expr {$worst - $hold_margin - $hold_trim_guard}]
        foreach inst [lreverse $chain] {
            set delay [expr {[get_property [iterm_pin [$inst findITerm Y]] arrival_min] - [get_property [iterm_pin [$inst findITerm A]] arrival_min]}]
            if {$delay > $spare} break
            set spare [expr {$spare - $delay}]
            lappend plan $inst
        }
    }
    return $plan
}

# Takes the planned buffers out; returns the nets that now need a route.
proc apply_hold_trim {plan} {
    set touched {}
    foreach inst $plan {
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        dict set touched [$input getName] 1
    }
    # a net that a later removal destroyed is gone from the list
    return [lmap name [dict keys $touched] { if {[[block] findNet $name] eq "NULL"} continue; set name }]
}

# Master and place of every cell, to find after a change the nets whose pins changed or moved.
proc cell_places {} {
    set places {}
    foreach inst [[block] getInsts] { dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]] }
    return $places
}

proc changed_nets {before} {
    set touched {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
        }
    }
    return [dict keys $touched]
}

# A new route of the given nets, which ends the incremental global route, and fill and supplies again.
proc reroute {nets tag} {
    global build_dir fill_cells
    foreach name $nets {
        set net [[block] findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/6_4_eco_${tag}_route_drc.rpt -verbose 1
    run_hook eco_route
    filler_placement $fill_cells
    global_connect
    check_placement
}

# One round: clock pads where extraction shows an early edge, timing repair, and a new route of the nets
# whose pins changed. Markers between supply wires alone are left to the sign-off decks.
proc eco_round {round} {
    global hold_margin macro_clock_offset clock_pad_step port_skew_target eco_setup_margin late_repair_options \
        early_group_threshold
    lassign [routed_figures 6_4_eco_$round] setup hold markers
    set before [cell_places]
    set skew [plan_capture_skew $eco_setup_margin]
    set pads [pad_early_groups core_clk slow $early_group_threshold $eco_setup_margin]
    incr pads [steer_macros $macro_clock_offset fast $clock_pad_step 1 early]
    foreach clock {core_clk reg_clk} { incr pads [steer_port_registers $clock slow $port_skew_target 1 early] }
    incr pads [apply_capture_skew $skew]
    set short [expr {$setup < 0}]
    if {!$pads && !$short && $hold >= 0 && $markers == 0} { return 0 }

    remove_fillers
    global_route -start_incremental
    estimate_parasitics -global_routing
    if {$pads || $short} { repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 {*}$late_repair_options }
    if {$pads || $hold < 0} { repair_hold }
    detailed_placement
    set touched [changed_nets $before]
    puts "eco round $round: $pads clock pads and taps, [llength $touched] nets rerouted"
    reroute $touched $round
    return 1
}

set rounds 0
while {$rounds < $eco_rounds && [eco_round $rounds]} { incr rounds }
puts "eco: $rounds rounds"

# tap buffers apart, ahead of the trim and restore that time them on their new wires
set before [cell_places]
remove_fillers
global_route -start_incremental
spread_taps
set nets [changed_nets $before]
puts "eco: [llength $nets] nets rerouted after the tap moves"
reroute $nets spread

# hold buffers in excess, after the last repair: no hold repair follows, since on global-route estimates it
# would put them back
lassign [routed_figures 6_4_eco_trim] setup hold markers
set trim [plan_hold_trim]
if {[llength $trim]} {
    remove_fillers
    global_route -start_incremental
    set trimmed [apply_hold_trim $trim]
    puts "eco: [llength $trim] hold buffers taken out, [llength $trimmed] nets rerouted"
    reroute $trimmed trim

    # ends that the trim left under the margin on extracted wires get delay cells back, in a few passes, since
    # a cell ahead of an end mends only the paths through its pin
    lassign [routed_figures 6_4_eco_restore] setup hold markers
    set pass 0
    while {$hold < $hold_margin && $pass < $hold_restore_passes} {
        set text ""
        with_output_to_variable text {report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $hold_margin -format end -digits 2}
        set pins {}
        foreach line [split $text \n] {
            if {[regexp {^\s*(\S+/\S+)\s+\(\S+\)\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+) \((?:VIOLATED|MET)\)} $line -> pin slack]} {
                lappend pins $pin $slack
            }
        }

        # Each delay cell goes on the latest input of the end's worst hold path whose setup slack covers the
        # cell, since a cell at a register input that a long path also reaches costs that path its delay.
        set sites {}
        set moved 0
        foreach {pin slack} $pins {
            set site $pin
            set path_end [lindex [find_timing_paths -path_delay min -to [get_pins $pin] -group_path_count 1] 0]
            if {$path_end ne ""} {
                foreach point [lreverse [lrange [get_property $path_end points] 1 end-1]] {
                    set point_pin [get_property $point pin]
                    if {[get_property $point_pin direction] ne "input"} continue
                    set setup [get_property $point_pin slack_max]
                    if {$setup ne "" && $setup ne "INF" && $setup >= $eco_setup_margin + $hold_site_setup} {
                        set site [get_full_name $point_pin]
                        break
                    }
                }
            }
            if {$site ne $pin} { incr moved }
            if {![dict exists $sites $site] || $slack < [dict get $sites $site]} { dict set sites $site $slack }
        }

        set before [cell_places]
        remove_fillers
        global_route -start_incremental
        dict for {site slack} $sites {
            set cell [lindex $hold_delay_cells [expr {$hold_margin - $slack > 12 ? 1 : 0}]]
            insert_buffer -buffer_cell $cell -load_pins [get_pins $site] -buffer_name hold_restore -net_name hold_restore
        }
        detailed_placement
        set nets [changed_nets $before]
        incr pass
        puts [format "eco: restore pass %d: ends under the hold margin %d, delay cells %d, ahead of their end %d" \
            $pass [expr {[llength $pins] / 2}] [dict size $sites] $moved]
        reroute $nets restore_$pass
        lassign [routed_figures 6_4_eco_restore_$pass] setup hold markers
    }
}

# setup ends that the trim and the restore left short get a setup repair alone, since a hold repair on
# global-route estimates would put the trimmed buffers back
set pass 0
while {$setup < 0 && $pass < $late_setup_passes} {
    set before [cell_places]
    remove_fillers
    global_route -start_incremental
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 {*}$late_repair_options
    detailed_placement
    set nets [changed_nets $before]
    incr pass
    puts "eco: late setup pass $pass, [llength $nets] nets rerouted"
    reroute $nets late_$pass
    lassign [routed_figures 6_4_eco_late_$pass] setup hold markers
}

# Ends still short after the late setup passes: their capture registers alone take a clock pad where their own
# slacks allow.
if {$setup < 0} {
    set before [cell_places]
    remove_fillers
    global_route -start_incremental
    set pads [apply_capture_skew [plan_capture_skew $eco_setup_margin 1]]
    detailed_placement
    set nets [changed_nets $before]
    puts "eco: capture pads alone, $pads buffers, [llength $nets] nets rerouted"
    reroute $nets alone
    lassign [routed_figures 6_4_eco_alone] setup hold markers
}

# Ends still short on extracted wires, which the estimates of the setup repair read within its margin: the
# slowest cell of each such end's worst path whose master has an SLVT twin that synthesis may use takes it.
# A twin has the same outline and pins, so no wire changes; growing the repair's margin to cover such ends
# instead would repair many ends that extraction reads as met.
proc faster_twin {inst} {
    global dont_use_cells
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} { return "" }
    foreach pattern $dont_use_cells { if {[string match $pattern $twin]} { return "" } }
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL"} { return "" }
    return $master
}

set pass 0
while {$setup < 0 && $pass < $late_setup_passes} {
    set swaps {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
        set best ""
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                set inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
                if {$inst eq "NULL"} { set previous $arrival; continue }
                set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
                set twin [faster_twin $inst]
                if {$twin ne "" && $net ne "NULL" && [$net getSigType] ne "CLOCK" \
                        && ($best eq "" || $arrival - $previous > [lindex $best 2])} {
                    set best [list $inst $twin [expr {$arrival - $previous}]]
                }
            }
            set previous $arrival
        }
        if {$best eq ""} continue
        lassign $best inst twin
        if {[dict exists $swaps [$inst getName]]} continue
        dict set swaps [$inst getName] [$twin getName]
        $inst swapMaster $twin
    }
    incr pass
    puts "eco: threshold swap pass $pass, [dict size $swaps] cells: $swaps"
    if {![dict size $swaps]} break
    lassign [routed_figures 6_4_eco_swap_$pass] setup hold markers
}

# final figures
routed_figures 6_final
report_timing_classes $build_dir/reports/6_final_timing.rpt
save_stage 6_final
write_verilog $build_dir/6_final.v
