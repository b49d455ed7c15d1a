Read cones in their channels, and M2 rails
==========================================

Commit f7ebef3 with the flow files of this change uncommitted, ``make
place`` and ``python3 scripts/route_length.py build/flow/5_place.def
--estimate``.

Read data
---------

The pair channel regions held only the cells that keep the
``g_pair[n].u_channel`` prefix. Synthesis names the pair multiplexer and the
lane select flat, so they were placed with the upper logic, and the read
path from a macro pin to its capture flop ran up to 286.6 um::

   worst path: _014706_ 75.4, _024766_ 5.5, net14908 88.0, _024768_ 117.7
   read data route (half-perimeter estimate): worst 286.6 um at g_pair[5].u_channel.u_bank_b.u_macro rd_out[195], limit 160 um

``group_read_cones`` in ``flow/setup.tcl`` now walks the combinational
fan-out of every ``rd_out`` pin up to the first register and puts each cell
into the pair's channel group. The floorplan calls it, and placement calls
it again after each repair. It moved 2,049 cells, and no repair buffer has
fallen outside since::

   read data route (half-perimeter estimate): worst 102.0 um at g_pair[2].u_channel.u_bank_b.u_macro rd_out[196], limit 160 um

Timing repair
-------------

With the grouped cones the placement repair ended at -79.1 ps, although its
own table had passed +17.9 ps. Its last step had hung an INVx11 on the sum
output of a full adder (``_178006_``, 231 ps of slew), and a second call of
``repair_timing`` took itself back. A ``repair_design
-slew_margin 40`` between two repair calls finds such nets, and the second
call then met timing.

Supply drop
-----------

The grid had M1 rails only. M2 rails now lie over them, joined along their
length, and the single-cut stacks rise from M2 to the M9 straps. No strap was
added on M3 to M7.

=====================================  ============  ============
Figure                                 Before        After
=====================================  ============  ============
Read data route, estimate (um)         286.6         102.0
Setup WNS at placement (ps)            +21.2         +24.9
Hold WNS at placement (ps)             +5.8          +5.8
Static drop estimate, VDD              39.0 mV       16.8 mV
Static drop estimate, VSS              30.2 mV       26.8 mV
Design area (um2)                      59,727        59,860
=====================================  ============  ============

The estimate still misses 12.6 mV. Its worst pins are clock gates, which it
charges 50 uW each, and the rows beside the M9 strap at x = 339 um, whose
stacks the grid builder removes because the strap straddles the
halo of pair 3's A bank. The sign-off ``ir`` check at the workload's
activity is the figure that counts, and the first whole run records it.
