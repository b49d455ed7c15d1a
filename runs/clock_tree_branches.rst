Late clock branches moved up the tree (not kept)
================================================

The ``core_clk`` registers of the layout at commit 854c73d arrive between
294.5 and 412.9 ps at the slow corner, a spread of 118 ps against the tree
builder's 50 ps bound. ``make clock-branches`` groups them by the clock gate
above them on the router's extraction. The 912 ungated registers arrive at
344.2 ps on average (329.3 to 358.2 ps), and the latest groups are all in
the pair channels:

======================================  =========  ==========  ==========  ==========
Clock gate                              Registers  Gate input  Registers   Gate to
                                                   ps          ps          centroid um
======================================  =========  ==========  ==========  ==========
pair 2 address gate                     22         336.6       412.1       10.1
pair 2 capture gate                     64         336.4       411.8       19.1
pair 1 capture gate                     64         316.9       403.9       6.2
pair 1 address gate                     22         300.3       385.5       8.2
pair 4 address gate                     22         295.2       370.5       53.5
======================================  =========  ==========  ==========  ==========

Most gates lie within 20 um of their registers' centroid (34 to 54 um in
pairs 3 and 4), so placement is not the main cause. The tree builder takes
a gate's clock pin as a leaf beside the flops, so the gate and the buffer
below it (75 to 87 ps at the slow corner) come on top of a full branch.

Attempt
-------

``steer_port_registers``, which moves late port-register groups up their
own branch, was run over every ``core_clk`` group before the port
registers, for groups more than 30 ps behind the mean at the fast corner
on placement estimates. It made 17 moves of 13 groups in two passes, all of
them capture, address and valid gates of the pair channels. The flow was run to the
routed layout at 8 threads (``make gds clock-report`` in a separate
worktree, commit 854c73d with the change uncommitted).

========================================  ==============  ==============
Figure (routed, extracted)                854c73d         Late branches
                                                          moved up
========================================  ==============  ==============
core_clk mean, slow / typical / fast ps   333.6 / 251.8   344.8 / 259.6
                                          / 206.3         / 212.5
core_clk min to max, slow ps              294.5 to 412.9  315.1 to 484.2
core_clk spread, slow ps                  118.4           169.1
reg_clk mean, typical ps                  248.1           272.4
Port-register skew, slow / fast ps        15.7 / 15.7     14.8 / 22.3
Hold buffers                              7,638           9,452
Placed cells, taps and macros aside       111,554         112,541
Setup WNS at the router, ps               +1.5            +8.1
Hold WNS at the router, ps                +7.3            +6.9
Clock-tree power, vectorless, mW          9.72            9.94
========================================  ==============  ==============

The power row is the router's estimate at the typical corner with every
input toggling in a fifth of the cycles, so only its difference means
anything. The sign-off power comes from the workload and was not run on
the attempt.

The attempt was not kept. Setup gained 6.6 ps, but the spread grew by
51 ps, hold repair took 1,814 more buffers and the reg_clk chain no longer
matched. The latest registers were now pair 7's and pair 3's address
groups, at 469.7 and 423.1 ps. Their gates had been moved to a higher net
(``clknet_5_21__f_core_clk``), whose wire then had to reach them across
the pair channel, and whose gate inputs now arrived at 391.1 and 381.5 ps
against 293.0 and 323.1 ps before. The placement estimate had not shown
that wire. Each move also loaded the net above it, which delayed the rest
of its branch. A move up the builder's tree only shortens
a branch where the higher net already passes the gate.

Left for a later change: buffers placed by script from the west-edge clock
pins along the logic strip into each pair channel, with the channel's gates
as their only loads, so that the gates are balanced with their own delay
counted.
