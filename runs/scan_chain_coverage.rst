Scan chains missed resized flops
================================

Run on the stand-in netlist, uncommitted tree, ``make place`` then
``signoff run --early`` on ``build/flow/5_place.def``.

The early run passed but noted scan inputs with no driver::

   note: 1139 scan pins have no driver yet, which only an early run allows:
   g_pair[0].u_channel.lane$_DFF_P_/SI, g_pair[0].u_channel.select[0]$_DFF_P_/SI ...

The stitch picked scan flops by master name (SDFHx1 to SDFHx3, the three that
the swap writes). Timing-driven global placement runs before the stitch and
resized 1,139 of them to SDFHx4, so those were left out of every chain. The
floorplan check, once it counted chained flops against placed scan flops, saw
the same::

   FAIL: 7563 flops in chains, but 8702 scan flops placed

The stitch now takes every instance whose master has both SI and SE pins.

==========================  ======  =====
Figure                      Before  After
==========================  ======  =====
Scan flops placed           8,702   8,702
Scan flops in chains        7,563   8,702
Chain length (core_clk)     488     563
==========================  ======  =====

The early run cannot tell whether a chain shifts correctly. Nothing simulates
the chains yet.
