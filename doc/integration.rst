ndpsync integration notes
=========================

ndpsync is handed over as one flat hard macro of 387.45 x 277.83 um with
18 SRAM macros inside, routed on M1 to M7 with its supply pins on M9. It has
no hardened partition inside, so its sign-off timing is already flat and
the top times it from the views listed at the end. The figures below are
from the layout that commit 8f1cc27 builds, the layout of release 1.1 and
of its whole sign-off run (route-18) named in the README. Release 1.0's
figures (commit 854c73d) are given beside them where they moved.

Clocks
------

``core_clk`` (709 ps) and ``reg_clk`` (1,418 ps) must come from one root
with their rising edges aligned at the block's pins, because paths between
the two domains are timed as synchronous. Both trees inside the block are
built to one insertion delay, the mean clock arrival at the registers
(macros and clock gates left out), which is also what the port budgets
count from.

==========  ==============  ==============  ==================  ==================
Corner      ``core_clk``    ``reg_clk``     Port-register skew  Port-register skew
            mean arrival    mean arrival    ``core_clk``        ``reg_clk``
==========  ==============  ==============  ==================  ==================
slow        294.7 ps        321.0 ps        16.4 ps             2.5 ps
typical     222.9 ps        235.1 ps        13.0 ps             2.9 ps
fast        183.3 ps        185.0 ps        11.9 ps             3.4 ps
==========  ==============  ==============  ==================  ==================

The figures are the sign-off command's, read on its own extraction in the
whole run of 8f1cc27. The top's tree must reach the block's two clock pins
at the same time. The top's registers that talk to the block should be
clocked about 223 ps after those pins at the typical corner, the block's
``core_clk`` insertion delay, so that they meet the block's port registers
on one edge. The ``reg_clk`` registers' mean comes 12 ps later (235.1
ps), and the register interface's budgets count from that mean. Release 1.1 moved the insertion delay: release 1.0 read
334.5, 253.0 and 207.6 ps for ``core_clk`` at the slow, typical and fast
corners, so a top balanced to 1.0's views must be balanced again, some
30 ps earlier at the typical corner. A top balanced to the views of 1.1's
first candidate (204bac9: 303.1, 227.2 and 185.0 ps) is 4 ps off at the
typical corner and should take the 1.1 views.
The port-register skew is the largest distance of a port-path register from its
clock's mean, against a bound of 5% of each clock's period (35.45 ps and
70.9 ps).

Port timing
-----------

Every budget is counted from the mean clock arrival above, as a delay
outside the block after the clock edge. The interface document gives the
protocols. Every input, the clocks included, is assumed driven by a
BUFx4_ASAP7_75t_L and every output loaded with 5 fF.

=====================  ========================================  ==========  ============  =============
Interface              Ports                                     Clock       Input max ps  Output max ps
=====================  ========================================  ==========  ============  =============
FFT stream             ``s_fft_*``                               core_clk    300           320
estimate stream        ``m_est_*``                               core_clk    320           285
register interface     ``s_axil_*``, ``irq``                     reg_clk     700           700
scan, func mode        ``scan_in[0:14]``, ``scan_out[0:14]``     core_clk    142           142
scan, func mode        ``scan_in[15]``, ``scan_out[15]``         reg_clk     284           284
every port, shift      all                                       both        1,000         1,000
=====================  ========================================  ==========  ============  =============

Every minimum is 0 ps. The asynchronous resets ``core_rst_n`` and
``reg_rst_n`` need no relation to a clock edge. Their wires inside the block
are bounded by one period of their own clock (709 and 1,418 ps), and their
release is taken by the synchronizers. In the func mode ``scan_en`` and
``scan_mode`` must be held at 0.

Pins
----

==========  =====  ======  ==============================================================
Edge        Layer  Pins    Ports
==========  =====  ======  ==============================================================
north       M5     155     FFT stream, 14.2 to 95.5 um from the west corner
north       M5     526     estimate stream, 96.1 to 373.3 um
west        M4     145     clocks, resets, AXI4-Lite, ``irq``, ``scan_*``, 175.5 to 265.3 um
whole die   M9     2       VDD and VSS straps, 1.6 um wide, alternating at 5.4 um
==========  =====  ======  ==============================================================

The north edge follows the pin-order file handed over with the views, which
is the baseband partition's order. Positions on the west edge count upward
from the south corner.

Supply and static drop
----------------------

The supply pins are the M9 straps, which run the full height of the die.
The top's grid must join every strap on M9. With ideal supplies at every
M9 strap, the sign-off command reads a static drop of 1.11% of VDD and
1.31% of VSS inside the block at the workload's power (1.0: 1.12% and
1.05%). The top's grid may therefore take up to 0.89% on VDD and 0.69% on
VSS before the block's pins, to stay within 2% per rail.

Power
-----

=============================================  ==========
Part                                           Power mW
=============================================  ==========
SRAM macros, 18 (Liberty power and assumed)    103.75
registers (sequential)                         5.65
clock tree (buffers and clock gates)           4.74
logic (combinational)                          2.57
total                                          116.70
=============================================  ==========

Power is the sign-off command's in the whole run of 8f1cc27 (1.0:
117.04 mW), at the
typical corner in the func mode,
with activity from the workload simulation (two lanes, every bandwidth,
core_clk at 709 ps). The activity comes from a run without cell delays,
so glitch power is left out. Each SRAM macro counts its own Liberty power
plus an assumed 2.0 mW for each 256x256 and 0.6 mW for each 128x64 macro,
because the macros' views state no array power. The drop analysis uses the
same total for each macro.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and
released through a two-stage synchronizer and two more flops in its own
domain, so the top may assert and release either reset with no relation to
the clocks. The clock of the domain must run while its reset is asserted.

=========================  ==================================================================
Event                      Seen at the ports, counted in edges of the domain's own clock
=========================  ==================================================================
``core_rst_n`` asserted    ``s_fft_tready`` and ``m_est_tvalid`` fall after the second edge,
                           and the core logic resets on the third. The NDP in progress is
                           dropped, and the registers keep their values.
``core_rst_n`` released    the core runs from the fifth edge and takes its first beat on the
                           sixth at the earliest
``reg_rst_n`` asserted     the AXI4-Lite ready and valid outputs and ``irq`` fall after the
                           second edge, and the registers reset on the third. The core
                           finishes its NDP.
``reg_rst_n`` released     the slave takes its first transaction on the sixth edge at the
                           earliest
=========================  ==================================================================

A reset must therefore be held for at least three edges of its clock. At
power-up both may be asserted together and released in either order.
STATUS.CORE_RESET reads 1 from a register reset until the synchronized core
reset state has been seen.

Scan
----

============  ==========  =========  ====================================
Chains        Clock       Flops      Ports
============  ==========  =========  ====================================
0 to 13       core_clk    780 each   ``scan_in[k]`` to ``scan_out[k]``
14            core_clk    774        ``scan_in[14]`` to ``scan_out[14]``
15            reg_clk     124        ``scan_in[15]`` to ``scan_out[15]``
============  ==========  =========  ====================================

In the shift mode both clocks run at 5.0 ns with ``scan_en`` and
``scan_mode`` at 1, and ``scan_mode`` bypasses the reset synchronizers,
whose four flops are not scanned. Each hop goes from QN to the next scan
input, so the data is inverted at every flop. Every chain has an even
number of flops. Chains 0 and 12 invert from end to end, because the
path from their last flop to ``scan_out`` passes an inverter; the others
do not (``scripts/check_scan.sh`` on the final netlist of 8f1cc27).

From release 1.1 the chains are stitched again after the clock tree,
clock branch by clock branch, so that a hop captures no later than it
launches. Each chain keeps its flops and its length, but the order within
it differs from 1.0's, and from that of 1.1's first candidate (204bac9),
whose clock branches differ: test patterns must be generated from the 1.1
final netlist of 8f1cc27, whose chain order ``scripts/gate_netlist.py
chains`` traces.

Macros
------

The 16 symbol banks (fakeram7_256x256) and the two tables
(fakeram7_128x64) have typical-corner timing views only. The block's
sign-off timed them at the slow and fast corners with a 10% derate on that
view, so every path through a macro is an estimate, and the macros' power
is the assumption given above. The top's sign-off must take the same
views, and the block's figures through the macros hold only as far as
those views do.

Margins inside the block
------------------------

The worst slacks inside the block are +10.4 ps of setup (func mode, slow
corner) and +3.7 ps of hold (fast corner, both modes), from the whole run
of 8f1cc27 (1.0: +6.2 and +7.2 ps). They are read with the block's own
extraction, its ideal clock sources and its port budgets. Release 1.1
takes out the hold buffers that the block's extraction shows beyond a
5 ps margin at the router, so its hold margin at sign-off is smaller than
1.0's. A top that times the block flat brings its own clock arrivals at
the two clock pins and its own extraction around the macro, so it must
time hold inside the block again there: 3.7 ps is all the hold margin that
the block keeps, and a top that reads hold inside a block some 4 to 6 ps
worse than the block alone would need to pad the worst ends.

Hand-off views
--------------

``make handoff`` writes, from committed files, into ``build/handoff``:

=======================  ==================================================
File                     Contents
=======================  ==================================================
``ndpsync.odb``          routed database
``ndpsync.def``          routed layout
``ndpsync.gds``          layout, with the cells' and macros' drawn layers
``ndpsync.lef``          abstract, every used layer blocked over the die
``ndpsync_slow.lib``     timing model, slow corner (SS, 0.63 V, 100 C)
``ndpsync_typical.lib``  timing model, typical corner
``ndpsync_fast.lib``     timing model, fast corner
``ndpsync.v``            final netlist
``ndpsync.spef``         extraction; one set of wire rules serves every corner
``pin_order.txt``        pin order
``ndpsync_func.sdc``     func mode, port budgets against register clock pins
``ndpsync_shift.sdc``    shift mode, the same
=======================  ==================================================

Each Liberty view is written in a session of its own from the func SDC
without the driving cells, so that the fast view carries fast
clock-to-output delays and no clock arc counts a driver. Its cell area is
the die area. The SDCs name register clock pins of the final netlist as
reference pins, so a top that times the block flat applies them as written,
and a top that times the Liberty views takes the arcs instead.
``make handoff-check`` opens the abstract, the DEF, the database and each
Liberty view in the router and compares die, pins, layers, sides and the
arcs of every port; the run record on the hand-off views gives the result.
