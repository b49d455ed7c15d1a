Clock trees and macro clock offset
==================================

Commit 678f3e7, ``make gds clock-report`` at 8 threads.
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
6 ps early at the slow corner gets BUFx4f stages in front of its clock
gate, and a failing capture register's clock gate gets useful skew (see
the record on ECO rounds). The first round padded 3 macros and 10 groups,
the second 2 macros, 6 groups and one gate for skew, the third 1 macro and
4 groups. The last pad of a bank macro joins its pair channel's fence, so
that it stands beside the pin.

Insertion delay and skew
------------------------

Latency is the mean over rising-edge registers, macros and clock gates left
out, as the port budgets count it. Port skew is the largest distance of a
port-path register from that mean. The bound is 5% of the period, 35.45 ps.

=========  ========  ===========  ==========  ==========  ============
Clock      Corner    Latency ps   Min ps      Max ps      Port skew ps
=========  ========  ===========  ==========  ==========  ============
core_clk   slow      333.6        294.5       412.9       15.7
core_clk   typical   251.8        219.2       319.4       15.4
core_clk   fast      206.3        177.5       272.0       15.7
reg_clk    slow      339.2        336.4       340.7       2.8
reg_clk    typical   248.1        245.0       249.9       3.1
reg_clk    fast      195.0        191.4       197.2       3.5
=========  ========  ===========  ==========  ==========  ============

The two trees meet within 3.7 ps at the typical corner, where the insertion
delay is about 250 ps. They part by 5.6 ps at the slow corner and 11.3 ps
at the fast one, because the ``reg_clk``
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
Smallest offset        68.1        47.8        36.7
Largest offset         108.6       82.7        69.5
=====================  ==========  ==========  ==========

The taps are a level of the tree apart, 30 to 40 ps, so the offset lands
between 37 and 70 ps at the fast corner. Where it is short, hold repair
buffers the macro inputs that miss. Pads can only add delay, so the short
ones stay short.

Clock slew
----------

The worst clock-pin slew, macros included, is 52.7 ps at the slow corner,
47.2 ps at the typical one (limit 60 ps) and 47.7 ps at the fast one. A
first ECO with BUFx2 and then BUFx4f pads at the macros read 119.5 and
74.1 ps at the typical corner on the three padded macro clock pins. Each
macro clock pin loads 25 fF, so the macro pads are BUFx12f. Before the last
pad joined the fence, pair 0's A bank read 61.4 ps (dc8795d). The whole
sign-off run at a503487 counts the registers' clock pins only and read
48.1 ps there.
