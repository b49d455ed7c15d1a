Clock trees and macro clock offset
==================================

Uncommitted tree on commit f7ebef3, ``make gds clock-report`` at 8 threads.
The figures are from ``build/flow/reports/6_final_clock_tree.rpt``, read on
the extracted routed layout with the slow, typical and fast libraries. The
macros have a typical view only, so every macro figure below rests on it.

Method
------

``flow/cts.tcl`` builds both trees in one call with a 50 ps skew bound and a
45 ps slew aim. The tree builder balances the macros with the flops, so each
macro then takes its clock from a higher net of its own branch, and a leaf
that also drives flops first gives its macros a buffer of their own
(BUFx12f). Clock-gate groups whose registers sit on port paths and arrive
more than 12 ps late are moved up their branch alike. ``reg_clk`` gets a
chain of BUFx4f at its port until its mean latency matches that of
``core_clk``, averaged over the slow and fast corners.

Moving a leaf loads the net above it, so the offsets that placement shows
do not survive routing. ``flow/eco.tcl`` therefore times the routed layout
once more and only adds delay: a macro clock more than 10 ps ahead of its
aim gets BUFx12f stages at its pin, and a port-register group more than
10 ps early at the slow corner gets BUFx4f stages in front of its clock
gate. The first round padded 3 macros and 9 groups, the second 1 macro and 2
groups.

Insertion delay and skew
------------------------

Latency is the mean over rising-edge registers, macros and clock gates left
out, as the port budgets count it. Port skew is the largest distance of a
port-path register from that mean. The bound is 5% of the period, 35.45 ps.

=========  ========  ===========  ==========  ==========  ============
Clock      Corner    Latency ps   Min ps      Max ps      Port skew ps
=========  ========  ===========  ==========  ==========  ============
core_clk   slow      324.5        294.4       412.6       23.8
core_clk   typical   245.1        219.1       317.1       21.5
core_clk   fast      201.0        177.4       269.6       20.1
reg_clk    slow      339.1        336.3       340.7       2.8
reg_clk    typical   248.1        245.0       249.8       3.1
reg_clk    fast      195.0        191.4       197.2       3.5
=========  ========  ===========  ==========  ==========  ============

The two trees meet within 3 ps at the typical corner, where the integration
notes should take the insertion delay (about 246 ps). They part by 14.6 ps
at the slow corner and 6.0 ps at the fast one, because the ``reg_clk``
chain is mostly cell delay and ``core_clk`` mostly wire.

The spread inside ``core_clk`` is wide (118 ps at the slow corner). The
latest registers are the capture flops in the pair channels, whose gated
branches the builder balances coarsely.

Macro offset
------------

The offset is the mean latency of the pair's channel flops (for the two
tables, of all ``core_clk`` registers) less the macro's own clock latency.
The aim is 60 ps at the fast corner, which covers the macros' 50 ps input
hold, 55 ps with the 10% derate of the typical-only view.

=====================  ==========  ==========  ==========
Macros                 Slow ps     Typical ps  Fast ps
=====================  ==========  ==========  ==========
Smallest offset        61.9        45.6        35.2
Largest offset         107.2       81.4        67.3
=====================  ==========  ==========  ==========

The taps are a level of the tree apart, 30 to 40 ps, so the offset lands
between 35 and 67 ps at the fast corner. Where it is short, hold repair
buffers the macro inputs that miss. Pads can only add delay, so the short
ones stay short.

Clock slew
----------

The worst clock-pin slew is 60.8 ps at the slow corner, 54.4 ps at the
typical one (limit 60 ps) and 51.3 ps at the fast one. A first ECO with
BUFx2 and then BUFx4f pads at the macros read 119.5 and 74.1 ps at the
typical corner on the three padded macro clock pins. Each macro clock pin
loads 25 fF, so the macro pads are now BUFx12f.
