ndpsync integration notes
=========================

Clock insertion delay
---------------------

Both clock trees are built to one insertion delay, so that the top delivers
``core_clk`` and ``reg_clk`` with their rising edges aligned at the block's
pins and the neighbour's port registers are balanced to the block's. The
delay is the mean clock arrival at the block's registers, macros and clock
gates left out, which is also what the port budgets count from.

==========  ==============  ==============  ==========================
Corner      ``core_clk``    ``reg_clk``     Port register skew
==========  ==============  ==============  ==========================
slow        333.6 ps        339.1 ps        15.7 ps and 2.7 ps
typical     251.9 ps        248.1 ps        15.2 ps and 3.0 ps
fast        206.3 ps        194.9 ps        15.7 ps and 3.5 ps
==========  ==============  ==============  ==========================

The top should balance to about 250 ps at the typical corner. The skew
column gives the largest distance of a port-path register from its clock's
mean, for ``core_clk`` and then ``reg_clk``; the bound is 35.45 ps. The
figures are from the clock tree report of the routed layout at commit
a503487 (``make clock-report``), read on the router's extraction, as the run
record on the clock trees and the macro clock offset gives them. The whole
sign-off run on that layout read a mean arrival of 252.9 ps for
``core_clk`` and 247.1 ps for ``reg_clk`` at the typical corner, and a port
register skew of 17.8 ps at worst. The macro
figures of that record rest on the macros' typical-only timing view.

The block is one flat level with no hardened partition inside it, so its
sign-off timing is already flat and no hierarchical timing check applies
inside it. The top times the block from the hand-off views below.

Port timing
-----------

The block meets the budgets of the interface document counted from the mean
clock arrival above. Every input, the clocks included, is assumed driven by
a BUFx4_ASAP7_75t_L and every output loaded with 5 fF. The asynchronous
resets ``core_rst_n`` and ``reg_rst_n`` need no relation to a clock edge;
their wires inside the block are bounded by one period of their clock.

Pins
----

The north edge carries the FFT stream group west of the estimate stream group
on M5, in the order of the pin-order file handed over with the views. The
west edge carries the clocks, resets, AXI4-Lite, ``irq`` and the scan ports
on M4. The supply pins are the M9 straps, VDD and VSS alternating at a pitch
of 5.4 um, and the top's grid must feed them on M9.

Scan
----

There are 16 chains. Chains 0 to 14 are on ``core_clk`` and chain 15 is on
``reg_clk``; chain *k* runs from ``scan_in[k]`` to ``scan_out[k]``. In shift
mode both clocks run at 5.0 ns with ``scan_en`` and ``scan_mode`` at 1, and
``scan_mode`` bypasses the reset synchronizers.

Hand-off views
--------------

``make handoff`` writes the GDS, the LEF abstract, a Liberty view for each
corner (slow, typical, fast), one SPEF, the final netlist, the SDC and the
pin-order file. Each Liberty view is written in a session of its own, from an
SDC without the driving cells, so that the fast view carries fast clock-to-
output delays: on the final layout ``m_est_tvalid`` rises 418 ps after the
clock at the slow corner, 316 ps at the typical one and 259 ps at the fast
one, at the smallest load of each table. The SPEF is the router's extraction
with the platform's one set of wire rules, which serves every corner; the
sign-off command extracts each corner on its own.
