Static drop at placement
========================

Uncommitted tree, placed layout, ``report_supply_drop`` in ``flow/place.tcl``
(slow corner, 0.63 V, M8 and M9 at the extraction rules' resistance, 2.0 mW
per 256x256 and 0.6 mW per 128x64 macro, fed along the M9 straps).

The first estimate read 44.6% worst drop on VDD at 255 mW::

   Total power      : 2.55e-01 W
   Worstcase IR drop: 2.81e-01 V
   Percentage drop  : 44.60 %

Two things in the power were wrong. With activity propagated from the inputs,
XOR cells in the adder trees drew up to 188 uW each (10 mW in one 10 um
square), because the propagated toggle rate grows without bound through
them. Every net now toggles in a fifth of the cycles instead, which gives
58 mW of standard cells. Before the clock tree, a clock gate is charged with
the switching of its whole gated net, and the worst points then sat at clock
gates. Each gate now counts 50 uW, its own share.

With that power, the M9 strap pitch was halved to 5.4 um and the M8 straps
over the macros were realigned (see the M8 record).

=====================================  ===========  ===========
Figure                                 10.8 um M9   5.4 um M9
=====================================  ===========  ===========
VDD worst drop                         149 mV       27.7 mV
VSS worst drop                         51 mV        22.0 mV
Pins over 2% (12.6 mV), VDD            2,167        109
Limit                                  12.6 mV      12.6 mV
=====================================  ===========  ===========

At commit 09fe066, with the M8 straps over the rows as well, the estimate
reads 35.5 mV (5.63%) on VDD and 32.4 mV (5.14%) on VSS, with 142 and 101
pins over the limit. The scan_en tree of the last run adds 546 buffers, which
the flat activity charges as if they switched, and VDD then reads 39.0 mV
(6.19%).

The drop still fails the 2% limit. The worst pins are two clock gates of the
unmapping lanes and the top rows of the pair channels under the upper bank
row. Wider or denser single-cut stacks gain little. A 2.7 um pitch with
0.8 um straps and full via arrays read 27 mV even at the overstated power,
but blocks most vertical tracks. The rails are M1 alone, at 70 ohm per um.
The estimate itself is rough: the real activity comes from the workload at
sign-off, at the typical corner and with a clock tree.
