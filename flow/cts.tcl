source flow/setup.tcl
source flow/clock.tcl
source flow/scan.tcl
load_stage 5_place {slow fast}
set_opt_config -keep_sizing_vt 1
estimate_parasitics -placement

center_clock_gates $clock_gate_reach
detailed_placement
estimate_parasitics -placement

# clock trees
set tree_options {}
run_hook tree_options
clock_tree_synthesis {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# gated branches evened out against the rest
# The tree builder takes a clock gate's pin as a leaf, so the gate and the tree below it come on top of a
# full branch. The router's own tree repair, run here before the branches are used for anything else,
# balances them with that delay counted.
run_hook tree_repair
estimate_parasitics -placement

# scan chains by clock branch, where the build asks for it (make SCAN_RESTITCH=1)
# Stitched by location before the tree, one hop in six joins two branches and needs hold buffers.
if {[string trim [read_file_text $build_dir/scan_restitch.flag]] eq "1"} {
    foreach line [restitch_by_branch fast] { puts "scan: $line" }
    estimate_parasitics -placement
}

# port registers to the mean
# The tree builder balances gated branches coarsely. Only late groups are moved here, and by a wide
# margin, because each move loads the tree above; the ECO stage pads early ones on extracted wires.
foreach clock {core_clk reg_clk} { steer_port_registers $clock fast $port_skew_move 2 late }

# macro clocks ahead of their flops
# The tree builder balances the macros with the flops. Each macro's leaf buffer is then fed from a higher
# net of its own branch, through a buffer beside that net's driver, so that the edge comes macro_clock_offset
# ahead of the channel flops at the fast corner, where the macros' hold binds. Fed directly, the wires to
# the macros would load the upper nets and delay the pair-channel registers below them. A leaf that
# also drives flops gives its macros a buffer of their own first. The ECO stage pads macros that end early on
# extracted wires.
set leaves {}
foreach macro [concat [macros_of fakeram7_256x256] [macros_of fakeram7_128x64]] {
    dict lappend leaves [[[$macro findITerm clk] getNet] getName] $macro
}
dict for {name members} $leaves {
    set net [[block] findNet $name]
    set shared 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} { set shared 1 }
    }
    set macro [lindex $members 0]
    set key [lindex [split [$macro getName] .] 0]
    if {[string match g_pair* [$macro getName]]} {
        set key pair_[pair_index $macro]_[string index [lindex [split [$macro getName] .] 2] end]
    }
    if {$shared} {
        set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $macro_clock_buffer] macro_clock_buffer_$key]
        set own [odb::dbNet_create [block] macro_clock_$key]
        $own setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $own
        foreach member $members { [$member findITerm clk] disconnect; [$member findITerm clk] connect $own }
        $buffer setLocation {*}[iterm_location [[lindex $members 0] findITerm clk]]
        $buffer setPlacementStatus PLACED
    }
}
detailed_placement
estimate_parasitics -placement
steer_macros $macro_clock_offset fast $clock_pad_step 2 late
global_connect

# reg_clk to the insertion delay of core_clk
# The register tree is far smaller, so a chain of buffers at its port makes up the difference. The chain is
# matched on the mean of the slow and fast gaps, because the estimate overstates wire delay at the slow
# corner, which the chain hardly has.
proc insertion_gap {core_pins reg_pins} {
    expr {([mean_latency $core_pins slow] - [mean_latency $reg_pins slow] \
        + [mean_latency $core_pins fast] - [mean_latency $reg_pins fast]) / 2}
}
set reg_pins [register_clock_pins reg_clk]
set core_pins [register_clock_pins core_clk]
set gap [insertion_gap $core_pins $reg_pins]
set port_location [iterm_location [lindex [[[block] findNet reg_clk] getITerms] 0]]
set stages 0
while {$gap > $reg_clock_step / 2 && $stages < 40} {
    insert_buffer -net [get_nets reg_clk] -buffer_cell $reg_clock_buffer -buffer_name reg_clk_delay \
        -net_name reg_clk_delay -location [lmap value $port_location {to_microns $value}]
    incr stages
    estimate_parasitics -placement
    set gap [insertion_gap $core_pins $reg_pins]
}
puts [format "reg_clk: %d delay stages, %.1f ps left to core_clk" $stages $gap]
detailed_placement

# checks and reports
check_placement
check_macros
save_stage 6_1_cts
