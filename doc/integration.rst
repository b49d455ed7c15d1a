ndpsync integration notes
=========================

ndpsync is handed over as one flat hard macro of 387.45 x 277.83 um with
18 SRAM macros inside, routed on M1 to M7 with its supply pins on M9. It has
no hardened partition inside, so its sign-off timing is already flat and
the top times it from the views listed at the end. The figures below are
from the layout that commit 8612d78 builds, the layout of release 1.3 and
of its whole sign-off run (route-23) named in the README.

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
slow        273.8 ps        301.2 ps        18.5 ps             2.9 ps
typical     214.6 ps        222.4 ps        15.9 ps             2.8 ps
fast        183.3 ps        176.8 ps        14.4 ps             3.1 ps
==========  ==============  ==============  ==================  ==================

The figures are the sign-off command's, read on its own extraction in the
whole run of 8612d78. The top's tree must reach the block's two clock pins
at the same time. The top's registers that talk to the block should be
clocked about 215 ps after those pins at the typical corner, the block's
``core_clk`` insertion delay, so that they meet the block's port registers
on one edge. The ``reg_clk`` registers' mean comes 7.8 ps later (222.4
ps), and the register interface's budgets count from that mean. Against
the views of b972929, the first signed-off 1.3 layout, the ``core_clk``
insertion delay is 14.4 ps earlier at the typical corner (it read 291.7,
229.0 and 196.0 ps), and the ``reg_clk`` mean moved by less than 1 ps, so a
top balanced to those views should take the new ones.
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
M9 strap, the sign-off command reads a static drop of 1.73% of VDD and
1.38% of VSS inside the block at the workload's power. The top's grid may
therefore take up to 0.27% on VDD and 0.62% on VSS before the block's pins,
to stay within 2% per rail.

Power
-----

=============================================  ==========
Part                                           Power mW
=============================================  ==========
SRAM macros, 18 (Liberty power and assumed)    103.74
registers (sequential)                         5.56
clock tree (buffers and clock gates)           5.01
logic (combinational)                          2.55
total                                          116.86
=============================================  ==========

Power is the sign-off command's in the whole run of 8612d78, at the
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
                           and the core logic resets on the third. A beat taken before then
                           is carried out in full, with its DONE or FRAME_ERROR. The NDP in
                           progress is dropped, and the registers keep their values.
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

ID register
-----------

The read-only register ID at offset 0x010 of the AXI4-Lite register space
(``reg_clk`` domain) reads 0x4E44_1300 in release 1.3 (0x4E44_1200 in
1.2). Bits 31:16 hold the
block code 0x4E44, bits 15:8 the base-layer release 0x13 and bits 7:0 the
metal revision 0x00. Software reads it to tell which release of the block
it talks to. The register is described in the interface specification,
section Registers.

Each of the eight metal revision bits is taken from a pair of kit tie cells,
placed side by side beside the read-data flop of that bit.

=============================================  ====================  ==========================
Instance, bit *i*                              Cell                  Release 1.3
=============================================  ====================  ==========================
``u_control.g_metal_rev[i].u_bit.u_high``      TIEHIx1_ASAP7_75t_L   output unconnected
``u_control.g_metal_rev[i].u_bit.u_low``       TIELOx1_ASAP7_75t_L   drives bit *i*
=============================================  ====================  ==========================

Both cells are under dont_touch from synthesis on, so synthesis and repair
keep them. A metal-only revision changes a bit by moving its connection to
the other tie of its pair, which is done in metal alone.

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
number of flops, and no chain inverts from end to end in release 1.3
(``scripts/check_scan.sh`` on the final netlist of 8612d78; in 1.1 chains
0 and 12 did, through an inverter before ``scan_out``). The 182 spare
flops are on no chain, with SE and SI tied low.

From release 1.1 the chains are stitched again after the clock tree,
clock branch by clock branch, so that a hop captures no later than it
launches. Each chain keeps its flops and its length, but the order within
it differs from 1.0's, and from that of 1.1's first candidate (204bac9),
whose clock branches differ. Releases 1.2 and 1.3 have new clock branches
again, so test patterns for 1.3 must be generated from its final netlist
of 8612d78, whose chain order ``scripts/gate_netlist.py chains`` traces.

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

The worst slacks inside the block are +3.1 ps of setup (func mode, slow
corner) and +3.9 ps of hold (fast corner, both modes), from the whole run
of 8612d78. They are read with the block's own extraction, its ideal clock
sources and its port budgets. The ECO takes out the hold buffers that the
block's extraction shows beyond a 5 ps margin at the router, so little
hold margin is left at sign-off. A top that times the block flat brings its
own clock arrivals at the two clock pins and its own extraction around the
macro, so it must time setup and hold inside the block again there: 3.1 ps
and 3.9 ps are all the margins that the block keeps, and a top that reads
hold inside a block some 4 to 6 ps worse than the block alone would need to
pad the worst ends.

Metal-only fixes
----------------

A later logic fix can be made on the routed database of release 1.3
without new base layers, by wiring in spare cells that are already placed
across the block. The fix follows the rule of a metal-only spin of this
kit, which keeps the layers below V1 and may change V1 and all above it.

=========================================================  ==========
Layers                                                     Fix
=========================================================  ==========
front-end layers and the cells' internal layers            kept
M1, which carries the cells' pins and the supply rails     kept
V1                                                         may change
wiring and vias from M2 up (signals on M2 to M7, the       may change
supply grid above)
=========================================================  ==========

Spare cells
~~~~~~~~~~~

The layout holds 91 clusters of 14 spare cells, 1,274 cells with the ties.
They are placed after global placement, over the logic strip, in each pair
channel and in each gap between pairs, so that no standard cell lies more
than 33 um from a cluster. The distance is Manhattan, from the cell's
centre to the farthest cell of the nearest cluster. The reach of 33 um is
derived in the specification, section Sizing, as the distance at which the
wire out to a spare and back costs a tenth of the 709 ps period at the
slow corner, for the spare function whose best size reaches least.

========  ============  =====  ===============================================
Function  Cell          Count  Note
========  ============  =====  ===============================================
inv       INVx1         1
inv       INVx2         1
nand2     NAND2x1       1
nor2      NOR2x1        1
aoi22     AOI22x1       1
oai22     OAI22x1       1
xor2      XOR2x2        1
mux       AO22x1        1      multiplexer, with one inverter
buf       BUFx2         1
flop      SDFHx1        2      scan flop, fixed in place, not dont_touch
tie       TIELOx1       3      at most 10 inputs each
========  ============  =====  ===============================================

The cells are the kit's _ASAP7_75t_L masters. The kit has no two-input
multiplexer cell, so the AO22x1 serves as one. All inputs of a cluster are
tied low and all outputs are left open. The gates and ties are under
dont_touch. The flops are left free of it, because a dont_touch flop stops
the tree builder. Their clock pins are tied low with their D, SE and SI
pins, so the spare flops draw no clock power, stand outside the
``core_clk`` tree and its spread, and join no scan chain. The 16 chains
hold the flops given under Scan.

A spare is named ``spare_<cluster>_<function>_<k>``, a tie
``spare_<cluster>_tie_<t>`` and the tie's net ``spare_<cluster>_low_<t>``.
The hand-off view ``ndpsync_spares.csv`` lists each spare with its cell,
function, master, x, y, cluster and region, where x and y are the cell's
centre in um. ``make handoff`` writes it from the routed DEF with
``scripts/check_spares.py --map``.

Making a fix
~~~~~~~~~~~~

1. Synthesise the changed RTL and find the changed logic. No tool computes
   a functional patch. The fan-in cones of the changed registers are
   compared with those of the routed netlist, matched by register name,
   because gate names do not match.
2. Map each new gate onto the nearest free spare of its function within
   the reach, and each new flop onto a spare flop. The flop's CLK then joins
   the clock net at the nearest leaf of the tree, which changes only metal,
   and its clock insertion must be checked against the spread and the
   port-register skew.
3. Disconnect the ties from the spare inputs that the fix uses and connect
   those inputs to the nets of the fix. Unused inputs of a spare stay tied.
4. Disconnect the dead gates of the old logic and leave them in place.
   Removing them would change the base layers.
5. Set the metal revision in the same patch (below).
6. Route the changed nets alone, as described below.
7. Fill, extract and run the sign-off.

The router also moves neighbouring wires and the clock trunks, and neither
FIXED wiring nor dont_touch holds them, so the flow's ECO round (which
removes fill and places and routes incrementally) cannot be used. Instead a
scratch router session is started from the DEF, not from the database. In
it every net that the fix does not change is made special, with its shapes
as special wires, and the changed nets are routed. Their wiring is then
spliced back into the patched DEF.

Each fix that reaches silicon increments the metal revision, to 0x01 for
the first metal-only spin of release 1.3. The bits that change move their
connection from ``u_low`` to ``u_high``, or back.

Sign-off of a fix
~~~~~~~~~~~~~~~~~

The patch is kept in ``eco/`` as a script run on the routed database of
release 1.3. It has a separate sign-off configuration, with the same
limits as the block and a ``[frozen]`` table that compares the final layout
with the start::

   [frozen]
   start = "build/eco/start.def"
   keep = ["base_layers", "pins", "outline", "pin_order"]

The start is a copy of the routed DEF of release 1.3, taken before the
patch runs. ``base_layers`` holds the same cells in the same places, fill
included, which is what makes the change metal-only. ``pins`` holds the
pin shapes, ``outline`` the die and the core, and ``pin_order`` the edge
and order of the pins. An ``except`` list is added only if a fix needs one,
with a reason for each entry. The sign-off command checks the base layers
itself, so the project keeps no base-layer check of its own.

The configuration and the ``eco/`` script come with the first fix that has
a reason (a report, a review or a failing test). No such fix has been
made. The three faults of release 1.2 (the design review, rows F1 to F3)
were mended in the RTL and laid out by a new run, which gave release 1.3
its own base layers, so no patch of 1.2 exists.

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
``ndpsync_spares.csv``   spare map, each spare with its centre and cluster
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
