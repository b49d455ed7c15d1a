# rising-edge clock arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
    set text ""
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] ($corner)"
    }
    expr {($early + $late) / 2}
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# register clock pins of a clock; macros and clock gates are left out, as the port budgets do
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fakeram7_* $master] || [string match ICG* $master]} continue
        lappend pins $pin
    }
    return $pins
}

proc mean_latency {pins corner} {
    mean [lmap pin $pins {clock_arrival $pin $corner}]
}

proc iterm_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    list $x $y
}

proc clock_pins_of_group {group} {
    set pins {}
    foreach inst [$group getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} { lappend pins [iterm_pin $clock] }
    }
    return $pins
}

# worst rising or falling slew at one pin
proc pin_slew {pin corner} {
    set worst 0.0
    set text ""
    with_output_to_variable text {report_slews -scenes $corner -digits 2 $pin}
    foreach value [regexp -all -inline {\d+\.\d+} $text] { set worst [expr {max($worst, $value)}] }
    return $worst
}


# registers on the paths of the functional ports, by clock
proc port_register_pins {clock} {
    set inputs [lmap port [all_inputs] {
        if {[get_name $port] in {core_clk reg_clk scan_en scan_mode}} continue
        set port
    }]
    set cells {}
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
            [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        dict set cells [get_full_name $cell] 1
    }
    lmap pin [register_clock_pins $clock] {
        if {![dict exists $cells [get_full_name [get_cells -of_objects $pin]]]} continue
        set pin
    }
}

proc report_clock_tree {file corners} {
    global macro_clock_offset
    file mkdir [file dirname $file]
    set out [open $file w]
    puts $out [format "%-8s %-8s %10s %10s %10s %10s %12s" clock corner mean_ps min_ps max_ps ports_ps port_regs]
    foreach clock {core_clk reg_clk} {
        set pins [register_clock_pins $clock]
        set ports [port_register_pins $clock]
        foreach corner $corners {
            set times [lmap pin $pins {clock_arrival $pin $corner}]
            set middle [mean $times]
            set spread 0.0
            foreach pin $ports { set spread [expr {max($spread, abs([clock_arrival $pin $corner] - $middle))}] }
            puts $out [format "%-8s %-8s %10.1f %10.1f %10.1f %10.1f %12d" $clock $corner $middle \
                [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $spread [llength $ports]]
        }
    }
    puts $out ""
    puts $out [format "%-40s %-8s %10s %10s %10s %10s" macro corner clock_ps flops_ps offset_ps slew_ps]
    foreach corner $corners { dict set macro_worst $corner 0.0 }
    foreach macro [concat [macros_of fakeram7_256x256] [macros_of fakeram7_128x64]] {
        set group [expr {[string match g_pair* [$macro getName]] ? [[block] findGroup pair_channel_[pair_index $macro]] : ""}]
        foreach corner $corners {
            set clock [clock_arrival [iterm_pin [$macro findITerm clk]] $corner]
            if {$group ne ""} {
                set flops [mean_latency [clock_pins_of_group $group] $corner]
            } else {
                set flops [mean_latency [register_clock_pins core_clk] $corner]
            }
            set slew [pin_slew [iterm_pin [$macro findITerm clk]] $corner]
            dict set macro_worst $corner [expr {max([dict get $macro_worst $corner], $slew)}]
            puts $out [format "%-40s %-8s %10.1f %10.1f %10.1f %10.1f" [$macro getName] $corner $clock $flops \
                [expr {$flops - $clock}] $slew]
        }
    }
    puts $out ""
    foreach corner $corners {
        set registers 0.0
        foreach pin [register_clock_pins core_clk] { set registers [expr {max($registers, [pin_slew $pin $corner])}] }
        foreach pin [register_clock_pins reg_clk] { set registers [expr {max($registers, [pin_slew $pin $corner])}] }
        puts $out [format "worst register clock pin slew at %s: %.1f ps" $corner $registers]
        puts $out [format "worst macro clock pin slew at %s: %.1f ps" $corner [dict get $macro_worst $corner]]
    }
    close $out
}

# nets of a clock's ungated tree on the way from a clock pin back to the port, lowest first
proc ungated_ancestors {iterm clock} {
    set found {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[string match clknet_*_$clock [$net getName]]} { lappend found $net }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} { set input [[$driver getInst] findITerm CLK] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $found
}

# input pin of the cell that takes a register's clock from the ungated tree
proc clock_entry {iterm clock} {
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set name [[$input getNet] getName]
        if {$name eq $clock || [string match clknet_*_$clock $name]} { return $input }
        set net [$input getNet]
    }
    return ""
}

# moves a clock entry to the ungated net above it whose edge comes closest to shift earlier; with
# no_later, to the lowest one that is at least that early
proc retap {entry clock shift corner {no_later 0}} {
    set driver [[$entry getNet] getFirstOutput]
    set wanted [expr {[clock_arrival [iterm_pin $driver] $corner] - $shift}]
    set best ""
    foreach net [ungated_ancestors $entry $clock] {
        set arrival [clock_arrival [iterm_pin [$net getFirstOutput]] $corner]
        if {$no_later} {
            if {$arrival <= $wanted && ($best eq "" || $arrival > [lindex $best 1])} { set best [list $net $arrival] }
        } elseif {$best eq "" || abs($arrival - $wanted) < abs([lindex $best 1] - $wanted)} {
            set best [list $net $arrival]
        }
    }
    if {$best eq ""} { return [list [[$entry getNet] getName] [clock_arrival [iterm_pin $driver] $corner] $wanted] }
    lassign $best net arrival
    $entry disconnect
    $entry connect $net
    return [list [$net getName] $arrival $wanted]
}

# Feeds a clock entry from a higher net of its branch through a tap buffer of its own that stands beside the
# driver of the net it taps, so that the tapped net takes one pin and no long wire: tapped directly, the wire
# loaded the upper nets and delayed the branches below them. A wire longer than tap_wire_reach is cut into
# equal lengths by relay buffers (named after the tap), since a wire's delay grows with the square of its
# length and its slow edge raises the short-circuit current of the cell at its end. Where the entry already
# has a tap (the entry's cell is one, or its net's driver is one), that tap is moved to the new net and beside
# its driver, and its relays are laid again, so that taps never stand in series. Each net above the tap's
# input is priced at its driver's arrival plus tap_cost to the pin that the tap feeds, and the one that comes
# closest to shift earlier wins, if it comes closer to that than the entry stands now by half a clock pad
# step at least. With pads_follow 1, the latest net that is not later than that by more than half a pad
# step, nor earlier by more than tap_overshoot, wins first, since clock pads then take up what is left.
# Returns the net, its priced arrival and the wanted arrival; the net is empty where nothing changed.
proc retap_isolated {entry clock shift corner {prefix macro_tap} {pads_follow 0}} {
    global macro_clock_buffer clock_pad_step tap_overshoot
    set tap ""
    set driver [[$entry getNet] getFirstOutput]
    if {[is_tap [$entry getInst]]} {
        set tap [tap_head [$entry getInst]]
    } elseif {$driver ne "NULL" && [is_tap [$driver getInst]]} {
        set tap [tap_head [$driver getInst]]
    }
    set load $entry
    set relays {}
    if {$tap ne ""} {
        lassign [tap_load $tap] load relays
        set entry [$tap findITerm A]
    }
    set now [clock_arrival [iterm_pin $load] $corner]
    set wanted [expr {$now - $shift}]
    lassign [iterm_location $load] load_x load_y
    set best ""
    set below ""
    foreach net [ungated_ancestors $entry $clock] {
        if {[$net getName] eq [[$entry getNet] getName]} continue
        set source [$net getFirstOutput]
        lassign [iterm_location $source] x y
        set arrival [expr {[clock_arrival [iterm_pin $source] $corner] + [tap_cost $x $y $load_x $load_y $corner]}]
        if {$arrival <= $wanted + $clock_pad_step / 2.0 && $arrival >= $wanted - $tap_overshoot \
                && ($below eq "" || $arrival > [lindex $below 1])} {
            set below [list $net $arrival]
        }
        if {abs($arrival - $wanted) > $shift - $clock_pad_step / 2.0} continue
        if {$best eq "" || abs($arrival - $wanted) < abs([lindex $best 1] - $wanted)} { set best [list $net $arrival] }
    }
    if {$pads_follow && $below ne ""} { set best $below }
    if {$best eq ""} { return [list "" $now $wanted] }
    lassign $best net arrival
    if {$tap eq ""} {
        # numbered past the taps of earlier stages
        while {[[block] findInst [set name ${prefix}_[incr ::clock_taps($prefix)]]] ne "NULL"} {}
        set tap [odb::dbInst_create [block] [[ord::get_db] findMaster $macro_clock_buffer] $name]
        # a net of the instance's own name would clash with it in the Verilog netlist
        set own [odb::dbNet_create [block] ${name}_clock]
        $own setSigType CLOCK
        $entry disconnect
        [$tap findITerm Y] connect $own
        $entry connect $own
    } else {
        [$tap findITerm A] disconnect
    }
    [$tap findITerm A] connect $net
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    lay_relays $tap $load $relays $x $y
    return [list [$net getName] $arrival $wanted]
}

proc is_tap {inst} { regexp {^(macro_tap|branch_tap)_[0-9]+(_relay_[0-9]+)?$} [$inst getName] }

# the tap whose chain a tap or relay belongs to
proc tap_head {inst} {
    regexp {^((macro_tap|branch_tap)_[0-9]+)} [$inst getName] -> name
    [block] findInst $name
}

# the pin that a tap feeds at the end of its relays, and the relays in order
proc tap_load {tap} {
    set relays {}
    set inst $tap
    while 1 {
        set load ""
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} { set load $iterm }
        }
        if {$load eq "" || ![string match [$tap getName]_relay_* [[$load getInst] getName]]} {
            return [list $load $relays]
        }
        set inst [$load getInst]
        lappend relays $inst
    }
}

# number of equal lengths that a tap's wire of that many microns is cut into
proc tap_segments {length} {
    global tap_wire_reach
    expr {max(1, int(ceil($length / double($tap_wire_reach))))}
}

# Takes a tap's old relays out and lays new ones evenly on the straight line from the tap at (x, y) to the
# pin that it feeds, as many as its wire needs.
proc lay_relays {tap load relays x y} {
    global macro_clock_buffer
    $load disconnect
    set nets [lmap relay $relays { [$relay findITerm Y] getNet }]
    foreach relay $relays { odb::dbInst_destroy $relay }
    foreach net $nets {
        if {$net ne "NULL" && [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    }
    lassign [iterm_location $load] load_x load_y
    set count [tap_segments [to_microns [expr {abs($x - $load_x) + abs($y - $load_y)}]]]
    set previous [[$tap findITerm Y] getNet]
    for {set index 1} {$index < $count} {incr index} {
        set name [$tap getName]_relay_$index
        set relay [odb::dbInst_create [block] [[ord::get_db] findMaster $macro_clock_buffer] $name]
        set own [odb::dbNet_create [block] ${name}_clock]
        $own setSigType CLOCK
        [$relay findITerm A] connect $previous
        [$relay findITerm Y] connect $own
        $relay setLocation [expr {$x + ($load_x - $x) * $index / $count}] [expr {$y + ($load_y - $y) * $index / $count}]
        $relay setPlacementStatus PLACED
        set previous $own
    }
    $load connect $previous
}

# delay from a tapped net to the pin that its tap feeds, at the slow corner or scaled to the fast one: the
# delay of the tap buffer and each relay, and the wire from the tapped net's driver at (x, y) to the pin at
# (load_x, load_y)
proc tap_cost {x y load_x load_y corner} {
    global tap_delay tap_wire_delay tap_fast_scale
    set length [to_microns [expr {abs($x - $load_x) + abs($y - $load_y)}]]
    set delay [expr {$tap_delay * [tap_segments $length] + $tap_wire_delay * $length}]
    expr {$corner eq "fast" ? $delay * $tap_fast_scale : $delay}
}
array set ::clock_taps {macro_tap 0 branch_tap 0}

# Tap buffers stand beside the driver of the net that they tap, so those of one driver gather on one or two
# rails, and each toggles every edge into a long wire. Rows in the channels between macros reach the straps
# through two via stacks alone, so taps crowded there drop the supply more than anywhere else. A tap in a
# row shorter than tap_row_length, or
# that shares its rails with tap_rail_share others or more within tap_rail_reach (the pitch of the rail
# stacks), is moved, in name order, to the nearest long row up to tap_row_steps row pairs above or below
# whose rails carry the fewest; legalisation can move it again, so this is repeated up to tap_passes times.
# Returns the number of moves.
proc spread_taps {} {
    global tap_rail_share tap_passes
    set rows [[block] getRows]
    set height [[[lindex $rows 0] getSite] getHeight]
    set taps [lsort -dictionary [lmap inst [[block] getInsts] {
        if {![is_tap $inst]} continue
        $inst getName
    }]]
    set total 0
    for {set pass 1} {$pass <= $tap_passes} {incr pass} {
        set moved 0
        foreach name $taps {
            set inst [[block] findInst $name]
            lassign [$inst getLocation] x y
            if {[long_row $rows $x $y] && [rail_taps $taps $name $x $y $height] < $tap_rail_share} continue
            set site_y [tap_site $rows $taps $name $x $y $height]
            if {$site_y == $y} continue
            $inst setLocation $x $site_y
            incr moved
        }
        detailed_placement
        puts "taps: pass $pass, $moved of [llength $taps] moved"
        incr total $moved
        if {!$moved} break
    }
    return $total
}

# other taps within tap_rail_reach on the rails of the row at y (rows one apart share a rail)
proc rail_taps {taps skip x y height} {
    global tap_rail_reach
    set reach [microns $tap_rail_reach]
    set count 0
    foreach name $taps {
        if {$name eq $skip} continue
        lassign [[[block] findInst $name] getLocation] tap_x tap_y
        if {abs($tap_x - $x) <= $reach && abs($tap_y - $y) <= $height} { incr count }
    }
    return $count
}

# the long row, two rows at a time up or down from y, whose rails carry the fewest other taps; the nearest
# wins a tie, and y itself stands only if its row is long
proc tap_site {rows taps skip x y height} {
    global tap_row_steps
    set best ""
    if {[long_row $rows $x $y]} { set best [list $y [rail_taps $taps $skip $x $y $height]] }
    for {set step 1} {$step <= $tap_row_steps} {incr step} {
        foreach sign {1 -1} {
            set row_y [expr {$y + $sign * 2 * $step * $height}]
            if {![long_row $rows $x $row_y]} continue
            set count [rail_taps $taps $skip $x $row_y $height]
            if {$best eq "" || $count < [lindex $best 1]} { set best [list $row_y $count] }
        }
    }
    if {$best eq ""} { return $y }
    lindex $best 0
}

# whether a row of at least tap_row_length starts at y and holds x
proc long_row {rows x y} {
    global tap_row_length
    foreach row $rows {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && $x <= [$box xMax]} {
            return [expr {[$box dx] >= [microns $tap_row_length]}]
        }
    }
    return 0
}

# Register groups that leave the ungated tree late are fed from higher up their branch through a buffer of
# their own, toward the clock's mean, rather early than late, since pad_early_groups follows; returns the
# nets that lost a pin. The tree builder can hang clock gates far apart on one small leaf buffer, whose long
# wire only global routes and extraction show. A group behind a clock pad is late on purpose and stays.
proc steer_late_groups {clock corner threshold} {
    set middle [mean_latency [register_clock_pins $clock] $corner]
    set entries {}
    foreach pin [register_clock_pins $clock] {
        set entry [clock_entry [[block] findITerm [get_full_name $pin]] $clock]
        if {$entry ne ""} { dict lappend entries [get_full_name_of $entry] [clock_arrival $pin $corner] }
    }
    set nets {}
    dict for {name times} $entries {
        set off [expr {[mean $times] - $middle}]
        if {$off < $threshold} continue
        lassign [split $name /] inst pin
        if {[string match clock_pad* $inst]} continue
        set entry [[[block] findInst $inst] findITerm $pin]
        set net [[$entry getNet] getName]
        lassign [retap_isolated $entry $clock $off $corner branch_tap 1] tap arrival wanted
        if {$tap eq ""} {
            puts [format "late group %s: %d registers late by %.1f ps, left: no net above is earlier" $name \
                [llength $times] $off]
            continue
        }
        lappend nets $net
        puts [format "late group %s: %d registers late by %.1f ps, tap %s at %.1f ps (wanted %.1f ps)" \
            $name [llength $times] $off $tap $arrival $wanted]
    }
    return $nets
}

# worst setup slack at the outputs and worst hold slack at the data inputs (scan and clock pins aside) of
# some registers, by name
proc register_slacks {names} {
    set launch 1e9
    set hold 1e9
    foreach name $names {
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
    list $launch $hold
}

# Register groups that leave the ungated tree early get a chain of clock pad buffers in front of their entry,
# toward the clock's mean. A tap can only move a group by a whole level of the tree, so late groups can end
# early or stay a little late; pads are the fine step. Groups that hold port registers are left to the port
# steering, which keeps them nearer the mean. With a setup margin, on extracted wires where no later repair
# sees the real slack, a pad is no longer than the setup slack of the paths that the group launches less
# that margin, nor than the hold slack at its data inputs less the hold margin, all read before the first
# pad. Returns the number of pad buffers.
proc pad_early_groups {clock corner threshold {setup_margin ""}} {
    global hold_margin clock_pad_step
    set middle [mean_latency [register_clock_pins $clock] $corner]
    set ports {}
    foreach pin [port_register_pins $clock] {
        set entry [clock_entry [[block] findITerm [get_full_name $pin]] $clock]
        if {$entry ne ""} { dict set ports [get_full_name_of $entry] 1 }
    }
    set entries {}
    set members {}
    foreach pin [register_clock_pins $clock] {
        set entry [clock_entry [[block] findITerm [get_full_name $pin]] $clock]
        if {$entry eq ""} continue
        dict lappend entries [get_full_name_of $entry] [clock_arrival $pin $corner]
        dict lappend members [get_full_name_of $entry] [get_full_name [get_cells -of_objects $pin]]
    }
    set offsets {}
    dict for {name times} $entries {
        set off [expr {[mean $times] - $middle}]
        if {$off > -$threshold || [dict exists $ports $name]} continue
        set delay [expr {-$off}]
        if {$setup_margin ne ""} {
            lassign [register_slacks [dict get $members $name]] launch hold
            set delay [expr {min($delay, $launch - $setup_margin, $hold - $hold_margin)}]
        }
        dict set offsets $name [list $off [llength $times] $delay]
    }
    set stages 0
    dict for {name offset} $offsets {
        lassign $offset off count delay
        set added 0
        if {$delay >= $clock_pad_step / 2.0} {
            lassign [split $name /] inst pin
            set added [pad_clock [list [pad_site [[block] findInst $inst] $pin]] $delay $corner]
        }
        puts [format "early group %s: %d registers early by %.1f ps, pad %.1f ps, %d buffers" $name $count \
            [expr {-$off}] $delay $added]
        incr stages $added
    }
    return $stages
}

# Clock gates to the middle of their registers. Placement puts a gate by its enable logic, which can lie far
# from its registers, and the tree below the gate then spans the distance after the gate's input.
proc center_clock_gates {reach} {
    set moved 0
    foreach inst [[block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [iterm_location $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] < 2} continue
        set x [expr {round([mean $xs])}]
        set y [expr {round([mean $ys])}]
        lassign [$inst getLocation] gate_x gate_y
        if {abs($x - $gate_x) + abs($y - $gate_y) < [microns $reach]} continue
        $inst setLocation $x $y
        incr moved
    }
    puts "clock gates: $moved moved to the middle of their registers"
    return $moved
}

# The pin in front of which a group's clock pads go, for a group whose clock enters at pin of inst: past the
# relays of a tap where inst is one, so that the pads leave the tapped upper net and its route as they are.
proc pad_site {inst pin} {
    if {[is_tap $inst]} { return [lindex [tap_load [tap_head $inst]] 0] }
    $inst findITerm $pin
}

# Delays the edge at some clock pins by a chain of buffers in front of them, each stage timed on estimated
# wires against the edge before the first; the macros' 25 fF clock pins take a larger buffer. A stage delays
# the edge by more than clock_pad_step, so one that would leave the edge further past the wanted delay than
# it stood short of it before is taken out again; with a limit, one that would take the edge past the limit.
proc pad_clock {iterms delay corner {master ""} {limit ""}} {
    global clock_pad_buffer clock_pad_step
    if {$master eq ""} { set master $clock_pad_buffer }
    set pins [lmap iterm $iterms {iterm_pin $iterm}]
    estimate_parasitics -placement
    set start [clock_arrival [lindex $pins 0] $corner]
    set stages 0
    set added 0.0
    while {$stages < 12 && $added < $delay - $clock_pad_step / 2} {
        lassign [iterm_location [lindex $iterms 0]] x y
        insert_buffer -buffer_cell $master -load_pins $pins -buffer_name clock_pad -net_name clock_pad \
            -location [list [to_microns $x] [to_microns $y]]
        estimate_parasitics -placement
        set now [expr {[clock_arrival [lindex $pins 0] $corner] - $start}]
        if {($limit eq "" && $now - $delay > $delay - $added) || ($limit ne "" && $now > $limit)} {
            set buffer [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
            set input [[$buffer findITerm A] getNet]
            set output [[$buffer findITerm Y] getNet]
            foreach iterm $iterms { $iterm disconnect; $iterm connect $input }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            estimate_parasitics -placement
            break
        }
        set added $now
        incr stages
    }
    return $stages
}

# Registers on port paths to the mean latency that the port budgets count from. Late groups are moved up
# their own branch at the clock gate or leaf buffer where they leave the ungated tree, and early ones get
# buffers in front of it; moves is late, early or both. Every group is timed before the first change.
proc steer_port_registers {clock corner target passes moves} {
    set changed 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set middle [mean_latency [register_clock_pins $clock] $corner]
        set entries {}
        foreach pin [port_register_pins $clock] {
            set entry [clock_entry [[block] findITerm [get_full_name $pin]] $clock]
            if {$entry ne ""} { dict lappend entries [get_full_name_of $entry] [clock_arrival $pin $corner] }
        }
        set moved 0
        dict for {name times} $entries {
            set off [expr {[mean $times] - $middle}]
            if {abs($off) < $target || ($off > 0 && $moves eq "early") || ($off < 0 && $moves eq "late")} continue
            lassign [split $name /] inst pin
            set entry [[[block] findInst $inst] findITerm $pin]
            if {$off > 0} {
                lassign [retap $entry $clock $off $corner] tap arrival wanted
                puts [format "port registers %s, pass %d: %d late by %.1f ps, tap %s at %.1f ps (wanted %.1f ps)" \
                    $name $pass [llength $times] $off $tap $arrival $wanted]
            } else {
                set stages [pad_clock [list [pad_site [$entry getInst] [[$entry getMTerm] getName]]] [expr {-$off}] $corner]
                puts [format "port registers %s, pass %d: %d early by %.1f ps, %d buffers" \
                    $name $pass [llength $times] [expr {-$off}] $stages]
            }
            incr moved
        }
        estimate_parasitics -placement
        incr changed $moved
        if {!$moved} break
    }
    return $changed
}

# The macro clocks offset ahead of the mean of their channel flops (the tables: of all core_clk registers),
# by moving each macro's own buffer up its branch where it is late and by buffers where it is early; moves
# is late, early or both. Every macro is timed before the first change.
proc steer_macros {offset corner tolerance passes moves} {
    set core_pins [register_clock_pins core_clk]
    set changed 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set changes {}
        foreach macro [concat [macros_of fakeram7_256x256] [macros_of fakeram7_128x64]] {
            if {[string match g_pair* [$macro getName]]} {
                set flops [mean_latency [clock_pins_of_group [[block] findGroup pair_channel_[pair_index $macro]]] $corner]
            } else {
                set flops [mean_latency $core_pins $corner]
            }
            set net [[$macro findITerm clk] getNet]
            set late [expr {[clock_arrival [iterm_pin [$macro findITerm clk]] $corner] - $flops + $offset}]
            if {abs($late) < $tolerance || ($late > 0 && $moves eq "early") || ($late < 0 && $moves eq "late")} continue
            if {[dict exists $changes [$net getName]]} continue
            dict set changes [$net getName] [list $macro $late]
        }
        dict for {name change} $changes {
            lassign $change macro late
            set net [[block] findNet $name]
            if {$late > 0} {
                set buffer [[$net getFirstOutput] getInst]
                while {[string match clock_pad* [$buffer getName]]} {
                    set buffer [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
                }
                lassign [retap_isolated [$buffer findITerm A] core_clk $late $corner] tap arrival wanted
                if {$tap eq ""} {
                    puts [format "macro clock %s, pass %d: late by %.1f ps, no net above is earlier" [$macro getName] $pass $late]
                    continue
                }
                puts [format "macro clock %s, pass %d: late by %.1f ps, tap %s at %.1f ps (wanted %.1f ps)" \
                    [$macro getName] $pass $late $tap $arrival $wanted]
            } else {
                set pins [lmap iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set iterm
                }]
                puts [format "macro clock %s, pass %d: early by %.1f ps, %d buffers" \
                    [$macro getName] $pass [expr {-$late}] [pad_clock $pins [expr {-$late}] $corner $::macro_clock_buffer]]
                # The last buffer joins the pair channel's fence, so that it stands beside the macro's clock
                # pin; outside the fence it landed beyond the other bank and its wire broke the clock slew aim.
                if {[string match g_pair* [$macro getName]]} {
                    set last [[[[$macro findITerm clk] getNet] getFirstOutput] getInst]
                    if {[string match clock_pad* [$last getName]] && [$last getGroup] eq "NULL"} {
                        [[block] findGroup pair_channel_[pair_index $macro]] addInst $last
                    }
                }
            }
            incr changed
        }
        estimate_parasitics -placement
        if {![dict size $changes]} break
    }
    return $changed
}

proc get_full_name_of {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
