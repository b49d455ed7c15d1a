ECO rounds, useful skew and the macro clock slew
================================================

Each run below is ``make gds clock-report`` at 8 threads from a clean build
folder. The setup and hold figures are the ECO stage's own, on the router's
extraction of the routed layout at the slow and fast corners
(``build/flow/logs/6_4_eco.log``), before and after each round. The first
figure of every run is the same (-2.0 ps, hold 7.5 ps), because the flow up
to the ECO stage is the same in all of them and repeats exactly at a fixed
thread count.

=====================  ==========================================  =======================  ===========
Run                    ECO stage                                   Setup by round (ps)      Final
=====================  ==========================================  =======================  ===========
d7853bf                port groups padded to 6 ps of the mean,     -2.0, -5.4               -0.5 ps
                       two rounds
uncommitted tree       three rounds, setup repaired to a 5 ps      -2.0, -6.2, +1.3         -13.4 ps
                       margin
dc8795d                useful skew for failing capture registers   -2.0, -6.2, +3.1         +0.1 ps
uncommitted tree       as dc8795d, port groups may take skew up    -2.0, +0.2, +4.0         +2.6 ps
                       to 20 ps late, port target 10 ps
678f3e7                as dc8795d, macro clock pads in the pair    -2.0, -6.4, +4.2         +1.5 ps
                       channel's fence
=====================  ==========================================  =======================  ===========

Hold ended between 7.2 and 7.7 ps in every run, with no router marker.

Why the last round made it worse
--------------------------------

With a third round and a 5 ps margin the last round started at +1.3 ps and
ended at -13.4 ps on 8 endpoints (TNS -39.6 ps), all in the product
registers of the rotator of lane 1, stream 0 (``real_real[16]`` to
``[18]``), launched by the unmapping lane's ``value`` registers. The logic
was 615 ps, but the capture clock arrived at 278 ps and the launch clock at
361 ps: the rotator's clock gate sits on an early branch and the unmapping
lane's on a late one, 83 ps apart. Timing repair on global-route estimates
does not see that path as the extraction does, and each round's port pads
move the mean and other branches, so more rounds alone did not converge.

Useful skew
-----------

``flow/eco.tcl`` now reads the failing endpoints on the extraction and,
for the clock gate or leaf buffer that feeds each failing capture register,
adds buffer delay up to 5 ps above zero, bounded by the setup slack of the
paths that its registers launch (less 5 ps) and by the hold slack at their
data inputs (less the 5 ps hold margin). The scan inputs are left to the
hold repair that follows. On the -13.4 ps layout the plan for the rotator's
gate was 15.1 ps (wanted 18.4, launch slack 25.9, hold slack 20.1 at the
data inputs; 10.5 ps counting the scan inputs). In the run at dc8795d the
second round gave that gate 11.2 ps and the setup closed. Groups with port
registers were left out, since the port budgets count from the mean.

The variant that let port groups take skew up to 20 ps late ended better at
the router (+2.6 ps) but changed two settings at once, and its sign-off
timing run was stopped before the slow corner; it was not taken.

Macro clock slew
----------------

On the layout of dc8795d the clock pin of pair 0's A bank read 61.4 ps of
slew at the typical corner, against the 60 ps aim: its last clock pad,
a BUFx12f, stood at x = 83.8 um beyond the B bank, 49 um from the pin at
x = 35.4 um, and drove 32.6 fF through that wire. The ECO inserts each pad at
the macro's pin, but the pair logic between the banks is a fence that
admits only its group's cells, so the legalizer placed the pad outside it.
At 678f3e7 the last pad of a bank macro joined its pair channel's group and
stood inside the fence beside the pin. The worst clock-pin slew then read
47.2 ps at the typical corner, 52.7 ps at the slow one and 47.7 ps at the
fast one, and the setup ended at +1.5 ps. The whole sign-off run on that
layout passed 22 checks, slack, clocks, DRC and LVS among them, and was
stopped before the rest had ended, and the run on the dc8795d layout had passed in full, so
the change was taken back. The sign-off clock check counts the registers'
clock pins only, where the dc8795d layout read 48.1 ps.

Sign-off timing on the dc8795d layout
-------------------------------------

``signoff run signoff/ndpsync.toml --only slack,parasitics,clocks,corners,electrical``
on that layout read the worst setup at +5.7 ps (func, slow corner) and hold
at +7.5 ps (func, fast corner); it was stopped once the whole run began, so
its clocks figure is not from it.
