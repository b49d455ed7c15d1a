set design ndpsync
set build_dir build/flow
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# kit views by corner
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_256x256 fakeram7_128x64}
set slow_libs {}
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set fast_libs {}
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend fast_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib.gz]
    }
    lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
set typical_libs {}
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend typical_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz]
    }
    lappend typical_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
set func_sdc constraints/func.sdc
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL
    DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# floorplan
set site asap7sc7p5t
# the outline sized at the RTL freeze from these two, and kept since
set core_utilization 0.55
set core_aspect 1.4
set core_size {383.13 273.51}
set core_margin 2.16
set pair_channel 14.0
set bank_row_gap 0.288
set macro_halo 1.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_order flow/pin_order.txt
set north_pin_layer M5
set west_pin_layer M4
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
set supply_voltage 0.63
set macro_power {fakeram7_256x256 2.0e-3 fakeram7_128x64 0.6e-3}
set drop_limit 0.02
set strap_width 1.6
set strap_pitch 5.4

# scan
set scan_chains 16
set reg_chain 15
set scan_flop_map {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 24
# a restitched hop longer than this gets a buffer at its launching flop
set scan_hop_reach 25
set scan_hop_buffer BUFx2_ASAP7_75t_L

# placement
set place_density 0.62

# clock tree
set macro_clock_offset 60
set macro_clock_buffer BUFx12f_ASAP7_75t_L
# Delay from a tapped net to the pin that its tap buffer feeds, at the slow corner: the buffer's own delay
# and its wire per micron from the tapped net's driver to that pin, as extraction reads them on the routed
# layout; the fast corner's is that times tap_fast_scale.
set tap_delay 22
set tap_wire_delay 0.15
set tap_fast_scale 0.65
# A tap's wire from the tapped net's driver to the pin that it feeds is cut by relay buffers into lengths of
# at most tap_wire_reach, within which tap_wire_delay prices it.
set tap_wire_reach 130
# clock gates farther than this from the middle of their registers are moved there
set clock_gate_reach 15
# The ECO moves a tap buffer out of rows shorter than tap_row_length (the channels between macros, whose
# rails have two via stacks), and one that shares its rails with tap_rail_share others within tap_rail_reach
# (the pitch of the straps' rail stacks), to the nearest long row pair, up to tap_row_steps pairs above or
# below, whose rails carry the fewest.
set tap_row_length 30
set tap_rail_share 2
set tap_rail_reach 5.4
set tap_row_steps 6
set tap_passes 3
set reg_clock_buffer BUFx4f_ASAP7_75t_L
set reg_clock_step 15
# The ECO pads port-register groups to within port_skew_target of the mean, well inside the port skew
# bound, because an early capture register costs its input path setup.
set port_skew_target 6
set port_skew_move 12
set clock_pad_buffer BUFx4f_ASAP7_75t_L
set clock_pad_step 10
set hold_margin 5
# delay cells that hold repair may take (the platform bars *xp* cells elsewhere)
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# slack that the ECO's trim of hold buffers keeps beyond the margin, for the wires that change
set hold_trim_guard 3
# setup slack beyond the ECO margin that a pin needs to take a restored delay cell (an HB2 takes 30 to 45 ps at SS)
set hold_site_setup 50
set hold_restore_passes 3
# Useful skew keeps every core_clk register within capture_spread_limit of the earliest at the slow corner:
# the register spread target of 50 ps, less what the ECO's later rounds and reroutes of clock nets move.
set capture_spread_limit 45
set register_spread_target 50
set late_setup_passes 2

# routing
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# eco
set eco_rounds 3
# core_clk register groups later than this behind the mean are fed from higher up their branch through a tap
# of their own, in up to late_group_passes passes on global routes. The ECO moves no tap: every tap loads the
# upper nets and delays the branches below them, and its long wire is timed there on placement estimates
# until the round's route.
set late_group_threshold 15
set late_group_passes 3
# how much earlier than wanted a late group's tap may bring it, for clock pads to take up
set tap_overshoot 40
# core_clk register groups earlier than this before the mean get clock pads toward it, on global routes after
# the late groups' taps and on extracted wires in each ECO round
set early_group_threshold 10
# Sign-off's extraction can read setup a little below the router's on the same layout, so the ECO repairs
# setup to a margin above zero.
set eco_setup_margin 5
