Release runs
============

Release 1.3
-----------

Run release-6. A clean clone of main at commit bd20bd4, with an empty
build folder, then::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

which built the flow from synthesis to GDS at 8 threads, ran ``signoff run
signoff/ndpsync.toml -j 12 --release`` and every script of ``make
routed-checks``. ``make`` exited 0 after 102 min; the CI command ran on
another clean clone of bd20bd4 beside it for its first 30 min, at a lower
priority, and passed. Commit bd20bd4 changes no file that the layout is
built from since 8612d78, the commit that the record run (route-23) signed
off, and ``signoff/pending`` is empty. The fresh build's routed DEF, final
netlist and SPEF are byte for byte those of the record run's build.

The sign-off command's last line read::

   SIGNOFF PASS ndpsync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record comparison, the goals and the lock, in part::

   pass listed : 0 figures are not in runs/signoff.csv (--record writes them)
   pass measured : 0 recorded figures were not measured
   pass setup_slack_ns : 0.003125, recorded as 0.003125 (within 0.0142)
   pass hold_slack_ns : 0.003886, recorded as 0.003886 (within 0.0142)
   pass power_mw : 116.86, recorded as 116.86 (within 2.34)
   pass wire_length_um : 9.7394e+05, recorded as 9.7394e+05 (within 1.95e+04)
   pass placed_cells : 99565 (at most 1.0129e+05)
   pass die_area_um2 : 1.0765e+05 (at most 1.077e+05)
   pass files : 0 of 1 locked files are missing or changed

The record comparison passed 21 of 21 items, and the goals 7 of 7. The
project's scripts in the same ``make`` printed the record run's lines::

   LATENCY max 11 cycles from bank address register to estimate output register, bound 12
   SCAN PASS: 16 chains shift, 2372 cycles
   read data route (routed): worst 104.1 um at g_pair[2].u_channel.u_bank_b.u_macro rd_out[196], limit 160 um
   SLVT share: 18,652 of 99,565 placed standard cells, 18.7%, limit 35%
   build/flow/6_final.v: no instance shares its name with a net or port
   farthest cell: _119187_ at (292.63, 247.45) um, 31.5 um from cluster 27 (logic strip), reach 33 um, mean 18.5 um over 98,291 cells, 0 beyond

Release 1.2
-----------

Run release-5. A clean clone of main at commit d0bed67, with an empty
build folder, then::

   make signoff SIGNOFF_FLAGS=--release

which built the flow from synthesis to GDS at 8 threads, ran ``signoff run
signoff/ndpsync.toml -j 8 --release`` and every script of ``make
routed-checks``. ``make`` exited 0 after 74 min, with the CI command on a
clean clone beside it for its last 20 min. Commit d0bed67 changes
no file that the layout is built from since 41a029c, the commit that the
record run (route-19) signed off, and ``signoff/pending`` is empty. The
fresh build's routed DEF, final netlist and SPEF are byte for byte those
of the record run's build; its GDS differs only in the dates of its
library and structure header records (268 records).

The sign-off command's last line read::

   SIGNOFF PASS ndpsync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record comparison, the goals and the lock::

   pass listed : 0 figures are not in runs/signoff.csv (--record writes them)
   pass measured : 0 recorded figures were not measured
   pass setup_slack_ns : 0.005628, recorded as 0.005628 (within 0.0142)
   pass hold_slack_ns : 0.003534, recorded as 0.003534 (within 0.0142)
   pass power_mw : 116.61, recorded as 116.61 (within 2.33)
   pass wire_length_um : 9.7421e+05, recorded as 9.7421e+05 (within 1.95e+04)
   pass placed_cells : 1.0017e+05 (at most 1.0129e+05)
   pass die_area_um2 : 1.0765e+05 (at most 1.077e+05)
   pass files : 0 of 1 locked files are missing or changed

The record comparison passed 21 of 21 figures, and the goals 7 of 7. The
project's scripts in the same ``make`` printed the record run's lines,
the spare-reach check among them::

   LATENCY max 11 cycles from bank address register to estimate output register, bound 12
   SCAN PASS: 16 chains shift, 2372 cycles
   read data route (routed): worst 107.4 um at g_pair[2].u_channel.u_bank_b.u_macro rd_out[197], limit 160 um
   SLVT share: 19,048 of 100,166 placed standard cells, 19.0%, limit 35%
   build/flow/6_final.v: no instance shares its name with a net or port
   farthest cell: _153509_ at (62.40, 250.16) um, 31.5 um from cluster 10 (logic strip), reach 33 um, mean 18.3 um over 98,892 cells, 0 beyond

Release 1.1
-----------

Run release-4. A clean clone of main at commit 4b0a9eb, with an empty
build folder, then::

   make signoff SIGNOFF_FLAGS=--release

which built the flow from synthesis to GDS at 8 threads, ran ``signoff run
signoff/ndpsync.toml -j 8 --release`` and every script of ``make
routed-checks``. ``make`` exited 0 after 83 min. Commit 4b0a9eb changes no
file that the layout is built from since 8f1cc27, the commit that the
record run (route-18) signed off, and ``signoff/pending`` is empty. The
fresh build's routed DEF, final netlist and SPEF are byte for byte those
of the record run's build.

The sign-off command's last line read::

   SIGNOFF PASS ndpsync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record comparison, the goals and the lock::

   pass listed : 0 figures are not in runs/signoff.csv (--record writes them)
   pass measured : 0 recorded figures were not measured
   pass setup_slack_ns : 0.010374, recorded as 0.010374 (within 0.0142)
   pass hold_slack_ns : 0.003688, recorded as 0.003688 (within 0.0142)
   pass power_mw : 116.7, recorded as 116.7 (within 2.33)
   pass wire_length_um : 9.5527e+05, recorded as 9.5527e+05 (within 1.91e+04)
   pass placed_cells : 99641 (at most 1e+05)
   pass die_area_um2 : 1.0765e+05 (at most 1.077e+05)
   pass files : 0 of 65 locked files are missing or changed

The record comparison passed 21 of 21 figures, and the goals 7 of 7. The
project's scripts in the same ``make`` printed the record run's lines
(latency 11 cycles, reset-X pass, 16 chains shifting 2,372 cycles, read
data 105.9 um, SLVT 19.5%, 826 pins in order, clock slew pass), and the
name check of the final netlist, which the record run's commit did not
yet hold, passed::

   build/flow/6_final.v: no instance shares its name with a net or port

Release 1.1, first candidate
----------------------------

Run release-3, on the layout of 204bac9, which missed the 50 ps bound on
the ``core_clk`` register spread and is not the release. A clean clone of main at commit 8cc3f3f, with an empty
build folder, then::

   make signoff SIGNOFF_FLAGS=--release

which built the flow from synthesis to GDS at 8 threads, ran ``signoff run
signoff/ndpsync.toml -j 8 --release`` and every script of ``make
routed-checks``. ``make`` exited 0 after 90 min. Commit 8cc3f3f changes no
file that the layout is built from since 204bac9, the commit that the
record run (route-16) signed off, and ``signoff/pending`` is empty. The
fresh build's routed DEF, final netlist and SPEF are byte for byte those
of the record run's build and of the working tree's.

The sign-off command's last line read::

   SIGNOFF PASS ndpsync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record comparison, the goals and the lock::

   pass listed : 0 figures are not in runs/signoff.csv (--record writes them)
   pass measured : 0 recorded figures were not measured
   pass setup_slack_ns : 0.008467, recorded as 0.008467 (within 0.0142)
   pass hold_slack_ns : 0.003168, recorded as 0.003168 (within 0.0142)
   pass power_mw : 116.52, recorded as 116.52 (within 2.33)
   pass wire_length_um : 9.4368e+05, recorded as 9.4368e+05 (within 1.89e+04)
   pass placed_cells : 99587 (at most 1e+05)
   pass die_area_um2 : 1.0765e+05 (at most 1.077e+05)
   pass files : 0 of 65 locked files are missing or changed

The record comparison passed 21 of 21 figures, and the goals 7 of 7. The
project's scripts in the same ``make`` printed the record run's lines
(latency 11 cycles, reset-X pass, 16 chains shifting 2,372 cycles, read
data 106.0 um, SLVT 19.4%, 826 pins in order, clock slew pass).

Release 1.0
-----------

Run release-2. A clean clone of main at commit 71a16a7, with an empty
build folder, then::

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

which built the flow from synthesis to GDS at 8 threads (17 min), ran
``signoff run signoff/ndpsync.toml -j 12 --release`` (2 h 20 min, alone
on the machine) and every script of ``make routed-checks``. ``make``
exited 0 after 2 h 36 min. Commit 71a16a7 changes no file that the layout
is built from since 854c73d, the commit that the record run signed off,
and ``signoff/pending`` is empty.

The layout is the record run's. The fresh build's routed DEF, final
netlist and SPEF are byte for byte those of the record run's build, and
its GDS differs only in the dates of the library and structure headers
(27,751,446 records compared). The sign-off command's input list differs
from the record run's in the GDS's digest alone.

The sign-off command's last line read::

   SIGNOFF PASS ndpsync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A release run allows nothing open and compares its figures with the record
in ``runs/signoff.csv``. Against the record run it adds two checks,
``goals`` and ``record``; ``record`` was not applicable there, because that
run wrote the record.

Excerpts of 1.0
~~~~~~~~~~~~~~~

The record comparison and the goals::

   pass listed : 0 figures are not in runs/signoff.csv (--record writes them)
   pass measured : 0 recorded figures were not measured
   pass setup_slack_ns : 0.006192, recorded as 0.006192 (within 0.0142)
   pass hold_slack_ns : 0.007231, recorded as 0.007231 (within 0.0142)
   pass power_mw : 117.04, recorded as 117.04 (within 2.34)
   pass wire_length_um : 9.4139e+05, recorded as 9.4139e+05 (within 1.88e+04)
   pass die_area_um2 : 1.0765e+05 (at most 1.077e+05)
   pass drain_excess_cycles : -41 (at most 100)
   pass pass_row_cycles : 4000 (at most 4096)

All 21 items of ``record`` and all 6 of ``goals`` passed.

Timing and clocks, the worst item of each kind::

   pass setup/func/SS : 0.006192 ns (at least 0), u_backend.g_lane[1].u_unmap.g_part[0].g_stream[1].value[1]$_DFF_P_/QN to u_backend.g_lane[1].g_stream[1].u_rotator.real_real[22]$_DFF_P_/D
   pass hold/func/FF : 0.007231 ns (at least 0), u_backend.g_lane[0].g_stream[2].u_rotator.imag_imag[13]$_DFF_P_/QN to u_backend.g_lane[0].g_stream[2].u_rotator.imag_imag[23]$_DFF_P_/SI
   pass setup/shift/SS : 3.6139 ns (at least 0), s_fft_tvalid to u_correlator.beat_index[8]$_DFFE_PP_/D
   pass port_skew/func/FF/core_clk : 0.017661 ns (at most 0.03545), g_pair[0].u_channel.capture_data[3]$_DFF_P_/CLK at 0.2253, mean 0.2076; 0 of 745 port registers over
   pass slew/func/TT : 48.066 ps (at most 60), g_pair[0].u_channel.access_row[1]$_DFF_P_/CLK; 0 of 11822 pins over

Layout and drop::

   pass rules : 0 violations
   pass opens : 0 of 123608 signal nets open
   pass drop/VDD : 1.1213 % (at most 2), 7.85 mV at clkbuf_leaf_14_core_clk (84.726, 101.25)
   pass drop/VSS : 1.0463 % (at most 2), 7.32 mV at clkbuf_7_35__f_core_clk (303.507, 86.4)

The project's checks in the same ``make``::

   check_clock_slew: PASS: 18 macros; register 52.7 ps at slow, register 47.2 ps at typical, register 47.7 ps at fast, macro 42.1 ps at slow, macro 37.1 ps at typical, macro 34.8 ps at fast
   SCAN PASS: 16 chains shift, 2372 cycles
   read data route (routed): worst 106.1 um at g_pair[2].u_channel.u_bank_b.u_macro rd_out[202], limit 160 um
   SLVT share: 19,973 of 111,554 placed standard cells, 17.9%, limit 35%
   pins: 826 placed, 826 listed, 0 faults

The latency script (11 cycles, bound 12), the reset-X script on the RTL and
on the final netlist, and the floorplan script passed as well.

What the pass leaves as estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run's notes are those of the record run: the macros have typical-only
timing views and power from Liberty plus the assumed figure, so their
paths, the power and the drop are estimates; one set of RC rules serves
the slow and the fast corner; the kit has no LVS deck, so the GDS's metal
was traced to the cells' pins and no device was extracted; the DRC deck
ran on 219 of the die's 1,092 windows (``runs/drc_draws.rst`` has four
more draws); 2,137 of 40,496 RTL compare points rest on 20,000 random
cycles; one control mutant survives (``doc/verification.rst``).

The earlier attempt
~~~~~~~~~~~~~~~~~~~

Run release-1 started the same command in the record run's clone, brought
to commit 7d06f8b, at 00:03 on the previous day. It had passed 21 checks
with none failed when the session's time ran out, 2 h 7 min in, and it
printed no verdict.
