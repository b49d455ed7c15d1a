source flow/settings.tcl
set_thread_count $threads

# The macros have a typical view only, which both corners take.
proc read_kit {{corners slow}} {
    global tech_lef cell_lefs macro_masters slow_libs typical_libs fast_libs platform_dir
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }
    if {$corners eq "slow"} {
        foreach lib $slow_libs { read_liberty $lib }
        foreach master $macro_masters { read_liberty $platform_dir/lib/NLDM/$master.lib }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [set ${corner}_libs] { read_liberty -corner $corner $lib }
        foreach master $macro_masters { read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib }
    }
}

proc read_constraints {} {
    global func_sdc platform_dir dont_use_cells
    read_sdc $func_sdc
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
}

proc load_stage {name {corners slow} {constraints 1}} {
    global build_dir signal_layers clock_layers
    read_kit $corners
    read_db $build_dir/$name.odb
    if {$constraints} { read_constraints }
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# settings and reports that only the router offers, from the hooks folder, in the global scope
proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}

proc save_stage {name} {
    global build_dir
    run_hook $name
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

# options of the setup repair after placement, from the router's hook where it has one
set late_repair_options {}
run_hook late_repair_options

# Hold repair may take the kit's delay cells, which the platform's exclusion of *xp* cells bars elsewhere: one
# delay cell stands for several buffers.
proc repair_hold {} {
    global hold_margin hold_delay_cells
    set cells [get_lib_cells $hold_delay_cells]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $cells
}

proc block {} { ord::get_db_block }

proc microns {value} { expr {round($value * [[block] getDbUnitsPerMicron])} }

proc to_microns {value} { expr {double($value) / [[block] getDbUnitsPerMicron]} }

# blocks found by master, so that renamed hierarchy still resolves
proc macros_of {master} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc pair_index {inst} {
    if {![regexp {g_pair\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        error "[$inst getName] belongs to no symbol bank pair"
    }
    return $index
}

# Every combinational cell behind a bank's read data, up to the first register, joins the bank's pair
# channel. Synthesis names the pair multiplexer and lane select flat, and repair buffers join no group,
# so this goes by connectivity and runs again after each repair.
proc group_read_cones {} {
    set moved 0
    foreach macro [macros_of fakeram7_256x256] {
        set group [[block] findGroup pair_channel_[pair_index $macro]]
        set nets {}
        foreach iterm [$macro getITerms] {
            if {[string match rd_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        set seen {}
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [$master isSequential] || [dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                if {[$inst getGroup] ne $group} {
                    if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
                    $group addInst $inst
                    incr moved
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    puts "read cones: $moved cells joined their pair channel"
}

proc append_text {file text} {
    set out [open $file a]
    puts $out $text
    close $out
}

# worst setup paths by class, as endpoint lists with the first paths in full
proc timing_classes {} {
    set core_flops [all_registers -clock core_clk]
    set reg_flops [all_registers -clock reg_clk]
    set macros [get_cells -filter "ref_name =~ fakeram7_*"]
    set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
    set macro_inputs [get_pins -of_objects $macros -filter "direction == input && name != clk"]
    list \
        core_clk_registers [list -from $core_flops -to $core_flops] \
        reg_clk_registers [list -from $reg_flops -to $reg_flops] \
        core_clk_to_reg_clk [list -from [get_clocks core_clk] -to [get_clocks reg_clk]] \
        reg_clk_to_core_clk [list -from [get_clocks reg_clk] -to [get_clocks core_clk]] \
        from_inputs [list -from [all_inputs]] \
        to_outputs [list -to [all_outputs]] \
        macro_reads [list -through $macro_outputs] \
        macro_writes [list -to $macro_inputs]
}

proc report_timing_classes {file} {
    file mkdir [file dirname $file]
    set out [open $file w]
    puts $out [format "setup wns %.1f tns %.1f, hold wns %.1f (ps)" \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
    puts $out [format "%-22s %10s %8s" class worst_ps failing]
    set details {}
    foreach {label options} [timing_classes] {
        set text ""
        with_output_to_variable text {report_checks -path_delay max {*}$options -format end -group_path_count 1000 \
            -endpoint_path_count 1 -digits 1}
        set slacks {}
        foreach line [split $text \n] {
            if {[regexp {(-?[\d.]+) \((MET|VIOLATED)\)$} [string trim $line] -> slack]} { lappend slacks $slack }
        }
        set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
        set failing [llength [lmap slack $slacks {if {$slack < 0} {set slack} else continue}]]
        puts $out [format "%-22s %10s %8d" $label $worst $failing]
        lappend details $label $options
    }
    close $out
    foreach {label options} $details {
        append_text $file "\n== $label"
        report_checks -path_delay max {*}$options -group_path_count 3 -sort_by_slack -format full_clock_expanded \
            -fields {fanout capacitance slew} -digits 1 >> $file
    }
}

# Scan inputs are untimed in functional mode because scan_en is held at 0, so they are left out here, as
# are the address inputs that the register map never reads.
proc check_constrained {} {
    set text ""
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock}
    set faults [lmap line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string match */SI $line] || [string match Warning:* $line]} continue
        # spare flops, clock tied low until a fix wires them in
        if {[string match spare_*_flop_* $line]} continue
        set port [[block] findBTerm $line]
        if {$port ne "NULL" && [llength [[$port getNet] getITerms]] == 0} continue
        set line
    }]
    if {[llength $faults]} {
        error "unconstrained or unclocked: [llength $faults], first [lrange $faults 0 9]"
    }
}

proc check_supplies {} {
    foreach net {VDD VSS} { check_power_grid -net $net }
    set open 0
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
        }
    }
    if {$open} { error "$open supply pins are not connected" }
}

proc check_macros {} {
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [[block] getCoreArea]
    set boxes {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "$name is not fixed" }
        foreach value [list [$box xMin] [$box yMin]] {
            if {$value % $grid} { error "$name is off the manufacturing grid" }
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
                || [$box yMax] > [$core yMax]} {
            error "$name lies outside the core"
        }
        set wanted [expr {[string match *u_bank_a* $name] ? "MY" : "R0"}]
        if {[$inst getOrient] ne $wanted} { error "$name is [$inst getOrient], not $wanted" }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] \
                    && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# Static drop at the slow corner, with the macros' planned power. Every net is taken to toggle in a fifth
# of the cycles, because propagated activity runs away through the adder trees. Before the clock tree a
# clock gate is charged with its whole gated net, so each gate gets a flat 50 uW instead. M8 and M9 get
# the extraction rules' resistance, since the kit gives them none and the analysis stops without it.
proc report_supply_drop {file} {
    global macro_power supply_voltage drop_limit
    set_power_activity -global -activity 0.2
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    foreach inst [[block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $macro_power $master]} {
            set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
        } elseif {[string match ICG* $master]} {
            set_pdnsim_inst_power -inst [$inst getName] -power 50e-6
        }
    }
    file mkdir [file dirname $file]
    set out [open $file w]
    foreach net {VDD VSS} {
        set text ""
        with_output_to_variable text {analyze_power_grid -net $net -source_type STRAPS \
            -voltage_file [file rootname $file].$net.csv}
        regexp {Worstcase IR drop: (\S+)} $text -> worst
        regexp {Average IR drop  : (\S+)} $text -> mean
        puts $out [format "%s worst %.1f mV (%.2f%%), mean %.2f mV, limit %.1f mV" $net [expr {$worst * 1e3}] \
            [expr {100 * $worst / $supply_voltage}] [expr {$mean * 1e3}] [expr {$drop_limit * $supply_voltage * 1e3}]]
    }
    close $out
}
