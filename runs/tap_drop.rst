Static drop at the clock taps (release 1.3)
===========================================

The whole sign-off run of 41dd3b8 (route-20) failed the static drop on VDD
alone::

   fail drop/VDD: 2.0607 % (at most 2), 14.4 mV at macro_tap_3 (143.208, 170.91)
   pass drop/VSS: 1.4091 % (at most 2), 9.86 mV at clkbuf_2_0__f_core_clk (157.734, 185.76)

Cause
-----

Read from that run's voltage and current tables and from the routed DEF of
41dd3b8:

- The 20 lowest VDD pins all sit on one rail, y = 170.91 um, between
  x = 137.3 and 149.3 um. That rail is the top of the channel between the
  two banks of pair 5; it exists only across the channel's 12 um, and the
  M9 straps reach it through two single-cut stacks, at x = 141.21 and
  146.61 um.
- Eight macro clock taps (BUFx12f_ASAP7_75t_L) stood in the rows on that
  rail and the next one: ``macro_tap_1``, ``3``, ``4``, ``10`` and ``17``
  on 170.91 um, ``5``, ``6`` and ``9`` on 171.45 um. Each is placed beside
  the driver of the net that it taps, and eight macros tap the same net,
  ``clknet_3_1_0_core_clk``, whose driver stands in that channel. Each tap
  switches every edge into a wire to a macro clock pin.
- The stack at x = 141.21 um carried 154 uA from that rail, against 10 uA
  from the rail one row pair below (y = 170.37 um), which carries ordinary
  logic. The whole 12 um segment read 13 to 14.4 mV down; the rows above
  the channel read 1 to 6 mV.
- The channel of pair 0 (x = 36.5 to 48.4 um) read 1.86% on VDD the same
  way, at ``macro_tap_2``, and the VSS worst of trial ir-13-2 below sat at
  a branch tap in the channel of pair 6.

The 1.3 layout has 76 branch taps beside the macros' 18, which the ECO adds
for late register groups at the drivers of upper tree nets, so taps gather
there too. The 1.2 layout, whose drop read 1.15%, was not read for this.

Fix
---

813de6b: after the ECO rounds, every macro or branch tap that stands in a
row shorter than 30 um (the macro channels), or that shares its rails with
two other taps within 5.4 um (the pitch of the rail stacks), is moved to
the nearest row pair of a long row, up to six pairs above or below, whose
rails carry the fewest taps; three passes, with legalisation between. The
moved nets are routed again before the hold trim and restore, which time
them on the new wires. Stages up to the routed database are unchanged.

b972929: with the taps moved, the router's extraction read setup -0.1 ps at
one end, which the late setup repair, timing on global-route estimates,
read at +12.0 ps and so left alone. Each end still short on extracted
wires now gets the slowest data cell of its worst path swapped to the
SLVT twin of its master (same outline and pins, so no wire changes), and
the layout is extracted again.

Trials
------

All on the RTL of 41dd3b8, ``make eco`` at eight threads, then the
sign-off command with ``--only`` and a folder of its own.

=========  ======================================================  =================  ======================================
Run        Change                                                  Router setup/hold  Sign-off, ``--only``
=========  ======================================================  =================  ======================================
ir-13-1    each new tap placed on the least crowded row pair       -10.1 / -1.9 ps    not run: the tree changed from the
           near its driver, at every stage                                            clock stage on, and the ECO added
                                                                                      163 branch taps (41dd3b8: 76)
ir-13-2    crowded taps moved after the ECO rounds, one pass, no   +0.7 / +2.9 ps     ir: VDD 2.09% at ``macro_tap_5``
           row-length rule                                                            (143.208, 170.91); VSS 1.36%
ir-13-3    the tree of 813de6b (row-length rule, three passes)     -0.1 / +5.3 ps     ir: VDD 1.37%, VSS 1.26%;
                                                                                      slack: 42 of 42
ir-13-4    ir-13-3, and the late setup repair's margin grown by    -0.1 / +5.3 ps     not run: the repair took in 360 ends
           the estimate's excess at the worst extracted end                           at a 17.2 ps margin and was taken back
ir-13-5    the tree of b972929 (threshold swap)                    +3.5 / +5.3 ps     not run: the whole run followed
=========  ======================================================  =================  ======================================

ir-13-2 moved 36 of 94 taps, but the first free row pairs it found were in
the channel itself, below the crowded rail, so the crowd came back on the
same rail. ir-13-3 moved 53 taps in three passes (34, 14, 5) and rerouted 62
nets. Its sign-off lines::

   PASS  ir           2 of 2 items passed
         drop/VDD: 1.3656 % (at most 2), 9.56 mV at clkbuf_leaf_64_core_clk (84.294, 86.13)
         drop/VSS: 1.2633 % (at most 2), 8.84 mV at _100922_ (302.859, 85.86)
   PASS  slack        42 of 42 items passed

with setup +5.5 ps at SS and hold +4.0 ps at FF in its func timing reports.
The stack at x = 141.21 um on the channel's top rail carries 61 uA there.
Six branch taps stay in the 18 um channel between pairs 4 and 5 (around
x = 89 um, y = 125 um), where no long row lies within six row pairs; that
channel's rails did not come near the limit.

ir-13-5 ran the swap before its skip of a path cell that the database does
not find was added to b972929; no such cell came up. It swapped one cell, an XNOR2x2, and ``make check-routed`` passed on
it (setup +3.5 ps, tns 0.0, hold +5.3 ps, 0 markers); on ir-13-3 it failed
on the -0.1 ps. The whole run of b972929 is in ``runs/signoff_final.rst``.
