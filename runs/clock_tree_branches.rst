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

Release 1.1
-----------

Release 1.1 asked for a ``core_clk`` register spread of at most 50 ps at
the slow corner on the routed layout, before and after the ECO's clock
pads. Its first candidate, the layout of 204bac9, did not meet it; the
layout of 8f1cc27 does (below, "Tree repair and isolated macro taps").

Attempt 1: trees below the gates first
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder counts the delay behind a sink only where the tree below
it already stands. The trial built the trees on the 74 gated clock nets
first (``clock_tree_synthesis -clk_nets`` on each gate's output net,
deepest gates first), and then the trees on ``core_clk`` and ``reg_clk``,
which take the nets behind the gates as they stand. It ran on 2f50f7c with
the chains restitched and the setup repair after placement in few-cells
mode, to the routed layout at 8 threads, with the change uncommitted.

The trees below the gates came out from 5.7 ps (gates with one or two
registers) to 202.5 ps (gates of over a thousand registers). At placement
the builder then reported ``core_clk`` at 275.8 to 348.4 ps (72.6 ps of
skew) against 320.8 to 403.7 ps (82.9 ps) when it builds all in one call.

=========================================  ==============  ==============  ==============
Figure (routed, router's extraction)       1.0             Gates first     1.1 (204bac9)
                                           (2f50f7c,       (trial)
                                           restitch off)
=========================================  ==============  ==============  ==============
core_clk mean, slow / typical / fast ps    333.6 / 251.8   291.9 / 226.1   301.7 / 225.9
                                           / 206.3         / 191.8         / 183.6
core_clk min to max, slow ps               294.5 to 412.9  247.4 to 353.8  278.2 to 399.3
core_clk spread, slow ps, final            118.4           106.4           121.1
core_clk spread, slow ps, before the ECO   --              --              124.3
reg_clk mean, typical ps                   248.1           237.6           235.6
Port-register skew, slow / fast ps         15.7 / 15.7     17.2 / 13.8     13.5 / 10.3
Hold buffers (scan and functional)         7,638           6,809           930
Setup repair cells                         18,318          9,214           9,214
Placed cells, taps and macros aside        111,554         105,308         99,587
Setup / hold WNS at the router, ps         +1.5 / +7.3     -32.9 / +6.5    +3.0 / +5.8
Clock-tree power, vectorless, mW           9.72            13.09           10.11
=========================================  ==============  ==============  ==============

The power row is the router's estimate at the typical corner with every
input toggling in a fifth of the cycles (``report_power`` on the final
database and SPEF), so only its differences mean anything. The 1.0 column
is the 1.0 flow rebuilt here, which gives 1.0's layout.

The trial lowered the insertion delay by about 40 ps at the slow corner and
the spread by 12 ps, but the latest registers moved: pair 2's valid gate
(two registers) came last at 394.4 ps and the small wait gates of the
phasor generators at 344 to 352 ps, because the builder treated a gate
with a tree of 6 ps as a late sink. Clock power rose by a third, the hold
buffers nearly doubled against the same flow with one call (3,422), and
setup ended at -32.9 ps. It was not kept.

Where the spread of the first candidate comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-branches`` on 204bac9: 11,082 of the 11,696 ``core_clk``
registers arrive within 278 to 310 ps at the slow corner. The late ones
are all behind pair-channel and phasor gates: pair 2's address, capture
and valid gates (88 registers, 389 to 399 ps, gate inputs at 321 to 365
ps against 250 to 270 ps for the other pairs), pair 1's and pair 3's
capture gates (128 registers, 350 to 356 ps), and 506 more registers from
320 to 350 ps. To meet 50 ps, pair 2's gates would need their inputs some
70 ps earlier, which the tree's leaf above them does not reach; moving
them up the tree failed before (above). Neither a scripted trunk into the
pair channels nor balancing early branches down was tried. The restitched
chains no longer depend on the spread: only 199 scan inputs keep hold
buffers.

Attempt 2: tree repair and isolated macro taps (kept)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure in this part is the flow's at 8 threads in worktrees of
dbc99c1 with the changes uncommitted, read as above, until the last table,
which is the build of commit 8f1cc27. Its parent 8dd1e76 built the same
layout with the taps' nets named as their buffers, which the sign-off
command's netlist reader refused.

The router has a tree repair of its own, which evens out a standing tree
(``tools/hooks/tree_repair.tcl``). Run right after the tree is built, with
the 50 ps bound and judged by skew alone, it took the ``core_clk``
registers from 315.5 to 396.1 ps (80.5 ps) to 309.0 to 355.5 ps (46.5 ps)
on placement estimates at the slow corner; judged by worst slack, its
default, to 52.6 ps. Routed, the spread was 58.0 ps before the ECO and
57.9 ps after it, with pair 2's address and capture registers still
latest (331.5 ps). A bound of 40 ps with four rounds gave 59.4 ps routed.
Estimating the tree's wires on M5 (``set_wire_rc -clock -layer M5``)
changed nothing, because the router prices clock trunks by the layers that
they will be routed on. Estimates from the extraction rules left the
routed setup at -69.9 ps and were stopped.

Printing the spread after each step of the tree stage showed where the
other 28 ps came from:

=====================================================  ===============
Step of the tree stage (placement estimates, slow)     Spread, ps
=====================================================  ===============
tree built                                             80.5
tree repair                                            46.5
chains restitched, port registers steered              46.5
macro clocks moved up their branches (two passes)      74.5
the same, each through a buffer beside the tapped net  59.2
=====================================================  ===============

Each macro's leaf buffer was fed from a higher net of its branch, whose
wire then had to reach the macro: pair 2's gates sit below
``clknet_5_19_0_core_clk``, a BUFx3 net that took pair 2's two macro
buffers, and their registers went from 355 to 384 ps. ``steer_macros`` now
feeds each macro's buffer through a BUFx12f placed beside the driver of
the net that it taps (``retap_isolated`` in ``flow/clock.tcl``), so that
the tapped net takes one pin and no long wire; a second pass moves that
buffer's input rather than stacking another. Running the tree repair
again after the macros had been moved pulled them back and widened the
spread to 88.9 ps, and on the routed layout in the ECO stage it either
undid its round or widened the spread (``tools/README.rst``), so it runs
once, in the tree stage.

=========================================  ================  ================  ================
Figure (routed, router's extraction)       First candidate   Tree repair       1.1 (8f1cc27)
                                           (204bac9)         alone (trial)
=========================================  ================  ================  ================
core_clk mean, slow / typical / fast ps    301.7 / 225.9     293.0 / --        294.9 / 222.4
                                           / 183.6           / 182.1           / 182.6
core_clk min to max, slow ps, final        278.2 to 399.3    273.6 to 331.5    275.2 to 323.5
core_clk spread, slow ps, before the ECO   124.3             58.0              48.4
core_clk spread, slow ps, final            121.1             57.9              48.3
reg_clk mean, typical ps                   235.6             --                235.7
Port-register skew, slow / fast ps         13.5 / 10.3       --                16.4 / 10.8
Hold buffers (scan and functional)         930               --                947
Setup repair cells                         9,214             --                9,214
Placed cells, taps and macros aside        99,587            --                99,641
Setup / hold WNS at the router, ps         +3.0 / +5.8       +7.8 / +5.1       +8.0 / +4.4
Clock-tree power, vectorless, mW           10.11             --                10.14
=========================================  ================  ================  ================

The power row is read as in the table above. The trial's means are those
of ``make clock-branches`` before the ECO; a dash means that the figure
was not read.

On 8f1cc27 the latest registers are pair 1's address group (323.5 ps),
pair 2's address group and pair 3's capture group (321.1 ps), and the
earliest those of pair 4's capture gate (275.2 ps), so the bound holds
with 1.6 ps to spare. The insertion delay fell by 7 ps at the slow corner
and 3.5 ps at the typical one, and ``reg_clk`` kept its eleven delay
stages, so it now comes 13.3 ps after ``core_clk`` at the typical corner
(9.7 ps on the first candidate). The macros stay ahead of their channel
flops at the fast corner by 28.5 to 69.7 ps (34.2 to 64.6 ps before).
The sign-off figures of this layout are in ``runs/signoff_final.rst``.

Release 1.2: the spread on a new netlist
----------------------------------------

The ID register changed the synthesized netlist (90,095 cells against
90,816, worst slack before layout -155.8 ps against -241.7 ps), and with
the flow of 1.1 and the spare clusters the ``core_clk`` registers spread
over 84.0 ps at the slow corner on the routed layout (router's extraction,
``make clock-branches``, 8 threads). A run without the spares gave 84.5 ps,
so the spares are not the cause. The tree as built spread over 118.0 ps on
placement estimates against 96.1 ps for the netlist of 1.1, and the tree
repair left 99.1 ps (1.1: 67.1 ps). The latest groups were the pair
channels' clock gates:

=========================================  =========  ==========  ==========  ============
Clock gate (routed, slow)                  Registers  Gate input  Registers   Gate to
                                                      ps          ps          centroid um
=========================================  =========  ==========  ==========  ============
pair 2 address gate                        22         296.9       370.5       11.1
pair 6 capture gate                        64         244.2       365.1       80.6
pair 5 capture gate                        64         239.3       351.9       81.6
pair 2 capture gate                        64         268.0       351.6       35.4
=========================================  =========  ==========  ==========  ============

Each attempt was judged on the routed layout, with the spread before the
ECO (the route stage's wires on the ECO's first extraction) and after it:

==================================================  ==========  ==========  =============
Attempt                                             Before ECO  After ECO   Setup / hold
                                                    ps          ps          at the router
==================================================  ==========  ==========  =============
flow of 1.1 with the spares (6cc7664)               --          84.0        +4.3 / +5.6
late groups fed from higher up, placement           --          78.4        +1.9 / +5.0
estimates
clock gates moved to their registers' middle        --          51.3        0.0 / +2.9
the same, with a sink cluster span of 40 um         --          73.3        +8.4 / -4.3
the same, with a sink cluster span of 60 um         --          70.3        -2.9 / +5.1
gates moved, late groups fed from higher up in the  --          45.5        -0.0 / +3.0
ECO, 20 ps after the mean
the same, 15 ps after the mean                      --          41.9        0.0 / +3.1
the same, far gates (40 um from their driver)       53.9        54.7        -7.1 / +4.0
given their own tap after the tree
the same, far gates at 30 um                        56.0        52.9        +6.1 / +2.1
gates moved, late groups fed from higher up on      35.6        44.0        +0.8 / +3.6
global routes and in the ECO, 15 ps (41a029c)
==================================================  ==========  ==========  =============

A dash means that the figure was not read. The last row is what ``make
clock-branches`` prints for both stages; the trials' rows were read from
its reports as the latest maximum less the earliest minimum, both rounded
to 0.1 ps, which reads 35.5 and 43.9 ps on the last layout. The tree repair with six rounds
in place of two, with and without its option to repeat rounds, undid its
third round and ended where two rounds end (99.1 ps on placement
estimates), so those runs were stopped before routing. The two rows that
changed only the ECO share the route stage of the row "clock gates
moved", whose spread before the ECO was not read.

Placement puts each clock gate by its enable logic, and a pair's capture
gate stood up to 82 um from its 64 registers, so its branch came 95 ps
after the gate's input. ``center_clock_gates`` in ``flow/clock.tcl`` now
moves the 38 gates that lie more than 15 um from their registers' middle
there before the tree. That left two valid gates of pairs 2 and 6, 85 um
apart, on one small leaf buffer, whose registers came 34 ps after the mean
on the routed layout but not on placement estimates. Feeding the late
groups from higher up already on placement estimates moved nothing once
the gates were centred, and a far gate given its own tap beside its old
driver still had the long wire. ``steer_late_groups`` therefore runs on
the route stage's global routes and again in each ECO round on extracted
wires: a group more than 15 ps after the mean is fed from a higher net of
its branch through a BUFx12f beside that net's driver. A group behind a
useful-skew pad of the ECO stays late on purpose, and the latest group of
the final layout is one of these (lane 1's rotator gate, 1,260 registers,
up to 326.0 ps). A bound on the tree builder's sink clusters made the
tree worse at both spans and was not kept.

Release 1.3: taps in series, priced too low
-------------------------------------------

The layout of b972929 (release 1.3 as first signed off, run route-21)
spread the ``core_clk`` registers over 81.8 ps at the slow corner before
the ECO and 78.0 ps after it (``make clock-branches``, router's
extraction), against 35.6 and 44.0 ps on 1.2. Its sign-off power was
117.8 mW, of which the clock tree took 5.97 mW (1.2: 4.71 mW).

Cause
~~~~~

A probe of the routed database of b972929 listed every tap buffer with its
input net, its delay and its load (read at the slow and the fast corner on
the final SPEF). It has 94 taps (76 for register groups, 18 for macros), and
four faults of the tapping, in ``retap_isolated`` and its callers, made
them:

- A group whose clock entry was already a tap had that tap's input as its
  entry, and the procedure put a new tap in front of it instead of moving
  it. Each ECO round so added one more BUFx12f and one more long wire in
  series: pair 0's capture gate was fed through three taps, with 33, 95 and
  125 um of wire.
- A tap was priced at 15 ps. On the routed layout the buffer itself takes
  21 to 30 ps at the slow corner and its wire from the tapped net's driver
  to its load about 0.15 ps/um (median 84 um); the fast corner reads 0.66
  of that. The taps fell short, and the next round tapped the same groups
  again.
- The entry's own net was a candidate. At the route stage lane 1's unmap
  gate (1,228 registers, 18.4 ps late) took a tap on its own net, which
  added the tap's delay and moved it nowhere: it ended 39 ps after the mean.
- In the ECO each new tap loaded the upper net that it tapped; up to 25
  taps went onto ``clknet_4_0__f_core_clk`` in one round of a trial, which
  made the leaf groups below it late and drew further taps.

The netlist change of 1.3 only decided which groups came late first; the
tapping turned that into the spread and the clock power.

Attempts
~~~~~~~~

Each row is the flow at 8 threads in a worktree of 14153f2 with the
changes uncommitted, from placement on (``make eco clock-branches``),
read as above. A row adds its change to the row above it unless it says
otherwise. The router's setup and hold are those of the final extraction
of ``make eco``.

==========================================================  ==========  ==========  ===============
Change                                                      Before ECO  After ECO   Setup / hold at
                                                            ps          ps          the router, ps
==========================================================  ==========  ==========  ===============
b972929 as built (route-21)                                 81.8        78.0        +3.5 / +5.3
tree-14-1: a standing tap is moved, never chained; each     69.7        149.2       -45.9 after the
net priced at its driver's arrival plus 22 ps and 0.15                              hold trim
ps/um to the tap's load; the entry's own net is no
candidate
tree-14-2: late groups in three passes on global routes,    71.0        122.6       not read
each followed by a new global route; the ECO only moves
taps that stand
tree-14-3: a net is taken only if it comes nearer the       64.2        66.5        -0.2 / +5.1
wanted arrival than the entry stands
tree-14-4: groups more than 15 ps early get clock pads,     66.9        53.2        +5.6 / +5.1
at the route stage and in each ECO round
tree-14-5: late groups take the latest net no later than    47.4        64.6        +1.9 / +5.1
wanted and at most 40 ps earlier, for the pads to take up
tree-14-6: the ECO moves no tap                             47.4        52.3        +1.9 / +5.7
tree-14-7: groups more than 10 ps early get pads            47.2        48.8        -5.4 / +5.1
tree-14-8: in the ECO a pad is bounded by the launch        48.4        51.0        +3.1 / +5.1
setup slack and input hold slack of its group; a pad
stage that would overshoot more than it stood short is
taken back (commit 24a04f3)
tree-14-9: late groups from 10 ps (not kept)                96.0        89.4        +0.7 / -0.9
==========================================================  ==========  ==========  ===============

In tree-14-1 and tree-14-2 the ECO's taps ran away, as described above. In
tree-14-3 groups such as pair 2's capture group stayed 20 ps late at the
route stage with no nearer net above, since one level of the tree is 30 to
60 ps; the pads of tree-14-4 are the
fine step that a tap lacks. In tree-14-5 the ECO moved pair 4's capture tap
up a level, and in the same round the port steering, on placement
estimates, padded that group for two port registers 11.6 ps early, so it
ended 27 ps late; tree-14-6 leaves every tap to
the route stage. Tree-14-7 met the bound at both stages, but the port
steering put a 25 ps pad on the phasors' tone group for a port register
6.3 ps early, which left a path launched there at -5.4 ps on the router's
extraction, and ``make check-routed`` fails on that. Tree-14-8 takes such a
pad back; its latest registers are pair 4's capture group (296.2 ps) and
its earliest those behind the transport gate (245.2 ps). That gate's 512
registers spread over 31 ps among themselves, with the gate 42 um from
their middle, and the group holds port registers, which the pads leave to
the port steering. Tree-14-9 tapped groups from 10 ps late; before the ECO its
latest registers (pair 4's valid group, pair 1's address group and two
rotator slot groups, 330 to 338 ps) came some 50 ps after the ungated mean
(288.5 ps), and it was not kept.

Tree-14-8 has 51 taps (94 on b972929) and the router's vectorless clock
power (``report_power`` at the typical corner with every input toggling in
a fifth of the cycles) fell from 10.9 to 10.1 mW. Its flow was committed as
24a04f3.

Whole run of 24a04f3 (route-22, failed; reverted)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of 24a04f3 with an empty build folder, then ``make signoff
SIGNOFF_FLAGS=--record`` (sign-off at 12 jobs, 98 min in all). Its routed
layout gave the same ``make clock-branches`` figures as tree-14-8 (48.4 and
51.0 ps) and the router's setup +3.1 ps and hold +5.1 ps. The sign-off
command read::

   SIGNOFF FAIL ndpsync (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail slew/func/SS : 1 pins over; worst clkbuf_leaf_116_core_clk/A 0.3283 ns (at most 0.32)
   pass setup/func/SS : 0.008163 ns (at least 0)
   pass hold/func/FF : 0.003086 ns (at least 0)
   pass port_skew/func/SS/core_clk : 0.021348 ns (at most 0.03545); 0 of 749 port registers over
   pass drop/VDD : 1.9231 % (at most 2), 13.5 mV at clkbuf_leaf_64_core_clk (84.294, 86.13)
   pass drop/VSS : 1.9634 % (at most 2), 13.7 mV at _100922_ (302.859, 85.86)
   pass total : 117 mW on the run test=workload, mode func, corner TT

The power figure was 117.03 mW, the clock tree's share 5.18 mW (b972929:
117.8 and 5.97 mW), the ``clock_skew_ns`` figure 50.1 ps (75.9 ps) and
placed cells 99,713. The failing pin is the input of a macro's leaf buffer,
fed by a macro tap that the new pricing put on a higher net further from
the macro, so the tap drives a longer wire; the same pin read 319.6 ps at
the fast corner. The drop rose from 1.37% and 1.26% to 1.92% and 1.96%,
which was not traced. The change was reverted (098462e, with the hook
comments of 950cf53 in 5740633), so the layout files are again those of
b972929. Still to do before it can return: bound a tap's wire by the slew
limit (or price macros as before), and find where the drop rose.

Release 1.3, second layout: relays on long tap wires
----------------------------------------------------

Cause of the slew and the drop of route-22
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe of route-22's routed database (its own build of 24a04f3, final
SPEF, slow corner) listed every tap with the distance from the tapped net's
driver to the pin that the tap feeds and the slew at that pin. Eight of its
51 taps drove more than 150 um: ``macro_tap_7`` ran 310.6 um from
``clknet_1_0_0_core_clk`` to ``clkbuf_leaf_116_core_clk/A`` (309.1 ps of
slew, 97 ps from the tap's input to that pin), and ``branch_tap_10`` ran
329.5 um to pair 3's capture gate (236.4 ps). Up to about 150 um the wire
costs some 0.15 ps/um, as priced; beyond it the delay grows with the square
of the length (about 0.3 ps/um at 310 um), so the linear price chose far,
high nets that a short wire could not have reached in time.

The drop followed from the same wires. The supply grid of route-22 equals
that of route-21 (the DEF's SPECIALNETS section is byte for byte the same),
its total power was lower (117.03 against 117.8 mW), and its worst points
are the same two cells (``clkbuf_leaf_64_core_clk`` on VDD, ``_100922_`` on
VSS). Read from the two runs' drop tables, the power of the macro leaf
buffers at those points rose with their input slew: ``clkbuf_leaf_64``
from 18 to 36 uW (fed over 147.6 um), ``clkbuf_leaf_116`` from 50 to 84 uW
and ``clkbuf_leaf_118`` from 36 to 48 uW (both fed over 310 um). A slow
input edge keeps both transistors of a large buffer on for longer, and
these buffers stand in the rows at y = 80 to 100 um, where the drop rose
by 3 to 5 mV.

Attempts
~~~~~~~~

Each row is the flow at 8 threads (6 where marked) in a worktree of
2f46686 with the changes of 24a04f3 applied again and the row's change
uncommitted, from the clock tree on (``make eco clock-branches``), read as
in the rows above; setup and hold are the router's on the final
extraction of ``make eco``. A row adds its change to the row above it
unless it says otherwise.

==========================================================  ==========  ==========  ===============
Change                                                      Before ECO  After ECO   Setup / hold at
                                                            ps          ps          the router, ps
==========================================================  ==========  ==========  ===============
tree-15-1: a net whose driver stands more than 130 um from  123.6       124.1       not read
the fed pin is not tapped
tree-15-2: the same at 170 um (6 threads)                   122.2       144.4       not read
tree-15-3: instead, wires over 130 um are cut into equal    41.7        51.6        not read
lengths by relay buffers, each priced as a tap
tree-15-4: relays from 160 um (6 threads; not kept)         66.6        74.8        0.0 / +5.3
tree-15-5: relays from 130 um; pads of a tapped group go    44.2        44.6        -1.0 / +5.3
after its tap and relays; useful skew keeps every register
within 45 ps of the earliest
tree-15-6: ends still short get the next drive strength of  44.2        44.6        -3.7 / +5.3
the slowest cell on their path (not kept)
tree-15-7: instead, failing registers get pads of their     44.2        51.1        -1.1 / +5.1
own in each ECO round (not kept)
tree-15-8: instead, only the ends still short after the     44.2        44.6        -1.0 / +5.3
late setup passes do, within 45 ps of the earliest
tree-15-9: those pads bounded by the 50 ps target itself    44.2        48.9        +1.6 / +5.3
(commit 8612d78)
tree-15-10: tree-15-9 with both bounds at 48 ps (6          44.2        44.6        -1.0 / +5.3
threads; not kept)
==========================================================  ==========  ==========  ===============

Bounding the wire alone (tree-15-1 and -2) left the far groups, pair 0's
capture group and pair 1's address group among them, with no net near
enough that is early enough: in tree-15-1 they stood 74 and 55 ps after the
mean of the ungated registers. Relays keep the
reach: a 310 um wire becomes three of about 103 um, priced with two
relays at 44 ps more, and the edge at the end stays fast. In tree-15-3 the ECO made the
rotator slot groups 14 ps later and pair 0's and pair 1's address groups
13 ps later. For rotator slot 5 a probe traced it to ``clkbuf_4_0__f_core_clk/A``, 137.1 ps before
the ECO and 147.3 ps after it: the ECO's pads in front of two taps changed
the pins of ``clknet_3_1_0_core_clk``, and the net's new route reached that
pin later. Its latest registers were three ``u_angle`` leaves that useful skew had
delayed by 11 to 23 ps. Tree-15-5 mends both, but one lane 1 end
(``u_backend.g_lane[1].g_stream[4].u_rotator.imag_real[26]``) stayed at
-1.0 ps on the router's extraction: it is launched by the late end of the
unmap group (1,228 registers) and captured in the rotator group, which
holds port registers, so no group pad was allowed. Every cell of its path
is already SLVT, and a probe found that a larger drive of any of its slow
cells made it worse (XNOR2x1 to x2: -10.7 ps), since the larger input
loads the stage before; tree-15-6 showed the same. Pads on single
registers in every round (tree-15-7) padded at least 29 clock nets in round
0, where setup read -23 ps, and raised the spread. A pad on the two failing registers' own
clock net adds 23.7 ps on placement estimates (BUFx4f; BUFx2 25.6 ps),
which the 45 ps bound refused (tree-15-8: at most 19.8 ps); with
the 50 ps target as the bound for those last pads, which only their own
nets follow, the end reads +1.6 ps and the latest registers 295.4 ps
(tree-15-9).

Tree-15-9 has 35 taps and 17 relays, the worst slew on a tap's chain is
84.1 ps at the slow corner (route-22: 309.1 ps), and the router's
vectorless clock power (as above) is 9.92 mW (route-22's flow: 10.1 mW;
b972929: 10.9 mW).

Whole run of 8612d78 (route-23)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of 8612d78 with an empty build folder, then ``make signoff
SIGNOFF_FLAGS=--record`` (sign-off at 12 jobs, 110 min in all). Its routed
DEF is byte for byte that of tree-15-9. The sign-off command read **SIGNOFF
PASS** with 28 checks passed (``runs/signoff_final.rst``): the electrical
check passed at every corner, the drop read 1.73% on VDD and 1.38% on VSS,
the power 116.9 mW with 5.01 mW in the clock tree, and the ``clock_skew_ns``
figure 47.3 ps.
