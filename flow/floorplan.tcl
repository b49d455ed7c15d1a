source flow/setup.tcl

read_kit
read_verilog $build_dir/synth/$design.v
link_design $design
read_constraints

# core size
# Sized once at the RTL freeze (commit 09fe066) from the synthesized area: (12,249 + 45,410) um2 / 0.55 =
# 104,835 um2, which at 1.4:1 gives 383.13 x 273.51 um. The outline has stayed at that size since, so that
# the die matches the hand-off views of every release.
set macro_area 0.0
set cell_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign $core_size core_width core_height
set site_width 0.054
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# symbol banks: eight pairs in two rows of four along the south edge
# The rows stand bank_row_gap apart, six M4 tracks, so that the upper banks' pins stay on their tracks.
# Abutted, the lowest read pin of an upper bank (rd_out[0]) lies 48 nm above the lower bank's M4
# obstruction, and its wire broke the M4 spacing at all eight seams.
set bank_width [to_microns [[[lindex [macros_of fakeram7_256x256] 0] getMaster] getWidth]]
set bank_height [to_microns [[[lindex [macros_of fakeram7_256x256] 0] getMaster] getHeight]]
set channel_start [expr {$site_width * ceil($bank_width / $site_width)}]
set channel_end [expr {$site_width * ceil(($bank_width + $pair_channel) / $site_width)}]
set pair_width [expr {$channel_end + $bank_width}]
set pair_step [expr {$site_width * floor(($core_width - $pair_width) / 3 / $site_width)}]
set pairs {}
foreach inst [macros_of fakeram7_256x256] {
    set pair [pair_index $inst]
    set x [expr {$core_margin + ($pair % 4) * $pair_step}]
    set y [expr {$core_margin + ($pair / 4) * ($bank_height + $bank_row_gap)}]
    # the A bank is mirrored so that both pin edges face the channel
    if {[string match *u_bank_a* [$inst getName]]} {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list [expr {$x + $channel_end}] $y] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
    dict set pairs $pair [list [expr {$x + $channel_start}] $y [expr {$x + $channel_end}] [expr {$y + $bank_height}]]
}
if {[dict size $pairs] != 8} { error "expected 8 symbol bank pairs, found [dict size $pairs]" }

# each pair's own logic stays in its channel
dict for {pair box} $pairs {
    lassign $box left bottom right top
    set region [odb::dbRegion_create [block] pair_channel_$pair]
    odb::dbBox_create $region [microns [expr {$left + $macro_halo}]] [microns $bottom] \
        [microns [expr {$right - $macro_halo}]] [microns $top]
    set group [odb::dbGroup_create $region pair_channel_$pair]
    foreach inst [[block] getInsts] {
        if {[regexp "^g_pair\\\\?\\\[$pair\\\\?\\\]\\.u_channel\\." [$inst getName]] && ![[$inst getMaster] isBlock]} {
            $group addInst $inst
        }
    }
}
group_read_cones

# tables in the north strip, under the fft stream pins
set table_x [expr {$core_margin + 0.12 * $core_width}]
foreach inst [macros_of fakeram7_128x64] {
    set height [to_microns [[$inst getMaster] getHeight]]
    set width [to_microns [[$inst getMaster] getWidth]]
    set y [expr {0.048 * floor(($core_margin + $core_height - $height) / 0.048)}]
    place_macro -macro_name [$inst getName] -location [list $table_x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set table_x [expr {$site_width * round(($table_x + $width + 30.0) / $site_width)}]
}

# pins from the pin order file, clockwise: west edge upward, then north edge eastward
set edges {}
set edge ""
set order_file [open $pin_order]
set order [read $order_file]
close $order_file
foreach line [split $order \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {$line in {north south east west}} { set edge $line; continue }
    dict lappend edges $edge $line
}
set north_pins [dict get $edges north]
set pitch [expr {0.048 * floor(($die_width - 20.0) / [llength $north_pins] / 0.048)}]
set x [expr {0.048 * round(($die_width - $pitch * ([llength $north_pins] - 1)) / 2 / 0.048) + 0.012}]
foreach pin $north_pins {
    place_pin -pin_name $pin -layer $north_pin_layer -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}
set west_pins [dict get $edges west]
set west_bottom [expr {$core_margin + 2 * $bank_height + $bank_row_gap + 5.0}]
set pitch [expr {0.048 * floor(($die_height - 10.0 - $west_bottom) / [llength $west_pins] / 0.048)}]
set y [expr {0.048 * round($west_bottom / 0.048) + 0.012}]
foreach pin $west_pins {
    place_pin -pin_name $pin -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
}

tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

check_macros
save_stage 2_floorplan
