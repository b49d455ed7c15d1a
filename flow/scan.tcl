# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set input ""
        foreach pin [$cell getITerms] {
            if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} { set input $pin }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

# by pins, since placement may have resized the flops swapped in; spare flops join no chain
proc scan_flops {} {
    set flops {}
    foreach inst [[block] getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        set master [$inst getMaster]
        if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} { lappend flops $inst }
    }
    return $flops
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# serpentine over bands of ten rows, so that neighbours in a chain are neighbours on the die
proc serpentine {flops} {
    set band [microns 2.7]
    set keyed {}
    foreach flop $flops {
        lassign [center $flop] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [$flop getName] $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $entry 3}
}

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

proc new_buffer {name master input output location} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# The port is first cut from whatever the RTL tied to it. New cells and nets get plain names, because an
# instance named with brackets is written escaped to DEF and plain to SPEF, and the two then disagree.
proc drive_output_port {name buffer net location} {
    global scan_buffer
    set bterm [[block] findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
            set tie [[lindex [$old getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
    }
    set port [odb::dbNet_create [block] $name]
    $bterm connect $port
    new_buffer $buffer $scan_buffer $net $port $location
}

proc stitch_scan_chains {} {
    global scan_chains reg_chain
    set domains {}
    foreach flop [scan_flops] {
        dict lappend domains [clock_source [$flop findITerm CLK]] $flop
    }
    foreach {clock count} [dict map {clock flops} $domains {llength $flops}] {
        puts "scan: $count flops on [expr {$clock eq {} ? {no clock port} : $clock}]"
    }
    if {[dict keys $domains] ni {{core_clk reg_clk} {reg_clk core_clk}}} {
        error "scan flops must sit on core_clk or reg_clk alone, found [dict keys $domains]"
    }

    set chains {}
    set core_flops [serpentine [dict get $domains core_clk]]
    set core_chains [expr {$scan_chains - 1}]
    set length [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
    set chain 0
    for {set first 0} {$first < [llength $core_flops]} {incr first $length} {
        if {$chain == $reg_chain} { incr chain }
        dict set chains $chain [lrange $core_flops $first [expr {$first + $length - 1}]]
        incr chain
    }
    dict set chains $reg_chain [serpentine [dict get $domains reg_clk]]
    if {[dict size $chains] != $scan_chains} { error "made [dict size $chains] chains, not $scan_chains" }

    set report {}
    dict for {chain flops} $chains {
        set in [port_net "scan_in\[$chain\]"]
        set previous [odb::dbNet_create [block] scan_in_buffered_$chain]
        new_buffer scan_in_buffer_$chain $::scan_buffer $in $previous [center [lindex $flops 0]]
        foreach flop $flops {
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create [block] "[$flop getName]_scan"]
                [$flop findITerm QN] connect $previous
            }
        }
        drive_output_port "scan_out\[$chain\]" scan_out_buffer_$chain $previous [center [lindex $flops end]]
        lappend report "chain $chain: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
    }
    return $report
}

# clusters split on their longer side until each fits one buffer
proc split_sinks {sinks fanout} {
    if {[llength $sinks] <= $fanout} { return [list $sinks] }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $fanout] [split_sinks [lrange $sorted $half end] $fanout]
}

proc build_scan_enable_tree {} {
    global scan_buffer scan_enable_fanout
    set root [port_net scan_en]
    set sinks {}
    foreach iterm [$root getITerms] {
        lassign [center [$iterm getInst]] x y
        lappend sinks [list $iterm $x $y]
    }
    set level 0
    while {[llength $sinks] > $scan_enable_fanout} {
        set next {}
        set index 0
        foreach cluster [split_sinks $sinks $scan_enable_fanout] {
            set xs [lmap sink $cluster {lindex $sink 1}]
            set ys [lmap sink $cluster {lindex $sink 2}]
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            set net [odb::dbNet_create [block] "scan_en_tree_${level}_$index"]
            foreach sink $cluster {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            set buffer [new_buffer "scan_en_buffer_${level}_$index" $scan_buffer $root $net [list $x $y]]
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
        }
        puts "scan: scan_en tree level $level, $index buffers"
        set sinks $next
        incr level
    }
}

# The scan hop into a flop's SI, traced back through repair buffers: the name of the flop or scan_in buffer
# that launches it, or of the scan_in port where the repair replaced that buffer.
proc scan_launch {flop} {
    set net [[$flop findITerm SI] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT" && [string match scan_in* [$bterm getName]]} { return [$bterm getName] }
            }
            break
        }
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL" || [string match scan_in_buffer_* [$inst getName]]} { return [$inst getName] }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { error "scan hop into [$flop getName] starts at [$inst getName]" }
        set net [$input getNet]
    }
    error "scan hop into [$flop getName] has no driver"
}

# The pin that takes a chain's last bit toward scan_out: walking back from the port, the input of the last
# cell that serves scan_out alone. Placement repair can hang the port's buffers on a functional net (an
# inverter after the last flop that also feeds a register), and that net must keep its driver.
proc scan_out_pin {chain} {
    set net [[[block] findBTerm "scan_out\[$chain\]"] getNet]
    set pin ""
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {[$inst findITerm SI] ne "NULL"} {
            if {$pin eq ""} { error "scan_out\[$chain\] is driven by a flop without a buffer" }
            return $pin
        }
        set pin [$inst findITerm A]
        if {$pin eq "NULL"} { error "scan_out\[$chain\] is driven through [$inst getName]" }
        set net [$pin getNet]
        set loads 0
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {$loads > 1 || [llength [$net getBTerms]]} { return $pin }
    }
    error "scan_out\[$chain\] has no driver"
}

proc scan_chains {} {
    global scan_chains
    set next {}
    foreach flop [scan_flops] {
        set launch [scan_launch $flop]
        if {[dict exists $next $launch]} { error "$launch launches two scan hops" }
        dict set next $launch $flop
    }
    set chains {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set key scan_in_buffer_$chain
        if {![dict exists $next $key]} { set key "scan_in\[$chain\]" }
        set flops {}
        while {[dict exists $next $key]} {
            set flop [dict get $next $key]
            lappend flops $flop
            set key [$flop getName]
        }
        dict set chains $chain $flops
    }
    return $chains
}

# Once the tree is built, each chain is stitched again branch by branch over the same flops and ports. A
# branch is the clock gate or leaf buffer where a register leaves the ungated tree. The chain runs from the
# latest branch to the earliest, so that a hop captures no later than it launches but for the skew inside a
# branch, and the two branches nearest the clock's mean stand first and last, because the end flops count
# as port registers. Repair buffers left without loads on the old hops are removed.
proc restitch_by_branch {corner} {
    global reg_chain scan_hop_reach scan_hop_buffer
    set hop_buffers 0
    set chains [scan_chains]
    set report {}
    set total 0
    foreach clock {core_clk reg_clk} { dict set middles $clock [mean_latency [register_clock_pins $clock] $corner] }
    dict for {chain flops} $chains {
        set clock [expr {$chain == $reg_chain ? "reg_clk" : "core_clk"}]
        set middle [dict get $middles $clock]
        set branches {}
        foreach flop $flops {
            incr total
            set entry [clock_entry [$flop findITerm CLK] $clock]
            set key [expr {$entry eq "" ? "root" : [get_full_name_of $entry]}]
            dict lappend branches $key $flop
        }
        set timed {}
        dict for {key members} $branches {
            set arrival [mean [lmap flop $members {clock_arrival [iterm_pin [$flop findITerm CLK]] $corner}]]
            lappend timed [list $key $arrival [expr {abs($arrival - $middle)}]]
        }
        set near [lsort -real -index 2 $timed]
        set first [lindex $near 0 0]
        set last [expr {[llength $near] > 1 ? [lindex $near 1 0] : ""}]
        set order [list $first]
        foreach entry [lsort -real -decreasing -index 1 $timed] {
            if {[lindex $entry 0] ni [list $first $last]} { lappend order [lindex $entry 0] }
        }
        if {$last ne ""} { lappend order $last }
        set stitched {}
        foreach key $order { lappend stitched {*}[serpentine [dict get $branches $key]] }
        if {[llength $stitched] != [llength $flops]} { error "chain $chain: restitched [llength $stitched] of [llength $flops] flops" }

        # rewire: each SI from the previous flop's QN, the chain's ends to the ports' paths
        set previous [[[lindex $flops 0] findITerm SI] getNet]
        set out [scan_out_pin $chain]
        foreach flop $stitched {
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create [block] "[$flop getName]_scan"]
                [$flop findITerm QN] connect $previous
            }
        }
        $out disconnect
        $out connect $previous

        # A hop that leaves its branch can cross the die, and its wire then loads the launching flop's
        # functional output: such a hop gets a buffer beside the flop that launches it.
        foreach launch [lrange $stitched 0 end-1] capture [lrange $stitched 1 end] {
            lassign [center $launch] lx ly
            lassign [center $capture] cx cy
            if {abs($lx - $cx) + abs($ly - $cy) <= [microns $scan_hop_reach]} continue
            set si [$capture findITerm SI]
            set hop [odb::dbNet_create [block] "[$capture getName]_scan_hop"]
            set from [$si getNet]
            $si disconnect
            $si connect $hop
            new_buffer "scan_hop_buffer_[incr hop_buffers]" $scan_hop_buffer $from $hop [list $lx $ly]
        }
        foreach {name flop} [list scan_in_buffer_$chain [lindex $stitched 0] scan_out_buffer_$chain [lindex $stitched end]] {
            set buffer [[block] findInst $name]
            if {$buffer ne "NULL"} { $buffer setLocation {*}[center $flop] }
        }
        lappend report [format "chain %d: %d flops in %d branches, %s first, %s last" $chain [llength $stitched] \
            [llength $order] $first $last]
    }
    if {$total != [llength [scan_flops]]} { error "chains hold $total of [llength [scan_flops]] scan flops" }

    # buffers whose output drives nothing any more
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [[block] getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} continue
            if {[llength [$inst getITerms]] > 4} continue
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]] > 0} continue
            set loads 0
            foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
            if {$loads > 0 || [$net getSigType] eq "CLOCK"} continue
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set again 1
        }
    }
    lappend report "$hop_buffers buffers on hops longer than $scan_hop_reach um"
    lappend report "$removed buffers without loads removed"
    return $report
}

proc read_file_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}
