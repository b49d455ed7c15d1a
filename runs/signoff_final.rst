Whole sign-off of the routed layout
===================================

``signoff run signoff/ndpsync.toml -j 8 --record`` on the routed layout of
commit a503487 (the flow of dc8795d), with an empty pending list, both modes
(``func`` and ``shift``) at the slow, typical and fast corners. The run took
2 h 38 min beside other work and wrote ``runs/signoff.csv``. Its last line
read::

   SIGNOFF PASS ndpsync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable because this run wrote the record; later runs
are compared with it.

Excerpts
--------

Timing, worst items of the slack check::

   pass setup/func/SS : 0.005721 ns (at least 0), u_backend.g_lane[1].u_unmap.g_part[0].g_stream[1].value[2]$_DFF_P_/QN to u_backend.g_lane[1].g_stream[1].u_rotator.real_real[22]$_DFF_P_/D
   pass output_setup/func/SS : 0.12221 ns (at least 0), u_control.address[10]$_DFF_P_/QN to s_fft_tready
   pass hold/func/FF : 0.007502 ns (at least 0), u_backend.g_lane[1].g_stream[0].u_rotator.product_re[1]$_DFF_P_/QN to u_backend.g_lane[1].g_stream[0].u_rotator.product_re[15]$_DFF_P_/SI
   pass setup/shift/SS : 3.608 ns (at least 0), s_fft_tuser[2] to u_correlator.error_pulse$_SDFF_PP0_/D
   pass recovery/func/SS : 0.66897 ns (at least 0), core_rst_n to u_core_reset.sync_second$_DFF_PN0_/RESETN

Clocks::

   pass port_skew/func/SS/core_clk : 0.01502 ns (at most 0.03545), u_correlator.state[1]$_DFF_P_/CLK at 0.3494, mean 0.3344; 0 of 745 port registers over
   pass port_skew/func/FF/core_clk : 0.017792 ns (at most 0.03545), g_pair[0].u_channel.capture_data[3]$_DFF_P_/CLK at 0.2254, mean 0.2076; 0 of 745 port registers over
   pass slew/func/TT : 48.06 ps (at most 60), g_pair[0].u_channel.access_row[1]$_DFF_P_/CLK; 0 of 11822 pins over

Layout::

   pass routing rules : 0 violations
   pass opens : 0 of 123593 signal nets open
   pass drop/VDD : 1.1371 % (at most 2), 7.96 mV at clock_pad72510 (84.294, 88.83)
   pass drop/VSS : 1.0464 % (at most 2), 7.33 mV at clkbuf_7_35__f_core_clk (303.507, 86.4)
   pass total : 117 mW on the run test=workload, mode func, corner TT
   pass electrical slew/func/SS : 0 pins over; worst load_slew28509/A 0.3127 ns (at most 0.32)

Figures
-------

=====================================  ==================  ===============
Figure                                 First whole run     This run
                                       (f7ebef3 + flow)    (a503487)
=====================================  ==================  ===============
Verdict                                FAIL                PASS
Setup slack, func, slow corner         +5.6 ps             +5.7 ps
Setup slack, shift, slow corner        not recorded        +3,608 ps
Hold slack, fast corner                +4.7 ps             +7.5 ps
Port register skew, worst              49.8 ps             17.8 ps
Clock-pin slew, typical                49.1 ps             48.1 ps
Routing rule violations                8                   0
Deck markers outside stock rules       4,916               0
Static drop, VDD and VSS               not run             1.14%, 1.05%
Power on the workload                  not run             117.0 mW
Placed cells                           not recorded        111,539
Utilization                            not recorded        58.3%
Wire length                            945,275 um          941,505 um
=====================================  ==================  ===============

Notes that the run printed, and what they leave open
----------------------------------------------------

* The deck ran on 219 of the die's 1,092 windows; ``--seed`` draws others.
  The other 873 windows were not checked in this run.
* 100,231 markers lie in 14 rules that stock blocks break too, and are not
  judged.
* The macros have typical timing views only, so paths that touch them,
  their power (2.0 mW for each 256x256 macro and 0.6 mW for each 128x64
  one, which is 104 of the 117 mW) and the drop are estimates.
* One set of wire rules serves the slow and the fast corner.
* The LVS has no ASAP7 deck: the GDS's metal and vias were traced to the
  cells' pins, and no device was extracted; the macros are black boxes.
* The RTL check rests 2,136 of 40,496 compare points on 20,000 random
  cycles, not on the proof (the rotator products).
* One control mutant survives (``landing`` stuck at 1 in the write rotator),
  as the verification document argues.
* The drop is static, with ideal supplies at the 213 M9 pin shapes of each
  net.

The layout of this run
----------------------

The run judged the layout that the committed flow of a503487 builds, which
is also the layout of the last commit: commit 678f3e7 moved the last clock
pad of a bank macro into its pair channel's fence and was taken back (see
the record on ECO rounds). The ECO stage had read setup +0.1 ps and hold
+7.2 ps on the router's extraction; sign-off's extraction read +5.7 and
+7.5 ps.

The same command on the layout of 678f3e7, from a second checkout with its
own build folder, had passed lock, size, design, structure, equiv, bench,
coverage, crossings, gatesim, mutants, rtl, lvs, grid, drc, electrical,
parasitics, slack, corners, exceptions, clocks, constrained and sdc (setup
+6.2 ps, hold +7.2 ps) after 2 h 15 min, and was stopped to free the machine
for CI; placement, macros, power, ir and routing had not ended, and it wrote
no record.
