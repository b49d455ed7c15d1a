M8 straps, tried and removed
============================

The committed grid (``flow/power_grid.tcl`` since commit 285edc4) has no
M8. The standard-cell rails are M1 and M2 (0.018 um, on every row), joined to
each other and rising to the M9 straps by single-cut stacks. The M9 straps
are 1.6 um wide at a pitch of 5.4 um and are the block's supply pins. Each
macro's M4 stripes rise to the M9 straps above it by single-cut stacks as
well. The whole sign-off run on the layout of commit a503487 read a static
drop of 1.14% on VDD and 1.05% on VSS with this grid, within the 2% limit.

M8 stays empty because every way of adding it met a via rule, and the drop
needs no more metal. The trials below ran on the uncommitted tree that
became commit d9367c2, whose grid had the M8 straps that they ended with.

Over the rows
-------------

The first grid put M8 straps (1.6 um, 10.8 um pitch) across the whole core
beside the M9 straps, with the M1 rails joined to M9 by stacked vias. The
grid builder then found no via from the rails between the M8 straps and
stopped::

   [WARNING PDN-0178] Remaining channel (2.1600, 175.4910) - (372.9240, 179.8290) on M1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The same happened with the M8 straps in a grid of their own built first, and
with the rails joined to M8 instead of M9. Built after the rail stacks, a
separate M8 grid shorted to 6,533 of them (PDN-0252). Straps of 0.288 um,
centred on a rail of their own net at 19 rail pitches (10.26 um), built and
passed ``check_power_grid``, and that grid went into d9367c2. The first
whole sign-off then found their via arrays beside the single-cut stacks of
the same rail at every M9 strap: 8,475 V8 spacing markers in the router's
check and 4,904 in the deck (V8.S.1-2).

Over the macros
---------------

M8 straps over the macros, in the macro grid, first blocked 7,428 of the M4
to M9 stacks at 1.6 um, because each strap covered M4 stripes of both nets.
At 0.48 um, centred on M4 stripes of their own net at 9.984 um, they
blocked 2,021, the stacks under straps of the same net. In the first whole
sign-off they reached 1.3 um into the macro halo and met the rails' stacks
where an M9 strap crossed the halo edge (66 V8 markers at x = 36.6 and
202.7 um).

Outcome
-------

========================================  ============  ============
Figure                                    M8 straps     No M8
========================================  ============  ============
V8 spacing markers (deck)                 4,904         0
Drop estimate at placement, VDD           16.8 mV       16.8 mV
Drop estimate at placement, VSS           26.8 mV       26.8 mV
========================================  ============  ============

Both sets of M8 straps were removed in 285edc4, and the placement estimate
of the drop did not change, because the rails carry the current to the
stacks and the M9 straps spread it. The markers with M8 and both drop
estimates come from the record of the first whole sign-off, and the
markers without M8 from the whole run on a503487.
