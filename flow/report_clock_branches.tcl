source flow/setup.tcl
source flow/clock.tcl
set clock_tree_built 1
# the final layout, or the routed one before the ECO on the ECO's first extraction
set stage [expr {[info exists ::env(BRANCH_STAGE)] ? $::env(BRANCH_STAGE) : "6_final"}]
set parasitics [dict get {6_final 6_final.spef 6_3_route 6_4_eco_0.spef} $stage]
load_stage $stage {slow fast}
read_spef $build_dir/$parasitics
set_propagated_clock [all_clocks]

# core_clk registers by the clock gate above them, latest group first
set groups {}
foreach pin [register_clock_pins core_clk] {
    set inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set net [[$inst findITerm CLK] getNet]
    set gate ungated
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {[string match ICG* [[$driver getMaster] getName]]} { set gate [$driver getName]; break }
        set net [[$driver findITerm A] getNet]
    }
    dict lappend groups $gate [list [clock_arrival $pin slow] {*}[$inst getLocation]]
}
set rows {}
dict for {gate members} $groups {
    set times [lmap member $members {lindex $member 0}]
    set x [mean [lmap member $members {lindex $member 1}]]
    set y [mean [lmap member $members {lindex $member 2}]]
    set input -
    set distance -
    if {$gate ne "ungated"} {
        set cell [[block] findInst $gate]
        set input [format %.1f [clock_arrival [iterm_pin [$cell findITerm CLK]] slow]]
        lassign [$cell getLocation] gx gy
        set distance [format %.1f [to_microns [expr {abs($gx - $x) + abs($gy - $y)}]]]
    }
    lappend rows [list [mean $times] $gate [llength $members] [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] $input $distance]
}
set out [open $build_dir/reports/${stage}_clock_branches.rpt w]
puts $out [format "%-60s %9s %8s %8s %8s %9s %11s" gate registers mean_ps min_ps max_ps input_ps distance_um]
foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row middle gate count low high input distance
    puts $out [format "%-60s %9d %8.1f %8.1f %8.1f %9s %11s" $gate $count $middle $low $high $input $distance]
}
close $out
set lows [lmap row $rows {lindex $row 3}]
set highs [lmap row $rows {lindex $row 4}]
puts [format "clock branches, %s: core_clk registers from %.1f to %.1f ps at the slow corner, spread %.1f ps" \
    $stage [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] \
    [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]]
