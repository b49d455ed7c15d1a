source flow/setup.tcl
source flow/clock.tcl
set clock_tree_built 1
load_stage 6_final {slow fast}
read_spef $build_dir/6_final.spef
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
set out [open $build_dir/reports/6_final_clock_branches.rpt w]
puts $out [format "%-60s %9s %8s %8s %8s %9s %11s" gate registers mean_ps min_ps max_ps input_ps distance_um]
foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row middle gate count low high input distance
    puts $out [format "%-60s %9d %8.1f %8.1f %8.1f %9s %11s" $gate $count $middle $low $high $input $distance]
}
close $out
