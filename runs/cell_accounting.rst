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

Release 1.1
-----------

Release 1.1 keeps the RTL, the synthesized netlist (90,816 cells), the
outline, the floorplan and the placement of 1.0, and changes what comes
after placement. Each change was judged on the router's extraction at 8
threads. The first candidate of 1.1 was the layout of commit 204bac9, and
the figures below up to "Tree repair" are the flow's from that commit's
build. The layout of 1.1 is that of commit 8f1cc27, which changes only
the clock tree stage (last part); the sign-off figures are in
``runs/signoff_final.rst``.

Where the repair cells went in 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tools/repair_kinds.py`` sums the router's own repair lines in each stage
log. On the 1.0 flow (rebuilt here from 2f50f7c with ``SCAN_RESTITCH=0``,
which gives 1.0's 111,554 cells):

=====================================  =========  ===========  ======  ======
Repair                                 placement  tree repair  route   ECO
=====================================  =========  ===========  ======  ======
setup ends failing when repair begins  853        238          979     36
buffers inserted by setup repair       4,050      0            6,607   956
buffers removed by setup repair        4,037      0            3,261   779
cells resized by setup repair          28,013     11,841       37,931  15,098
of these, threshold swaps              0          0            0       0
pin swaps                              715        9            5,370   30
cones of logic rebuilt                 966        386          2,675   45
design-rule buffers (slew, load)       606        0            2       0
port buffers                           784        0            0       0
hold buffers inserted                  0          4,237        1,981   1,452
clock pads (ECO)                       0          0            0       27
hold buffers taken out (ECO trim)      0          0            0       0
delay cells put back (ECO)             0          0            0       0
=====================================  =========  ===========  ======  ======

``scripts/cell_classes.py --units`` follows each setup repair cell through
logic to the registers, macros and ports that it reaches. On the final 1.0
layout, 10,916 of the 18,318 setup repair cells reach only the lane
rotators' product registers (``u_backend.g_lane[*].g_stream[*].u_rotator``),
1,430 the unmapping lanes that feed them, and 3,170 reach several units.
At placement the rotators already draw 3,317 of 9,245.

The route stage started from 979 failing ends on global routes, nearly all
rotator products, and its full setup repair at high effort inserted 6,607
buffers, removed 3,261 and rebuilt 2,675 cones. The cause lies in the
repair's settings more than in the estimates: the tree stage's repair
begins with a step that sizes every cell for slack and area together
(the router's note says most of them lie on paths that met), which on this
layout resized 11,841 cells and left 1,000 or so ends a few picoseconds
short, where it had begun with 238. Each later stage then buffered those
near misses again, with its own margin of 1 to 1.5% of the period. The
starting figure on global routes was about the same with and without that
step (-77.3 and -70.8 ps, both at scan and port paths), so the global-route
parasitics alone do not explain the 8,441 cells. The layers of the long
transport nets from the lower bank row were not examined separately. No
repair against crosstalk runs in either flow.

What changed
~~~~~~~~~~~~

- **Scan chains stitched by clock branch** after the tree (3abdbbd,
  204bac9), with the two branches nearest the clock's mean at each chain's
  ends, as the third trial above; hops longer than 25 um get a buffer
  beside the launching flop (407), so that a hop across the die no longer
  loads a functional output. The first version rewired a functional
  inverter at chain 0's ``scan_out`` tap, which the RTL equivalence proof
  caught (INCONCLUSIVE, 35 outputs differing under its register pairing);
  3abdbbd keeps that net and the proof reads EQUIVALENT.
- **Setup repair after placement a few cells at a time** (f2026ac, 8ee2729):
  the tree stage, the global routes and the ECO repair only failing paths,
  step by step, and threshold swaps are allowed in the ECO alone.
- **Hold repair with the kit's delay cells** (8ee2729): HB1xp67 to HB4xp67,
  which the platform's ``*xp*`` exclusion bars elsewhere, are freed during
  hold repair only, so one delay cell stands for several buffers.
- **Hold buffers trimmed on extracted wires** (8ee2729): the hold repair runs
  on placement and global-route estimates, which at the fast corner read
  hold worse than extraction. After the last ECO round the flow takes out,
  from each chain's end, the buffers whose own extracted delay fits in the
  slack beyond the 5 ps margin and a 3 ps guard (1,977), reroutes, and puts
  a delay cell back at each end that extraction then reads under the margin
  (5).

On that layout the repairs did:

=====================================  =========  ===========  =====  =====
Repair                                 placement  tree repair  route  ECO
=====================================  =========  ===========  =====  =====
setup ends failing when repair begins  853        171          95     195
buffers inserted by setup repair       4,050      0            0      0
buffers removed by setup repair        4,037      0            0      0
cells resized by setup repair          28,013     0            68     399
of these, threshold swaps              0          0            0      251
pin swaps                              715        0            54     0
cones of logic rebuilt                 966        0            0      0
design-rule buffers (slew, load)       606        0            26     0
port buffers                           784        0            0      0
hold buffers inserted                  0          873          1,095  934
clock pads (ECO)                       0          0            0      9
hold buffers taken out (ECO trim)      0          0            0      1,977
delay cells put back (ECO)             0          0            0      5
=====================================  =========  ===========  =====  =====

and the classes by stage are:

===================================  =========  =========  ==========  ===========  =========  =========
Class                                synthesis  placement  clock tree  tree repair  route      ECO
===================================  =========  =========  ==========  ===========  =========  =========
logic                                78,920     74,714     74,706      74,706       74,706     74,706
flops                                11,822     11,822     11,822      11,822       11,822     11,822
clock gates                          74         74         74          74           74         74
scan-enable tree                     0          546        546         546          546        546
scan port buffers                    0          28         28          28           28         28
port buffers                         0          784        784         784          784        784
placement repair buffers             0          328        286         286          312        312
scan hop buffers                     0          0          407         407          407        407
clock-tree buffers                   0          0          754         754          754        754
clock pads                           0          0          0           0            0          10
useful-skew pads                     0          0          0           0            0          0
hold buffers, scan inputs            0          0          0           95           330        199
hold buffers, functional inputs      0          0          0           778          1,638      731
setup repair                         0          9,245      9,214       9,214        9,214      9,214
taps                                 0          12,675     12,675      12,675       12,675     12,675
macros                               18         18         18          18           18         18
placed cells, taps and macros aside  90,816     97,541     98,621      99,494       100,615    99,587
fill and decap (left out)            0          0          0           0            1,451,405  1,453,523
===================================  =========  =========  ==========  ===========  =========  =========

The 407 scan hop buffers are counted apart. Setup repair stays at the 9,245
cells of placement less those that the tree stage's restitch freed (31),
and 3,491 of them reach the rotators.

Trials
~~~~~~

Each row is the 1.0 flow at 2f50f7c with the changes named, in a worktree
with the changes uncommitted, run to the routed layout at 8 threads and
read on the router's extraction. Cells are placed cells with taps and
macros aside.

==============================================  =========  ===============  =======
Trial                                           Placed     Setup / hold     SLVT
                                                cells      WNS, ps
==============================================  =========  ===============  =======
1.0 (``SCAN_RESTITCH=0``)                       111,554    +1.5 / +7.3      17.9%
restitch                                        106,108    +8.8 / +7.6      18.2%
restitch, synthesis at high effort              103,366    -27.5 / +6.1     --
restitch, few-cells repair after placement,     101,745    -1.7 / +6.4      18.8%
threshold swaps in the ECO
the same with hop buffers                       102,310    +3.8 / +6.4      18.9%
restitch, few-cells repair at placement too     stopped    -116.6 at        --
                                                           placement
the same, threshold swaps also at placement     102,811    +0.5 / +2.6      23.4%
high-effort synthesis with few-cells repair     98,877     -22.4 / +5.7     13.4%
and swaps after placement
the same with full repair and swaps on          102,081    +6.5 / +6.4      35.7%
global routes
restitch, few-cells repair after placement,     105,308    -32.9 / +6.5     --
trees below the gates built first
hop buffers, few-cells, ECO swaps, trim of      99,979     +3.7 / -1.5      --
hold buffers by a fixed 12 ps step
the same with delay cells, trim by each         99,587     +3.0 / +5.8      19.4%
buffer's delay and delay cells put back
(first candidate, 204bac9)
the first candidate without the restitch        100,828    -14.4 / +5.0     --
the first candidate with the tree repair        --         +7.8 / +5.1      --
the same, tree repair at 40 ps, four rounds     --         +5.4 / +4.4      --
the tree repair and isolated macro taps         99,641     +8.0 / +4.4      19.5%
(1.1, 8dd1e76 and 8f1cc27)
==============================================  =========  ===============  =======

The last three rows ran on dbc99c1 with the change named, uncommitted. A
dash means that the figure was not read. High-effort synthesis gave
86,877 cells against 90,816, but its rotator products missed by 60 ps on
global routes, and neither the few-cells repair nor buffering closed them
within the SLVT cap. Threshold swaps on global routes closed timing but
took the SLVT share to 35.7%, over the cap. The fixed-step trim left one
scan input at -1.1 ps; trimming by each buffer's measured delay and putting
delay cells back where extraction reads under the margin fixed that.

Tree repair (8f1cc27)
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 met its bound on the ``core_clk`` register spread with the
router's tree repair right after the tree and with each macro's clock
tapped through a buffer of its own (``runs/clock_tree_branches.rst``).
Placement is unchanged, and the tree stage adds 18 clock buffers (the
isolated macro taps, counted with the tree). 8dd1e76 gave the taps' nets
the names of their buffers, which the sign-off command's netlist reader
refused; 8f1cc27 renames them, and its build gave the same figures, tables
and clock reports. The repairs did, from the logs of 8f1cc27's build at 8
threads:

=====================================  =========  ===========  =====  =====
Repair                                 placement  tree repair  route  ECO
=====================================  =========  ===========  =====  =====
setup ends failing when repair begins  853        143          156    75
buffers inserted by setup repair       4,050      0            0      0
buffers removed by setup repair        4,037      0            0      0
cells resized by setup repair          28,013     0            108    284
of these, threshold swaps              0          0            0      175
pin swaps                              715        0            57     0
cones of logic rebuilt                 966        0            0      0
design-rule buffers (slew, load)       606        0            27     0
port buffers                           784        0            0      0
hold buffers inserted                  0          733          1,187  828
clock pads (ECO)                       0          0            0      5
hold buffers taken out (ECO trim)      0          0            0      1,814
delay cells put back (ECO)             0          0            0      13
=====================================  =========  ===========  =====  =====

and the classes by stage are:

===================================  =========  =========  ==========  ===========  =========  =========
Class                                synthesis  placement  clock tree  tree repair  route      ECO
===================================  =========  =========  ==========  ===========  =========  =========
logic                                78,920     74,714     74,706      74,706       74,706     74,706
flops                                11,822     11,822     11,822      11,822       11,822     11,822
clock gates                          74         74         74          74           74         74
scan-enable tree                     0          546        546         546          546        546
scan port buffers                    0          28         28          28           28         28
port buffers                         0          784        784         784          784        784
placement repair buffers             0          328        286         286          313        313
scan hop buffers                     0          0          430         430          430        430
clock-tree buffers                   0          0          772         772          772        772
clock pads                           0          0          0           0            0          5
useful-skew pads                     0          0          0           0            0          0
hold buffers, scan inputs            0          0          0           79           283        177
hold buffers, functional inputs      0          0          0           654          1,637      770
setup repair                         0          9,245      9,214       9,214        9,214      9,214
taps                                 0          12,675     12,675      12,675       12,675     12,675
macros                               18         18         18          18           18         18
placed cells, taps and macros aside  90,816     97,541     98,662      99,395       100,609    99,641
fill and decap (left out)            0          0          0           0            1,452,027  1,453,980
===================================  =========  =========  ==========  ===========  =========  =========

The hold buffers after the ECO are 947 against 930 on the first candidate,
the scan hop buffers 430 against 407 (the chains follow the new branches),
and the setup repair cells stay at 9,214. Placed cells rose by 54 to
99,641, within the 100,000 goal.

Release 1.2
-----------

Release 1.2 synthesizes a new netlist (the ID register, 90,095 cells),
keeps the outline and floorplan, adds 1,274 spare cells after the scan
stitch, moves clock gates to their registers before the tree and feeds late
gated groups from higher up their branch. ``scripts/cell_classes.py`` on the
build of 41a029c at 8 threads, the layout of the record run route-19:

===================================  =========  =========  ==========  ===========  =========  =========
Class                                synthesis  placement  clock tree  tree repair  route      ECO
===================================  =========  =========  ==========  ===========  =========  =========
logic                                78,199     74,644     74,640      74,640       74,640     74,640
flops                                11,822     11,822     11,822      11,822       11,822     11,822
clock gates                          74         74         74          74           74         74
scan-enable tree                     0          546        546         546          546        546
scan port buffers                    0          27         27          27           27         27
port buffers                         0          784        784         784          784        784
placement repair buffers             0          298        276         276          304        304
scan hop buffers                     0          0          496         496          496        496
clock-tree buffers                   0          0          749         749          754        755
clock pads                           0          0          0           0            0          10
useful-skew pads                     0          0          0           0            0          4
hold buffers, scan inputs            0          0          0           78           277        171
hold buffers, functional inputs      0          0          0           726          2,373      820
setup repair                         0          8,478      8,439       8,439        8,439      8,439
spare cells                          0          1,274      1,274       1,274        1,274      1,274
taps                                 0          12,675     12,675      12,675       12,675     12,675
macros                               18         18         18          18           18         18
placed cells, taps and macros aside  90,095     97,947     99,127      99,931       101,810    100,166
fill and decap (left out)            0          0          0           0            1,449,639  1,452,831
===================================  =========  =========  ==========  ===========  =========  =========

The sign-off command counts 100,166 placed cells, against the goal of
101,290 (100,000 plus the 1,290 spare and revision cells). The spare class
holds the 91 clusters with their 273 ties, and the metal revision's 16
ties are logic. The clock-tree class holds the taps of late groups (5
after global routing, 1 in the ECO). Setup repair comes to 775 cells fewer
than in 1.1 and hold buffers to 44 more, on a netlist that also differs,
so these changes are not the spares' alone.
