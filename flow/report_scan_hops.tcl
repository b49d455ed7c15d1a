source flow/setup.tcl
source flow/clock.tcl
set clock_tree_built 1
load_stage 6_final {slow fast}
read_spef $build_dir/6_final.spef
set_propagated_clock [all_clocks]

# each hop back from a scan input, through its hold buffers, to the flop or port that launches it
proc branch_of {inst} {
    foreach clock {core_clk reg_clk} {
        set entry [clock_entry [$inst findITerm CLK] $clock]
        if {$entry ne ""} { return [get_full_name_of $entry] }
    }
    return ""
}

set out [open $build_dir/reports/6_final_scan_hops.rpt w]
puts $out [format "%-70s %6s %9s %7s %8s" capture buffers skew_ps branch length_um]
set totals {}
foreach inst [[block] getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    set input [$inst findITerm SI]
    if {$input eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
    set net [$input getNet]
    set buffers 0
    set launch ""
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match hold* [$driver getName]]} {
            if {[$driver findITerm CLK] ne "NULL"} { set launch $driver }
            break
        }
        incr buffers
        set net [[$driver findITerm A] getNet]
    }
    if {$launch eq ""} {
        set kind other
        puts $out [format "%-70s %6d %9s %7s %8s" [$inst getName] $buffers - - -]
    } else {
        set skew [expr {[clock_arrival [iterm_pin [$inst findITerm CLK]] fast] - [clock_arrival [iterm_pin [$launch findITerm CLK]] fast]}]
        set kind [expr {[branch_of $inst] eq [branch_of $launch] ? "same" : "cross"}]
        lassign [$inst getLocation] x0 y0
        lassign [$launch getLocation] x1 y1
        puts $out [format "%-70s %6d %9.1f %7s %8.1f" [$inst getName] $buffers $skew $kind \
            [to_microns [expr {abs($x0 - $x1) + abs($y0 - $y1)}]]]
    }
    dict incr totals $kind,hops
    dict incr totals $kind,buffers $buffers
}
puts $out ""
foreach {kind label} {same "within one branch" cross "between branches" other "from a port or a repair buffer"} {
    set hops [expr {[dict exists $totals $kind,hops] ? [dict get $totals $kind,hops] : 0}]
    set buffers [expr {[dict exists $totals $kind,buffers] ? [dict get $totals $kind,buffers] : 0}]
    puts $out [format "hops %s: %d, hold buffers %d" $label $hops $buffers]
}
close $out
