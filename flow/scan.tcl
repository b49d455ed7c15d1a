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

# by pins, since placement may have resized the flops swapped in
proc scan_flops {} {
    set flops {}
    foreach inst [[block] getInsts] {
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
