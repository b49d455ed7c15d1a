Hand-off views against the routed layout
========================================

``make handoff-check THREADS=4`` on the routed layout that commit 854c73d
builds, the layout of the whole sign-off run in the README, with the
hand-off scripts of the commit that adds this record. The hand-off stages
and the check took 2 min 49 s. The faulty inputs below were tried on the
layout of a503487 with the same check.

Release 1.1: ``make handoff-check`` at 8 threads on the layout of 8f1cc27
(the whole run route-18), with the hand-off scripts unchanged, took 53 s
and read the same as on the first candidate's layout (204bac9, route-16),
``handoff_compare: PASS: 0 differences``: 12 of 12 files present, die and
828 pins equal to the routed DEF and database, and in each of the three
Liberty views 826 ports, 816 with arcs (232 inputs with setup and hold, 2
with setup only, 582 outputs with clock to output), as for 1.0. The
results table below is 1.0's; 1.1 gave the same die, pin, edge and
rectangle figures.

Release 1.2: ``make handoff-check`` at 8 threads on the layout of 41a029c
took 1 min 23 s (beside a sign-off run) and read ``handoff_compare: PASS: 0 differences`` with 13
of 13 files present: the spare map ``ndpsync_spares.csv`` (1,274 spares,
cell, function, master, centre, cluster and region) joins the views, and
the check draws it again from the delivered DEF and compares the two. The
die, the pins and the three Liberty views read as for 1.1 (826 ports, 816
with arcs). With one row taken out of the delivered map the check read
``FAIL: build/handoff/ndpsync_spares.csv differs from
build/flow/handoff_check/spares.csv`` and ``FAIL: 1 differences``.

Hand-off views
--------------

``make handoff`` fills ``build/handoff`` with the files below and removes
anything else from it. The two mode SDCs are written by the router from
the routed database with the clock tree counted as built, each mode in a
session of its own, so that every port budget is a number against a
register clock pin (``-reference_pin``). The target fails if a line of
either file names a folder of the build machine (``/opt``, ``/work``,
``/var`` or ``/tmp``). The Liberty views are written one corner to a
session from a copy of the func SDC without ``set_driving_cell``, which now
lies in ``build/flow/ndpsync_model.sdc`` because it is no part of the
hand-off.

=======================  ==================================================
File                     Contents
=======================  ==================================================
``ndpsync.odb``          routed database, a copy of ``6_final.odb``
``ndpsync.def``          routed layout, a copy of ``6_final.def``
``ndpsync.gds``          layout, a copy of ``6_final.gds``
``ndpsync.lef``          abstract, every used layer blocked over the die
``ndpsync_slow.lib``     timing model, slow corner
``ndpsync_typical.lib``  timing model, typical corner
``ndpsync_fast.lib``     timing model, fast corner
``ndpsync.v``            final netlist
``ndpsync.spef``         extraction, one set of RC rules for every corner
``pin_order.txt``        pin order of the floorplan
``ndpsync_func.sdc``     functional mode (``constraints/func.sdc``)
``ndpsync_shift.sdc``    shift mode (``constraints/shift.sdc``)
``ndpsync_spares.csv``   spare map (release 1.2 on), from the routed DEF
=======================  ==================================================

The func SDC, the abstract and the model SDC came out byte for byte equal
to what the scripts of 854c73d write. The Liberty views differ in the area
line, as a diff showed at the fast corner and the sizes at the other two.
The timing model wrote a cell area of 60,009.519 um2, far below the die of
387.45 x 277.83 um (107,645.2335 um2), and the top budgets a hard block at
its outline. ``flow/handoff_timing.tcl`` now writes the die area in its
place.

Method
------

``flow/handoff_check.tcl`` opens each view in a router session of its own,
as the top would. The abstract is read as a library behind the technology
LEF, the DEF behind the kit's cell and macro LEFs, the ODB alone, and each
Liberty view alone with ``read_liberty``. Each session writes what it read
as text (pins, layers and rectangles in database units, the die, the load
of each input, the source of each output followed back through buffers and
inverters, and ``report_lib_cell`` of each Liberty cell).
``scripts/handoff_compare.py`` compares these texts with each other and
with the func SDC. It fails on a difference, on a missing or empty file, on
a file in the folder that is no part of the hand-off, on a copy that
differs from its source in ``build/flow``, on a line of a text that it
cannot read, and on an error or warning of the router. The one warning
let through is STA-9716 (a Liberty pin without timing), because the arc
comparison judges those pins itself.

A pin's side is the set of die edges that its rectangles reach. Every
rectangle of the abstract must match one of the DEF within 1 nm. The
inputs with a clocked input delay must have setup and hold checks against
that clock, and the outputs with a clocked output delay a clock-to-output
arc from it. The ports below need no such arcs, and the check names them.

================================  =============================================
Class                             Ports
================================  =============================================
clock ports                       ``core_clk``, ``reg_clk``
bounded by set_max_delay only     ``core_rst_n``, ``reg_rst_n``
held by set_case_analysis         ``scan_en``, ``scan_mode``
unloaded in the layout            ``s_axil_araddr[1:0]``, ``s_axil_awaddr[1:0]``
held by a tie cell                ``s_axil_bresp[0]``, ``s_axil_rresp[0]``
================================  =============================================

The two resets carry a setup check against their clock, which the model
makes of the ``set_max_delay`` bound, and no hold check, which the SDC sets
false. ``s_fft_tready`` is launched by ``reg_clk`` as well as by
``core_clk``, against which its budget is given.

Results
-------

=================================  ==================  ==================  ==========
Item                               Abstract            Routed DEF and ODB  Difference
=================================  ==================  ==================  ==========
Die                                387.450 x 277.830   387.450 x 277.830   0 nm
Pins                               828                 828                 none
West edge, M4                      145                 145                 none
North edge, M5                     681                 681                 none
VDD and VSS, M9, north and south   2                   2                   none
Pin rectangles                     1252                1252                0 nm
=================================  ==================  ==================  ==========

Every one of the 826 signal ports is a pin of each Liberty cell, with the
same direction, and VDD and VSS are its supply pins.

=======  =======================  ===========  ==============  ==========  ===============
View     Cell                     Area um2     Setup and hold  Setup only  Clock to output
=======  =======================  ===========  ==============  ==========  ===============
slow     ndpsync_slow/ndpsync     107,645.234  232             2           582
typical  ndpsync_typical/ndpsync  107,645.234  232             2           582
fast     ndpsync_fast/ndpsync     107,645.234  232             2           582
=======  =======================  ===========  ==============  ==========  ===============

Both SDCs hold 1640 port budgets, each with a reference pin, and no path of
the build machine. The check ended::

   handoff_compare: die: LEF 387.450 x 277.830 um, DEF 387.450 x 277.830 um, difference 0 nm
   handoff_compare: pins: LEF 828, DEF 828, ODB 828, supplies VDD VSS; 1252 shapes matched, worst difference 0 nm
   handoff_compare: edges: north M5 681, north+south M9 2, west M4 145
   handoff_compare: slow: ndpsync_slow/ndpsync, area 107645.234 um2 (die 107645.234), 826 ports, 816 with arcs: 232 inputs with setup and hold, 2 with setup only, 582 outputs with clock to output
   handoff_compare: PASS: 0 differences

Faulty inputs
-------------

A copy of the hand-off with ``irq`` moved up by 48 nm and ``scan_out[3]``
renamed in the LEF made the target exit with an error::

   handoff_compare: FAIL: LEF against DEF: scan_out3 is in the LEF only
   handoff_compare: FAIL: LEF against DEF: scan_out[3] is in the DEF only
   handoff_compare: FAIL: LEF against DEF: irq shape ('M4', 0, 244128, 84, 244152) against ('M4', 0, 244080, 84, 244104)
   handoff_compare: FAIL: 3 differences

A second copy with an unknown LEF statement, a broken Liberty attribute and
a ``source /opt/...`` line in the shift SDC stopped the router on the
abstract and the fast view and gave 10 differences. In a copy of the
router's text of the abstract, a rectangle moved by 1 nm passed and one
moved by 2 nm failed. These copies were made by hand and not kept, because
the LEF alone is 150 kB. The path check of
``flow/handoff.tcl`` was tried alone on an SDC with a ``source /opt/...``
line, which it deleted before it failed.

Not checked
-----------

The GDS, the netlist and the SPEF are only compared with their sources in
``build/flow``. The arc delays are not compared with the routed timing, and
the reference pins are not read back into the routed database. The Liberty
views carry the func mode only.
