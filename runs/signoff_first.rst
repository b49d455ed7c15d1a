First whole sign-off
====================

Commit f7ebef3 with the flow files of this change uncommitted, first
routed layout (the clock tree of ``runs/clock_tree.rst`` before the ECO
pads, the old power grid and abutted bank rows), then
``signoff run signoff/ndpsync.toml -j 4 --out build/so_full1``. The run
took 2 h 15 min alone on the machine, and its last line read::

   SIGNOFF FAIL ndpsync (not signed off): 10 passed; failed: gatesim, equiv, rtl, crossings, placement, macros, grid, antenna, lvs, corners, slack; open: structure, routing, power, ir, drc, parasitics, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Every check under "failed" passed on the layout and failed only because its
pending row had to go. The misses were these::

   fail rules/Metal_Spacing/M4: 8 in .../routing/violations.txt: _013999_ and inst:g_pair[0].u_channel.u_bank_b.u_macro at 49.422 86.184 um, ...
   fail rule/V8.S.1-2: 4904 of 'Min. spacing between V8 : 57.nm' at (224.88, 233.31) in ndpsync, ...
   fail port_skew/func/SS/core_clk: 0.0498 ns (at most 0.03545), u_rotator.g_slot[3].slot_value[23]$_DFF_P_/CLK at 0.3658, mean 0.316; 103 of 749 port registers over
   fail slew/func/SS: 4 pins over; worst scan_en_buffer_1_17/A 0.3438 ns (at most 0.32), ...
   fail SS: 64 of 124309 loaded nets have no or partial parasitics (unrouted or open?): scan_in[10], ...
   error run: the parasitics do not fit the layout (instance scan_in_buffer\[10\]:A not found)

Sign-off timed setup at +5.6 ps (slow corner) and hold at +4.7 ps (fast
corner), at every corner of both modes. The router's own extraction had read
+1.6 and +9.7 ps.

Causes and fixes
----------------

**Supply vias.** The M8 straps over the rows were centred on a rail of
their own net, so at every M9 strap their via arrays met the single-cut
stacks of that rail (8,475 V8 spacing markers in the router's check, 4,904
in the deck). The macro grid's M8 straps reached 1.3 um into the halo and
met the rails' stacks wherever an M9 strap crossed the halo edge (66
markers at x = 36.6 and 202.7 um). Both sets of M8 straps are gone: the
macros' M4 stripes rise to M9 by single-cut stacks, and the rails by theirs.
The placement estimate of the drop did not change (16.8 and 26.8 mV).

**Bank row seam.** The lowest read pin of each upper bank (``rd_out[0]``)
lies 48 nm above the lower bank's M4 obstruction. The rows now stand
0.288 um apart (six M4 tracks). A gap of one cell row (0.27 um) took the
upper banks' pins off their tracks, and the router found no access point on
4,184 pins.

**Scan names.** The scan stitch named its port buffers
``scan_in_buffer[N]`` and ``scan_out[N]_buffer``. DEF writes such names
escaped and SPEF plain, so sign-off could not fit the parasitics of 64 nets,
and power and drop could not run. The buffers and their nets now have plain
names (``scan_in_buffer_N``).

**Slew.** The scan_en tree's long upper wires were over the 320 ps limit
after extraction. The router stage now runs ``repair_design`` with a 10%
margin on the global routes.

**Port skew.** The port-path registers stood up to 49.8 ps from the mean.
The ECO stage now pads early groups on extracted wires (see the clock tree
record).

Unchecked
---------

The drop check did not run on this layout, so the M2 rails are judged only
by the placement estimate here. gatesim, rtl and the bench ran on this
layout's netlist and passed, and were not run again on the final one.
