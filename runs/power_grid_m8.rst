M8 straps over the rows
=======================

Stand-in floorplan, uncommitted tree, ``flow/power_grid.tcl``. The first grid
put M8 straps (1.6 um, 10.8 um pitch) across the whole core beside the M9
straps, with the M1 rails joined to M9 by stacked vias. The grid builder then
found no via from the rails between the M8 straps and stopped::

   [WARNING PDN-0178] Remaining channel (2.1600, 175.4910) - (372.9240, 179.8290) on M1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The same happened with the M8 straps in a grid of their own built first, and
with the rails joined to M8 instead of M9. Built after the rail stacks, a
separate M8 grid shorted to 6,533 of them (PDN-0252). Without M8 over the rows
the grid builds and both nets pass ``check_power_grid``.

M8 straps therefore stand over the macros only, in the macro grid, where there
are no rails. At first they were 1.6 um wide, and blocked 7,428 of the M4 to
M9 stacks of the macros, because each strap covered M4 stripes of both nets.
They are now 0.48 um wide and centred on M4 stripes of their own net, at a
pitch of 13 stripe pairs (9.984 um), so that they block no stack of the other
net.

========================================  ======  =====
Figure                                    Before  After
========================================  ======  =====
M8 strap width over macros (um)           1.6     0.48
Obstructed M4 to M9 stacks                7,428   2,021
========================================  ======  =====

The remaining 2,021 are the stacks under straps of the same net, which the
builder also refuses. Those M4 stripes reach the grid through the macro only.

Over the rows, M8 came back in a grid of its own, built after the rail
stacks. Its straps are 0.288 um wide and centred on a rail of their own net,
at 19 rail pitches (10.26 um), so that they pass between the other net's
stacks. A first try at an offset of 0 shorted to 5,926 shapes (PDN-0252). At
0.27 um, on the first VDD rail, there is no short and both nets pass
``check_power_grid``. The builder still removed the 313 rail stacks under one
M9 strap that straddles the halo of pair 3's A bank::

   [WARNING PDN-0195] Removing 8 via(s) between M1 and M9 at (339.0880 um, 2.1600 um) for VSS

The M8 straps over the rows did not change the drop estimate (35.5 mV worst
and 0.50 mV mean on VDD with and without them), since the rails carry the
current to the stacks.
