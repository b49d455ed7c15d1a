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
old hops were left without loads and removed.

===========================================  ==========  ==============
Figure (routed, extracted)                   854c73d     Stitched again
                                                         by branch
===========================================  ==========  ==============
Hops between branches                        1,967       278
Hold buffers, scan inputs                    4,081       416
Hold buffers, functional inputs              3,557       3,852
Setup repair                                 18,318      18,238
Placed cells, taps and macros aside          111,554     107,764
Scan hop length, launch to capture cell      26,083 um   42,657 um
Routed wire                                  941,392 um  962,008 um
Setup WNS at the router, last round          +1.5 ps     -5.1 ps
Hold WNS at the router                       +7.3 ps     +6.6 ps
Port-register skew, slow corner              15.7 ps     65.9 ps
===========================================  ==========  ==============

The scan hold buffers fell by 3,665 and the block by 3,790 cells, for 2% more
wire. The change was not carried into the signed-off layout, for one
reason found in this run and one of time. Chains now start in the latest
branch and end in the earliest, and the flow's port-register steering
counts the registers behind ``scan_in`` and ``scan_out`` as port registers
(the sign-off command does not, since ``scan_en`` is 0 in the func mode),
so it padded and moved whole branches for them. That distorted the
port-register skew to 65.9 ps and left the last ECO round at -5.1 ps, after
+9.0 ps in the round before. The port-register set of the flow must leave
out the scan ports before the change can be kept, and each layout change
needs a whole sign-off run of its own.

Other classes
-------------

Most functional hold buffers end at flop data inputs (2,875 of 3,452 on
the layout of a503487). The port buffers (784) are one buffer on each
functional input and output port. Clock
pads and the reg_clk delay chain are the planned offsets of the clock-tree
record. Fill and decap cells are left out of every count.
