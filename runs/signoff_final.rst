Whole sign-off of the routed layout
===================================

Release 1.3
-----------

A clean clone of commit 8612d78 with an empty build folder, then ``make
signoff SIGNOFF_FLAGS=--record``, which built the flow from synthesis to
GDS at 8 threads and ran ``signoff run signoff/ndpsync.toml -j 12 --record``
and every script of ``make routed-checks`` (run route-23). The clone stood
where the locked copy of the limits is found, and the pending list was
empty. Both modes were timed at the slow, typical and fast corners. The
whole ``make`` took 110 min and exited 0. The routed DEF of the clone was
byte for byte that of the trial build tree-15-9 (``runs/clock_tree_branches.rst``,
md5 9fbd2190...). The sign-off command's last line read::

   SIGNOFF PASS ndpsync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing, clocks, layout, power and goals, the worst item of each kind::

   pass setup/func/SS : 0.003125 ns (at least 0), u_backend.g_lane[0].u_unmap.g_part[1].g_stream[0].value[1]$_DFF_P_/QN to u_backend.g_lane[0].g_stream[0].u_rotator.imag_real[22]$_DFF_P_/D
   pass output_setup/func/SS : 0.090267 ns (at least 0), u_control.address[10]$_DFF_P_/QN to s_fft_tready
   pass hold/func/FF : 0.003886 ns (at least 0), u_backend.transport[95]$_DFF_P_/QN to u_backend.g_lane[0].u_unmap.g_part[1].sum_12[16]$_DFF_P_/D
   pass setup/shift/SS : 3.6096 ns (at least 0), s_fft_tlast to u_correlator.u_sample_gate.u_icg/ENA
   pass port_skew/func/SS/core_clk : 0.01848 ns (at most 0.03545), u_correlator.beat_pulse$_SDFF_PP0_/CLK at 0.2553, mean 0.2738; 0 of 749 port registers over
   pass slew/func/TT : 45.976 ps (at most 60), g_pair[1].u_channel.capture_data[63]$_DFF_P_/CLK; 0 of 11822 pins over
   pass rules : 0 violations
   pass drop/VDD : 1.7279 % (at most 2), 12.1 mV at clkbuf_leaf_64_core_clk (84.294, 86.13)
   pass drop/VSS : 1.3816 % (at most 2), 9.67 mV at clkbuf_leaf_46_core_clk (303.156, 85.86)
   pass total : 116.9 mW on the run test=workload, mode func, corner TT
   pass placed_cells : 99565 (at most 1.0129e+05)

The electrical check passed at every corner in both modes (13 of 13
items), where route-22 had failed it at one macro leaf. The project's
scripts, from the same ``make signoff``::

   LATENCY max 11 cycles from bank address register to estimate output register, bound 12
   rtl: RESET-X PASS: no control output unknown in 64 cycles after reset
   SCAN PASS: 16 chains shift, 2372 cycles
   read data route (routed): worst 104.1 um at g_pair[2].u_channel.u_bank_b.u_macro rd_out[196], limit 160 um
   SLVT share: 18,652 of 99,565 placed standard cells, 18.7%, limit 35%
   pins: 826 placed, 826 listed, 0 faults
   check_clock_slew: PASS: 18 macros; register 64.9 ps at slow, register 46.4 ps at typical, register 45.4 ps at fast, macro 51.7 ps at slow, macro 46.6 ps at typical, macro 44.0 ps at fast
   build/flow/6_final.v: no instance shares its name with a net or port
   farthest cell: _119187_ at (292.63, 247.45) um, 31.5 um from cluster 27 (logic strip), reach 33 um, mean 18.5 um over 98,291 cells, 0 beyond

=====================================  ===============  ===============
Figure                                 b972929          8612d78
                                       (route-21)       (route-23)
=====================================  ===============  ===============
Setup slack, func, slow corner         +9.3 ps          +3.1 ps
Hold slack, fast corner                +4.0 ps          +3.9 ps
Port register skew, worst              28.1 ps          18.5 ps
Register clock-pin slew, typical       52.3 ps          46.0 ps
Static drop, VDD and VSS               1.37%, 1.26%     1.73%, 1.38%
Power on the workload                  117.8 mW         116.9 mW
Clock tree power, typical              5.97 mW          5.01 mW
Placed cells                           99,900           99,565
Cell area                              14,184 um2       14,158 um2
Wire length                            977,924 um       973,941 um
core_clk register spread, slow,        81.8 / 78.0 ps   44.2 / 48.9 ps
before / after the ECO (router)
Sign-off ``clock_skew_ns`` figure      75.9 ps          47.3 ps
=====================================  ===============  ===============

The register spread of 8612d78 is that of tree-15-9, whose routed DEF is
the same. Power at the typical corner was 103.74 mW in the macros, 5.56 mW
in the registers, 5.01 mW in the clock tree and 2.55 mW in logic, 2.72 mW
of it leakage (116.86 mW in all). The notes of the run were those of
route-21: 107,170 stock markers in 14 rules in the deck's 219 windows, and
2,136 of 40,496 RTL compare points on 20,000 random cycles. Setup inside
the block fell from +9.3 to +3.1 ps: the worst path is of the same kind as
before (lane 0's unmap registers into its rotator), and the router's
extraction read it at +1.6 ps after the last ECO step
(``runs/clock_tree_branches.rst``).

The drop at the worst VDD point, the same macro leaf buffer as in route-21
and route-22, read 1.73% (route-22: 1.92%). Of the 52 tap and relay buffers,
19 stand in the short rows of the macro channels, where a relay's straight
line to its load runs and no long row lies within reach of the tap moves.

Release 1.3, first signed-off layout
------------------------------------

The layout of b972929 passed its whole run but missed the 117.0 mW power
target and the 50 ps register spread target, which the layout of 8612d78
above meets.

A clean clone of commit b972929 with an empty build folder, then ``make
signoff SIGNOFF_FLAGS=--record``, which built the flow from synthesis to
GDS at 8 threads and ran ``signoff run signoff/ndpsync.toml -j 8 --record``
and every script of ``make routed-checks`` (run route-21). The clone stood
where the locked copy of the limits is found, and the pending list was
empty. Both modes were timed at the slow, typical and fast corners. The
whole ``make`` took 123 min, with three further DRC draws beside it
(``runs/drc_draws.rst``), and exited 0. The routed DEF and SPEF of the clone
were byte for byte those of the CI clone of b972929 and of the trial build
ir-13-5 (``runs/tap_drop.rst``). The sign-off command's last line read::

   SIGNOFF PASS ndpsync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing, clocks, layout, power and goals, the worst item of each kind::

   pass setup/func/SS : 0.009342 ns (at least 0), u_backend.g_lane[0].u_unmap.g_part[1].g_stream[0].value[2]$_DFF_P_/QN to u_backend.g_lane[0].g_stream[0].u_rotator.imag_real[25]$_DFF_P_/D
   pass output_setup/func/SS : 0.10126 ns (at least 0), u_control.request$_DFFE_PP_/QN to s_fft_tready
   pass hold/func/FF : 0.004006 ns (at least 0), u_rotator.g_slot[2].slot_value[19]$_DFF_P_/QN to g_pair[5].u_channel.u_bank_a.u_macro/wd_in[83]
   pass setup/shift/SS : 3.6062 ns (at least 0), s_fft_tvalid to u_correlator.u_sample_gate.u_icg/ENA
   pass port_skew/func/SS/core_clk : 0.028117 ns (at most 0.03545), u_access.answer$_DFF_P_/CLK at 0.3199, mean 0.2917; 0 of 749 port registers over
   pass slew/func/TT : 52.321 ps (at most 60), g_pair[1].u_channel.capture_data[41]$_DFF_P_/CLK; 0 of 11822 pins over
   pass rules : 0 violations
   pass drop/VDD : 1.3656 % (at most 2), 9.56 mV at clkbuf_leaf_64_core_clk (84.294, 86.13)
   pass drop/VSS : 1.2633 % (at most 2), 8.84 mV at _100922_ (302.859, 85.86)
   pass total : 117.8 mW on the run test=workload, mode func, corner TT
   pass placed_cells : 99900 (at most 1.0129e+05)

The project's scripts, from the same ``make signoff``::

   LATENCY max 11 cycles from bank address register to estimate output register, bound 12
   rtl: RESET-X PASS: no control output unknown in 64 cycles after reset
   SCAN PASS: 16 chains shift, 2372 cycles
   read data route (routed): worst 104.5 um at g_pair[2].u_channel.u_bank_b.u_macro rd_out[196], limit 160 um
   SLVT share: 18,334 of 99,900 placed standard cells, 18.4%, limit 35%
   pins: 826 placed, 826 listed, 0 faults
   check_clock_slew: PASS: 18 macros; register 74.7 ps at slow, register 53.8 ps at typical, register 45.8 ps at fast, macro 51.3 ps at slow, macro 45.9 ps at typical, macro 43.3 ps at fast
   build/flow/6_final.v: no instance shares its name with a net or port
   farthest cell: _119187_ at (292.63, 247.45) um, 31.5 um from cluster 27 (logic strip), reach 33 um, mean 18.5 um over 98,626 cells, 0 beyond

The first whole run of the 1.3 RTL (route-20), the same ``make`` in a clean
clone of 41dd3b8, took about 112 min and read::

   SIGNOFF FAIL ndpsync (not signed off): 27 passed; failed: ir
   fail drop/VDD: 2.0607 % (at most 2), 14.4 mV at macro_tap_3 (143.208, 170.91)
   pass drop/VSS: 1.4091 % (at most 2), 9.86 mV at clkbuf_2_0__f_core_clk (157.734, 185.76)

Its cause, the fix of 813de6b and b972929 and the trials between are in
``runs/tap_drop.rst`` (review row F6).

=====================================  ===============  ===============  ===============
Figure                                 41a029c          41dd3b8          b972929
                                       (release 1.2,    (1.3 RTL,        (release 1.3,
                                       route-19)        route-20)        route-21)
=====================================  ===============  ===============  ===============
Verdict                                PASS             FAIL (ir)        PASS
Setup slack, func, slow corner         +5.6 ps          +8.8 ps          +9.3 ps
Setup slack, shift, slow corner        +3,599 ps        +3,607 ps        +3,606 ps
Hold slack, fast corner                +3.5 ps          +2.9 ps          +4.0 ps
Port register skew, worst              13.2 ps          24.6 ps          28.1 ps
Register clock-pin slew, typical       53.4 ps          51.9 ps          52.3 ps
Static drop, VDD and VSS               1.15%, 1.55%     2.06%, 1.41%     1.37%, 1.26%
Power on the workload                  116.6 mW         117.8 mW         117.8 mW
Clock tree power, typical              4.71 mW          5.97 mW          5.97 mW
Placed cells                           100,166          99,844           99,900
Cell area                              14,192 um2       14,180 um2       14,184 um2
Wire length                            974,213 um       977,819 um       977,924 um
core_clk register spread, slow,        35.6 / 44.0 ps   81.8 / 71.0 ps   81.8 / 78.0 ps
before / after the ECO (router)
Sign-off ``clock_skew_ns`` figure      44.5 ps          69.1 ps          75.9 ps
=====================================  ===============  ===============  ===============

The register spread is the router's, from ``make clock-branches`` in the CI
clone of b972929 and on 41dd3b8. Power at the typical corner was 103.74 mW
in the macros, 5.56 mW in the registers, 5.97 mW in the clock tree and
2.55 mW in logic, 2.71 mW of it leakage: against 1.2, the clock tree's share
grew by 1.26 mW and the rest moved by -0.05 mW. The notes of the run were
those of 1.2, with 107,725 stock markers in 14 rules in the deck's 219
windows and 2,137 of 40,496 RTL compare points on 20,000 random cycles.

Release 1.2
-----------

A clean clone of commit 5ece50f, whose layout files are those of 41a029c
(it adds only the tools' notes), with an empty build folder, then ``make
signoff SIGNOFF_FLAGS=--record``, which built the flow from synthesis to
GDS at 8 threads and ran ``signoff run signoff/ndpsync.toml -j 8 --record``
and every script of ``make routed-checks`` (run route-19). The clone stood
where the locked copy of the limits is found, and the pending list was
empty. Both modes were timed at the slow, typical and fast corners. The
whole ``make`` took 83 min, with the four further DRC draws beside it for
56 min (``runs/drc_draws.rst``), and exited 0. The routed DEF and SPEF of
the clone were byte for byte those of the main checkout's build of the
same flow files. The sign-off command's last line read::

   SIGNOFF PASS ndpsync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing, clocks, layout, power and goals, the worst item of each kind::

   pass setup/func/SS : 0.005628 ns (at least 0), u_backend.g_lane[0].u_unmap.g_part[0].g_stream[1].value[1]$_DFF_P_/QN to u_backend.g_lane[0].g_stream[1].u_rotator.real_imag[20]$_DFF_P_/D
   pass output_setup/func/SS : 0.070128 ns (at least 0), u_control.address[10]$_DFF_P_/QN to s_fft_tready
   pass hold/func/FF : 0.003534 ns (at least 0), u_backend.transport[47]$_DFF_P_/QN to u_backend.g_lane[1].u_unmap.g_part[0].sum_03[16]$_DFF_P_/D
   pass setup/shift/SS : 3.5994 ns (at least 0), s_axil_awvalid to u_control.address[2]$_DFF_P_/D
   pass port_skew/func/SS/core_clk : 0.013216 ns (at most 0.03545), u_backend.u_sequencer.delay_word[0][8]$_DFF_P_/CLK at 0.3121, mean 0.2989; 0 of 750 port registers over
   pass slew/func/TT : 53.403 ps (at most 60), g_pair[1].u_channel.access_row[1]$_DFF_P_/CLK; 0 of 11822 pins over
   pass rules : 0 violations
   pass drop/VDD : 1.1503 % (at most 2), 8.05 mV at clkbuf_leaf_47_core_clk (84.618, 86.67)
   pass drop/VSS : 1.5547 % (at most 2), 10.9 mV at clkbuf_leaf_1_core_clk (286.686, 168.48)
   pass total : 116.6 mW on the run test=workload, mode func, corner TT
   pass placed_cells : 1.0017e+05 (at most 1.0129e+05)

The project's scripts, from the same ``make signoff``::

   LATENCY max 11 cycles from bank address register to estimate output register, bound 12
   rtl: RESET-X PASS: no control output unknown in 64 cycles after reset
   SCAN PASS: 16 chains shift, 2372 cycles
   read data route (routed): worst 107.4 um at g_pair[2].u_channel.u_bank_b.u_macro rd_out[197], limit 160 um
   SLVT share: 19,048 of 100,166 placed standard cells, 19.0%, limit 35%
   pins: 826 placed, 826 listed, 0 faults
   check_clock_slew: PASS: 18 macros; register 56.7 ps at slow, register 52.2 ps at typical, register 52.4 ps at fast, macro 52.9 ps at slow, macro 49.3 ps at typical, macro 48.0 ps at fast
   build/flow/6_final.v: no instance shares its name with a net or port
   farthest cell: _153509_ at (62.40, 250.16) um, 31.5 um from cluster 10 (logic strip), reach 33 um, mean 18.3 um over 98,892 cells, 0 beyond

=====================================  ===============  ===============
Figure                                 8f1cc27          41a029c
                                       (release 1.1,    (release 1.2,
                                       route-18)        route-19)
=====================================  ===============  ===============
Verdict                                PASS             PASS
Setup slack, func, slow corner         +10.4 ps         +5.6 ps
Setup slack, shift, slow corner        +3,597 ps        +3,599 ps
Hold slack, fast corner                +3.7 ps          +3.5 ps
Port register skew, worst              16.4 ps          13.2 ps
Register clock-pin slew, typical       47.7 ps          53.4 ps
Macro clock-pin slew, typical          43.4 ps          49.3 ps
Static drop, VDD and VSS               1.11%, 1.31%     1.15%, 1.55%
Power on the workload                  116.7 mW         116.6 mW
Placed cells                           99,641           100,166
Cell area                              14,160 um2       14,192 um2
Utilization                            57.2%            57.2%
Wire length                            955,272 um       974,213 um
core_clk mean arrival, slow / typical  294.7 / 222.9    298.9 / 226.6
/ fast                                 / 183.3 ps       / 187.3 ps
reg_clk mean arrival, slow / typical   321.0 / 235.1    339.0 / 248.5
/ fast                                 / 185.0 ps       / 195.9 ps
core_clk register spread, slow,        48.4 / 48.3 ps   35.6 / 44.0 ps
before / after the ECO (router)
Sign-off ``clock_skew_ns`` figure      50.2 ps          44.5 ps
=====================================  ===============  ===============

The register spread and the macro slew are the router's, from ``make
clock-branches`` and ``make clock-report``. Power at the typical corner
was 103.74 mW in the macros, 5.60 mW in the registers, 4.71 mW in the
clock tree and 2.56 mW in logic, 2.72 mW of it leakage: 0.09 mW under 1.1
with 1,274 more cells, whose inputs are constant and whose clocks are
tied. The notes of the run were those of 1.1 below, with 105,046 stock
markers in 14 rules in the deck's 219 windows and 2,136 of 40,496 RTL
compare points on 20,000 random cycles.

Release 1.1
-----------

A clean clone of commit 8f1cc27 with an empty build folder, then ``make
signoff SIGNOFF_FLAGS=--record``, which built the flow from synthesis to
GDS at 8 threads and ran ``signoff run signoff/ndpsync.toml -j 8 --record``
and every script of ``make routed-checks`` (run route-18). The clone stood
where the locked copy of the limits is found, and the pending list was
empty. Both modes (``func`` and ``shift``) were timed at the slow, typical
and fast corners. The whole ``make`` took 90 min, with a CI run beside it
for the first 16, and exited 0. The sign-off command's last line read::

   SIGNOFF PASS ndpsync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable because this run wrote ``runs/signoff.csv``.

The run before it, route-17 on 8dd1e76, was stopped after 30 minutes:
the sign-off command's netlist reader refused the final netlist, in which
the isolated macro taps shared their names with their output nets, and
seven checks that read that netlist (rtl, structure, crossings, equiv,
power, ir, gatesim) erred. 8f1cc27 renames the nets and builds the same
layout otherwise.

Excerpts
--------

Timing, the worst item of each kind::

   pass setup/func/SS : 0.010374 ns (at least 0), u_backend.g_lane[0].u_unmap.g_part[1].g_stream[0].value[3]$_DFF_P_/QN to u_backend.g_lane[0].g_stream[0].u_rotator.imag_real[23]$_DFF_P_/D
   pass output_setup/func/SS : 0.085149 ns (at least 0), u_control.address[10]$_DFF_P_/QN to s_fft_tready
   pass hold/func/FF : 0.003688 ns (at least 0), u_backend.g_lane[0].g_stream[5].u_rotator.product_re[8]$_DFF_P_/QN to u_backend.u_output.spare_low[168]$_DFF_P_/D
   pass setup/shift/SS : 3.5973 ns (at least 0), scan_in[3] to u_rotator.u_phasor.x_5[14]$_DFF_P_/SI
   pass hold/shift/FF : 0.003688 ns (at least 0), u_backend.g_lane[0].g_stream[5].u_rotator.product_re[8]$_DFF_P_/QN to u_backend.u_output.spare_low[168]$_DFF_P_/D
   pass recovery/func/SS : 0.67431 ns (at least 0), core_rst_n to u_core_reset.sync_second$_DFF_PN0_/RESETN

Clocks::

   pass port_skew/func/SS/core_clk : 0.016411 ns (at most 0.03545), u_backend.g_lane[1].g_stream[3].u_rotator.imag_real[8]$_DFF_P_/CLK at 0.3111, mean 0.2947; 0 of 747 port registers over
   pass port_skew/func/FF/core_clk : 0.011897 ns (at most 0.03545), u_backend.u_output.head_high[209]$_DFF_P_/CLK at 0.1952, mean 0.1833; 0 of 747 port registers over
   pass slew/func/TT : 47.655 ps (at most 60), g_pair[0].u_channel.access_row[1]$_DFF_P_/CLK; 0 of 11822 pins over

Layout, power and goals::

   pass rules : 0 violations
   pass opens : 0 of 111972 signal nets open
   pass drop/VDD : 1.113 % (at most 2), 7.79 mV at clkbuf_leaf_99_core_clk (101.088, 86.67)
   pass drop/VSS : 1.3079 % (at most 2), 9.15 mV at clkbuf_leaf_49_core_clk (303.507, 85.86)
   pass total : 116.7 mW on the run test=workload, mode func, corner TT
   pass die_area_um2 : 1.0765e+05 (at most 1.077e+05)
   pass placed_cells : 99641 (at most 1e+05)

The project's scripts, from the same ``make signoff``::

   LATENCY max 11 cycles from bank address register to estimate output register, bound 12
   rtl: RESET-X PASS: no control output unknown in 64 cycles after reset
   SCAN PASS: 16 chains shift, 2372 cycles
   read data route (routed): worst 105.9 um at g_pair[2].u_channel.u_bank_b.u_macro rd_out[198], limit 160 um
   SLVT share: 19,406 of 99,641 placed standard cells, 19.5%, limit 35%
   pins: 826 placed, 826 listed, 0 faults
   check_clock_slew: PASS: 18 macros; register 48.6 ps at slow, register 45.9 ps at typical, register 45.8 ps at fast, macro 46.9 ps at slow, macro 43.4 ps at typical, macro 42.1 ps at fast

The name check of the final netlist came into ``make routed-checks`` after
8f1cc27 (da9f35e), so this run did not print it; CI and the release run
do.

Figures
-------

=====================================  ===============  ===============  ===============
Figure                                 854c73d          204bac9          8f1cc27
                                       (release 1.0,    (1.1's first     (release 1.1,
                                       route-15)        candidate,       route-18)
                                                        route-16)
=====================================  ===============  ===============  ===============
Verdict                                PASS             PASS             PASS
Setup slack, func, slow corner         +6.2 ps          +8.5 ps          +10.4 ps
Setup slack, shift, slow corner        +3,614 ps        +3,602 ps        +3,597 ps
Hold slack, fast corner                +7.2 ps          +3.2 ps          +3.7 ps
Port register skew, worst              17.7 ps          12.3 ps          16.4 ps
Register clock-pin slew, typical       48.1 ps          45.3 ps          47.7 ps
Macro clock-pin slew, typical          37.1 ps          43.4 ps          43.4 ps
Routing rule violations                0                0                0
Deck markers outside stock rules       0                0                0
Static drop, VDD and VSS               1.12%, 1.05%     1.18%, 1.04%     1.11%, 1.31%
Power on the workload                  117.0 mW         116.5 mW         116.7 mW
Placed cells                           111,554          99,587           99,641
Cell area                              15,360 um2       14,167 um2       14,160 um2
Utilization                            58.3%            57.2%            57.2%
Die area                               107,645 um2      107,645 um2      107,645 um2
Wire length                            941,392 um       943,678 um       955,272 um
core_clk mean arrival, slow / typical  334.5 / 253.0    303.1 / 227.2    294.7 / 222.9
/ fast                                 / 207.6 ps       / 185.0 ps       / 183.3 ps
reg_clk mean arrival, slow / typical   337.6 / 247.2    320.4 / 234.7    321.0 / 235.1
/ fast                                 / 194.4 ps       / 184.7 ps       / 185.0 ps
core_clk register spread, slow         --               121.1 ps         48.3 ps
(router's extraction, final)
=====================================  ===============  ===============  ===============

The macro clock-pin slew and the register spread come from ``make
clock-report`` and ``make clock-branches`` on the router's extraction,
since the sign-off clock check counts register pins only and holds no
spread; a dash means that the figure was not read. With the sign-off
command's own slow-corner extraction read into the router's timer, the
``core_clk`` registers of 8f1cc27 spread over 47.1 ps (276.3 to 323.4
ps). The sign-off command also reports a figure ``clock_skew_ns`` of
50.2 ps on 8f1cc27, which no limit holds; its help does not say what it
spans, and it was not read on the other layouts.

The hold slack at the fast corner stays about 4 ps below 1.0's, because
the ECO takes out the hold buffers that extraction shows beyond the
router's 5 ps margin; sign-off reads the worst hold (a rotator product to
an output spare register) 0.7 ps below the router's worst, +4.4 ps. The
integration notes give that margin to the top. The VSS drop rose to 1.31%,
at a clock leaf buffer at (303.5, 85.9) um, within the 2% bound.

First candidate of 1.1
~~~~~~~~~~~~~~~~~~~~~~

The layout of 204bac9 was signed off by the same command from a clean
clone (run route-16, SIGNOFF PASS, 27 passed, the lock not applicable
because the clone stood where the locked limits could not be found) and
by a release run (release-3, ``runs/release.rst``). It missed the 50 ps
bound on the ``core_clk`` register spread that release 1.1 set itself
(121.1 ps), so it was not kept as the release. Its excerpts are in this
record as of commit 8cc3f3f.

Power
-----

The power check's figures at the typical corner on the workload:

=============================================  ==========  ==========  ==========
Part                                           1.0, mW     204bac9,    1.1, mW
                                                           mW
=============================================  ==========  ==========  ==========
SRAM macros, 18                                103.74      103.75      103.75
registers (sequential)                         5.60        5.64        5.65
clock tree (buffers and clock gates)           4.72        4.56        4.74
logic (combinational)                          2.97        2.58        2.57
total                                          117.04      116.52      116.70
=============================================  ==========  ==========  ==========

Leakage is 2.73 mW of the 1.1 total. Each macro counts its own Liberty
power and the power that the limits assume for it, as in 1.0. The clock
tree draws 0.18 mW more than on the first candidate, with 18 more clock
buffers (the isolated macro taps).

Notes that the run printed, and what they leave open
----------------------------------------------------

* The deck ran on 219 of the die's 1,092 windows; the others were not
  checked in this run.
* 102,369 markers lie in 14 rules that stock blocks break too, and are not
  judged.
* The macros have typical timing views only, so paths that touch them,
  their power and the drop are estimates.
* One set of wire rules serves the slow and the fast corner.
* The LVS has no ASAP7 deck: the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted. The macros are black boxes.
* The RTL check rests 2,137 of 40,599 compare points on 20,000 random
  cycles, not on the proof (the rotator products).
* One control mutant survives (``landing`` stuck at 1 in the write rotator),
  as the verification document argues.
* The drop is static, with ideal supplies at the 213 M9 pin shapes of each
  net.
* Power comes from a run without cell delays, so glitch power is left out.

Release 1.0
-----------

A clean clone of commit 854c73d with an empty build folder, then
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10``, which built the
flow from synthesis to GDS at 8 threads and ran
``signoff run signoff/ndpsync.toml -j 10 --record`` and every script of
``make routed-checks``. The pending list was empty. Both modes (``func``
and ``shift``) were timed at the slow, typical and fast corners. The flow
took 18 min and the sign-off command 3 h 7 min beside DRC draws and other
runs, and ``make`` exited 0. The sign-off command's last line read::

   SIGNOFF PASS ndpsync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable because this run wrote ``runs/signoff.csv``.
Later runs are compared with it.

Excerpts of 1.0
~~~~~~~~~~~~~~~

Timing, the worst item of each kind::

   pass setup/func/SS : 0.006192 ns (at least 0), u_backend.g_lane[1].u_unmap.g_part[0].g_stream[1].value[1]$_DFF_P_/QN to u_backend.g_lane[1].g_stream[1].u_rotator.real_real[22]$_DFF_P_/D
   pass output_setup/func/SS : 0.12245 ns (at least 0), u_control.address[10]$_DFF_P_/QN to s_fft_tready
   pass hold/func/FF : 0.007231 ns (at least 0), u_backend.g_lane[0].g_stream[2].u_rotator.imag_imag[13]$_DFF_P_/QN to u_backend.g_lane[0].g_stream[2].u_rotator.imag_imag[23]$_DFF_P_/SI
   pass setup/shift/SS : 3.6139 ns (at least 0), s_fft_tvalid to u_correlator.beat_index[8]$_DFFE_PP_/D
   pass recovery/func/SS : 0.66898 ns (at least 0), core_rst_n to u_core_reset.sync_second$_DFF_PN0_/RESETN

Clocks::

   pass port_skew/func/SS/core_clk : 0.014732 ns (at most 0.03545), u_correlator.state[1]$_DFF_P_/CLK at 0.3492, mean 0.3345; 0 of 745 port registers over
   pass port_skew/func/FF/core_clk : 0.017661 ns (at most 0.03545), g_pair[0].u_channel.capture_data[3]$_DFF_P_/CLK at 0.2253, mean 0.2076; 0 of 745 port registers over
   pass slew/func/TT : 48.066 ps (at most 60), g_pair[0].u_channel.access_row[1]$_DFF_P_/CLK; 0 of 11822 pins over

Layout, power and goals::

   pass rules : 0 violations
   pass opens : 0 of 123608 signal nets open
   pass drop/VDD : 1.1213 % (at most 2), 7.85 mV at clkbuf_leaf_14_core_clk (84.726, 101.25)
   pass drop/VSS : 1.0463 % (at most 2), 7.32 mV at clkbuf_7_35__f_core_clk (303.507, 86.4)
   pass total : 117 mW on the run test=workload, mode func, corner TT
   pass slew/func/SS : 0 pins over; worst load_slew28509/A 0.3123 ns (at most 0.32)
   pass die_area_um2 : 1.0765e+05 (at most 1.077e+05)

The project's scripts, from the same ``make signoff``::

   LATENCY max 11 cycles from bank address register to estimate output register, bound 12
   6_final: no control output unknown in 64 cycles after reset (scan_out unknown in 64, not counted)
   SCAN PASS: 16 chains shift, 2372 cycles
   read data route (routed): worst 106.1 um at g_pair[2].u_channel.u_bank_b.u_macro rd_out[202], limit 160 um
   SLVT share: 19,973 of 111,554 placed standard cells, 17.9%, limit 35%
   pins: 826 placed, 826 listed, 0 faults
   check_clock_slew: PASS: 18 macros; register 52.7 ps at slow, register 47.2 ps at typical, register 47.7 ps at fast, macro 42.1 ps at slow, macro 37.1 ps at typical, macro 34.8 ps at fast

Figures of 1.0
~~~~~~~~~~~~~~

=====================================  ===============  ===============
Figure                                 a503487          854c73d
                                       (earlier run)    (this run)
=====================================  ===============  ===============
Verdict                                PASS             PASS
Setup slack, func, slow corner         +5.7 ps          +6.2 ps
Setup slack, shift, slow corner        +3,608 ps        +3,614 ps
Hold slack, fast corner                +7.5 ps          +7.2 ps
Port register skew, worst              17.8 ps          17.7 ps
Register clock-pin slew, typical       48.1 ps          48.1 ps
Macro clock-pin slew, typical          61.4 ps          37.1 ps
Routing rule violations                0                0
Deck markers outside stock rules       0                0
Static drop, VDD and VSS               1.14%, 1.05%     1.12%, 1.05%
Power on the workload                  117.0 mW         117.0 mW
Placed cells                           111,539          111,554
Utilization                            58.3%            58.3%
Die area                               107,645 um2      107,645 um2
Wire length                            941,505 um       941,392 um
=====================================  ===============  ===============

The macro clock-pin slew comes from ``make clock-report`` on the router's
extraction, since the sign-off clock check counts register pins only. The
one layout change between the two runs is the last clock pad of each bank
macro inside its pair channel's fence (616f1ae).

Power of 1.0
~~~~~~~~~~~~

The power check's figures at the typical corner on the workload:

=============================================  ==========
Part                                           Power mW
=============================================  ==========
SRAM macros, 18                                103.74
registers (sequential)                         5.60
clock tree (buffers and clock gates)           4.72
logic (combinational)                          2.97
total                                          117.04
=============================================  ==========

Each macro counts its own Liberty power and the power that the limits
assume for it, 2.0 mW for each 256x256 and 0.6 mW for each 128x64 macro,
33.2 mW in all. The Liberty part is 3.92 mW for a 256x256 macro (3.79 mW
of clock-pin internal power and 0.13 mW of leakage) and about 3.9 mW for a
128x64 one, 70.5 mW in all. The drop analysis takes the same sum for each
macro (5.92 mW for a 256x256 macro, about 4.5 mW for a 128x64 one), so the
macros are 104 of the 117 mW because both parts count, and not through the
assumed power alone. Internal, switching and leakage power of the cells
and the macros' Liberty part add up to 83.8 mW, and the assumed macro
power to the rest.

Notes of the 1.0 run
~~~~~~~~~~~~~~~~~~~~

* The deck ran on 219 of the die's 1,092 windows. Further draws by seed are
  in the DRC record.
* 99,704 markers lie in 14 rules that stock blocks break too, and are not
  judged.
* The macros have typical timing views only, so paths that touch them,
  their power and the drop are estimates.
* One set of wire rules serves the slow and the fast corner.
* The LVS has no ASAP7 deck: the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted. The macros are black boxes.
* The RTL check rests 2,137 of 40,496 compare points on 20,000 random
  cycles, not on the proof (the rotator products).
* One control mutant survives (``landing`` stuck at 1 in the write rotator),
  as the verification document argues.
* The drop is static, with ideal supplies at the 213 M9 pin shapes of each
  net.
