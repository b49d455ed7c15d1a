Cell accounting by flow stage
=============================

``scripts/cell_classes.py`` counts the cells of the synthesized netlist and
of each stage's DEF by class, from instance names and masters, on the
layout that commit 854c73d builds at 8 threads (the layout of the whole
sign-off run in the README). A hold buffer counts against scan inputs when
every pin at the end of its buffer chain is a scan input (SI). Clock pads
that the ECO stage adds for useful skew are read from its log. The table
below is the script's output.

===================================  =========  =========  ==========  ===========  =========  =========
Class                                synthesis  placement  clock tree  tree repair  route      ECO
===================================  =========  =========  ==========  ===========  =========  =========
logic                                78,920     74,714     74,714      74,140       71,312     71,236
flops                                11,822     11,822     11,822      11,822       11,822     11,822
clock gates                          74         74         74          74           74         74
scan-enable tree                     0          546        546         546          546        546
scan port buffers                    0          28         28          28           28         28
port buffers                         0          784        784         784          784        784
placement repair buffers             0          328        328         328          321        321
clock-tree buffers                   0          0          755         755          755        755
clock pads                           0          0          0           0            0          31
useful-skew pads                     0          0          0           0            0          1
hold buffers, scan inputs            0          0          0           2,265        3,445      4,081
hold buffers, functional inputs      0          0          0           1,972        2,766      3,557
setup repair                         0          9,245      9,245       9,597        18,038     18,318
taps                                 0          12,675     12,675      12,675       12,675     12,675
macros                               18         18         18          18           18         18
placed cells, taps and macros aside  90,816     97,541     98,296      102,311      109,891    111,554
fill and decap (left out)            0          0          0           0            1,416,704  1,413,477
===================================  =========  =========  ==========  ===========  =========  =========

The sign-off command counts 111,554 placed cells, which is the last total
row. Setup repair (cells that the router's timing repair adds, rebuffers
and remapped gates) is the largest class. Half of it comes at placement,
and 8,441 more come at the route stage, where the repair runs on global
routes. The logic class falls by 7,684 over the same stages because the
repair remaps and resizes synthesized gates. Hold buffers are the second
largest class, and more than half of them sit on scan hops.

Hold buffers on scan hops
-------------------------

``make scan-hops`` traces every scan input back through its hold buffers
to the flop that launches it, and reads both clock arrivals at the fast
corner on the router's extraction.

=========================================  ======  ============
Hop                                        Hops    Hold buffers
=========================================  ======  ============
within one clock branch                    8,817   180
between clock branches                     1,967   3,412
from a port or through a repair buffer     1,034   583
=========================================  ======  ============

A branch is the clock gate or leaf buffer at which a register leaves the
ungated tree. The chains are stitched by location after global placement,
before the tree exists, so one hop in six joins two branches, and those
hops carry 3,412 of the 4,175 hold buffers on scan hops. The cause can be removed: once
the tree is built, each chain can be stitched again branch by branch,
latest branch first, with the same flops and port paths, so that a hop
captures no later than it launches apart from the skew inside one branch.

That change (``restitch_by_branch`` after the tree in the clock-tree stage)
was run to the routed layout at 8 threads, on 854c73d with the change
uncommitted. Each chain took 7 to 32 branches, and 81 repair buffers on
old hops were left without loads and removed. The first trial stitched
every chain latest branch first. Its chains then began in the latest
branch and ended in the earliest, and the first and last flop of a chain
count as port registers (behind ``scan_in`` and ``scan_out``), both in the
flow's port-register steering and in the sign-off command's port-skew
check. The steering moved and padded whole branches for them, the
port-register skew rose to 65.9 ps and the last ECO round ended at -5.1 ps.
A second trial that left the scan inputs out of the flow's port registers
read +7.9 ps, but the sign-off command counts those registers, so it was
dropped. The third trial puts the two branches nearest the clock's mean
first and last in each chain.

=============================================  ==========  ==========  ==========
Figure (routed, extracted)                     854c73d     First       Third
                                                           trial       trial
=============================================  ==========  ==========  ==========
Hops between branches                          1,967       278         282
Hold buffers on scan hops                      4,175       419         450
Hold buffers, scan inputs                      4,081       416         450
Hold buffers, functional inputs                3,557       3,852       3,326
Setup repair                                   18,318      18,238      16,117
Placed cells, taps and macros aside            111,554     107,764     107,052
Routed wire, um                                941,392     962,008     958,945
Setup WNS at the router, last round, ps        +1.5        -5.1        +3.8
Hold WNS at the router, ps                     +7.3        +6.6        +7.0
Port-register skew, slow corner, ps            15.7        65.9        27.9
core_clk mean and spread, slow corner, ps      333.6, 118  331.0, 143  321.8, 115
reg_clk mean, slow corner, ps                  339.2       339.2       339.0
=============================================  ==========  ==========  ==========

The third trial removes 3,631 scan hold buffers and 4,502 cells for 1.9%
more wire, and met setup and hold at the router. Its port-register skew
(27.9 ps in the flow's count) is within the 35.45 ps bound, and the
``core_clk`` mean moved 12 ps earlier, which leaves ``reg_clk`` 17 ps later
at the slow corner and 5 ps at the typical one. It is the next layout
change. It was not carried into this release, because every layout change
needs a whole sign-off run of its own and the release run must judge the
layout that the record run signed off.

Other classes
-------------

Most functional hold buffers end at flop data inputs (2,875 of 3,452 on
the layout of a503487). The port buffers (784) are one buffer on each
functional input and output port. Clock
pads and the reg_clk delay chain are the planned offsets of the clock-tree
record. Fill and decap cells are left out of every count.
