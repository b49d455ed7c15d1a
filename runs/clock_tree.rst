Clock trees and macro clock offset
==================================

Commit a503487, ``make gds clock-report`` at 8 threads, the layout that the
whole sign-off run passed.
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
the second 1 macro, 6 groups and one gate for skew, the third 1 macro and
4 groups.

Insertion delay and skew
------------------------

Latency is the mean over rising-edge registers, macros and clock gates left
out, as the port budgets count it. Port skew is the largest distance of a
port-path register from that mean. The bound is 5% of the period, 35.45 ps.

=========  ========  ===========  ==========  ==========  ============
Clock      Corner    Latency ps   Min ps      Max ps      Port skew ps
=========  ========  ===========  ==========  ==========  ============
core_clk   slow      333.6        294.3       412.4       15.7
core_clk   typical   251.9        218.9       318.7       15.2
core_clk   fast      206.3        177.3       271.3       15.7
reg_clk    slow      339.1        336.4       340.8       2.7
reg_clk    typical   248.1        245.0       249.7       3.0
reg_clk    fast      194.9        191.4       197.1       3.5
=========  ========  ===========  ==========  ==========  ============

The two trees meet within 3.8 ps at the typical corner, where the insertion
delay is about 250 ps. They part by 5.5 ps at the slow corner and 11.4 ps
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
Smallest offset        68.6        48.3        37.3
Largest offset         108.5       82.9        68.7
=====================  ==========  ==========  ==========

The taps are a level of the tree apart, 30 to 40 ps, so the offset lands
between 37 and 69 ps at the fast corner. Where it is short, hold repair
buffers the macro inputs that miss. Pads can only add delay, so the short
ones stay short.

Clock slew
----------

The worst clock-pin slew, macros included, is 67.2 ps at the slow corner,
61.4 ps at the typical one and 58.5 ps at the fast one, all at the clock
pin of pair 0's A bank. Its last clock pad, a BUFx12f, stands beyond the B
bank, 49 um from the pin, because the pair logic between the banks is a
fence that admits only its group's cells. The sign-off check counts the
registers' clock pins only (aim 60 ps at the typical corner) and read
48.1 ps; the macro pin's slew enters its timing through the macro's view,
and that timing passed. A first ECO with BUFx2 and then BUFx4f pads at the
macros read 119.5 and 74.1 ps at the typical corner on the three padded
macro clock pins, so the macro pads are BUFx12f.

Commit 678f3e7 put the last pad of a bank macro into its pair channel's
group, and the worst pin then read 52.7, 47.2 and 47.7 ps, with setup at
+1.5 ps on the router's extraction. Its whole sign-off run passed 22 checks
and was stopped before placement, macros, power, ir and routing had ended,
so the change was taken back and stands as the next layout change.
