Port faults of release 1.2 and the layout of release 1.3
========================================================

Release 1.2 had three faults that showed at the ports (review rows F1 to F3).
Each is mended in the RTL, and each has a bench check that failed on the RTL
of 53a7e43 and passes on the mended RTL. The block was then laid out again by
the unchanged flow, with one change to the ECO's hold restore.

Bench checks
------------

The checks went into the runs that the fault belongs to, so the bench keeps
its eleven runs. On the RTL of 53a7e43 the sign-off command's bench check
failed ``core_reset`` (both seeds), ``reg_reset`` and ``framing`` and passed
the other seven runs. The simulator, which does not stop at the first error,
printed among others::

   reg_reset:  table word whose upper write a register reset cut off: read of 7e0 gave 13d631fa, expected 00000000
   reg_reset:  write response at reg edge 4938 with no write taken
   reg_reset:  read response at reg edge 5644 with no read taken
   core_reset: IRQ_STATUS 00000000 after the last estimate beat taken on E1 of a core reset, E1 not a reg_clk edge, expected DONE alone
   framing:    b20_l1: NDP 6 not finished after 5120 cycles (0 beats taken, 124 expected beats left)

On the mended RTL (commit 7252db5, the bench of 930b7f4 with the new ID
value) ``signoff run --only design,bench`` passed 14 of 14 design items and
15 of 15 bench items.

A start beat that only begins the new NDP in *receive*, without the phase
tracker's clear, passes every earlier check. With the tracker change of
694ba44 taken out of the mended RTL (a copy outside the repository), the
bench check failed only ``framing``, on the first estimate beat of the
complete NDP after a cut at the slot after a last pilot::

   b20_l2 beat 0 (tone 0, chain pair 0) at edge 30913: row 0 stream 0 is I -7704 Q -1751, expected I -1520 Q 7547

The mutant check of the first record run (on 8d29b2c) then drew a survivor
in that clear, ``partial_valid`` set instead of cleared at the NDP start.
Such a fault carries the dropped NDP's last pilot term forward only when
the start beat comes a cycle or two after the earliest slot, so commit
f23c0c7 sweeps the start beat over every gap from 5 to 14 cycles after the
cut (b20_l4 after the last pilot of symbol 1, then b20_l2). On copies of the
mended RTL outside the repository, ``partial_valid`` set to 1 failed at gap 5
alone and ``product_valid`` at gap 6 alone, both missed before, and
``term_valid``, already caught at the cut after symbol 4, also failed at gaps
7 to 14. Every run still passes on the RTL, and the eleven runs take about
12 s together in the simulator, against about 7 s before F1 to F3.

Metal-only fix or new run
-------------------------

The changes are small. Synthesized unit by unit (``make units``), the
register block has 310 cells against 305 in 1.2, the core access block 263
against 265, the input correlator 856 against 851 and the phase tracker
1,627 against 1,636. A metal-only fix on the 1.2 base layers would still
have had to be mapped by hand onto the spares: the next-state logic of two
state machines, the handshake enables of the register block, the reset of
six event flops taken out and the NDP start added to nine tracker flops,
each proven against the new RTL. No tool computes such a patch, and the
flow rebuilds the layout from synthesis to the ECO in about ten minutes
with every check of CI, so the block was laid out again. No ECO or
metal-change script was written for these faults. The new base layers keep
all 91 spare clusters free for a later fix, and the ID register reads
BASE_RELEASE 0x13 (review row F4).

Layout closure
--------------

The first run of the unchanged flow on the new RTL ended at setup -3.4 ps on
the router's extraction. The worst path ran from ``u_angle.y_value[20]`` to
``u_angle.x_value[45]``, and its last cell was a delay cell that the ECO's
hold restore had put at the register input::

     1    0.6   15.5   24.3  967.9 ^ hold_restore20898/Y (HB1xp67_ASAP7_75t_L)
               15.5    0.0  968.0 ^ u_angle.x_value[45]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)

The short path to that input comes from the ramp estimator's vector
register through the angle unit's start multiplexer, whose input had 282 ps
of setup slack. The restore now puts each delay cell on the latest input of
the end's worst hold path whose setup slack exceeds the ECO's margin by
50 ps, in up to three passes, since such a cell mends only the paths through
its pin (commit 8d29b2c). The router then read +3.3 ps of setup.

The record run of 8d29b2c failed its slack check all the same::

   fail setup/func/SS: -0.000341 ns (at least 0), m_est_tready to u_backend.u_output.u_head_low_gate.u_icg/ENA; 2 of 28011 endpoints miss, by 0.000346 ns in all

The SDC counts every port budget from the register nearest the mean clock
arrival (here ``head_low[134]``, 317.3 ps at SS), picked when the SDC is
read. The ECO had read the SDC once, on the tree of the routed stage, and
its clock pads and taps then moved the mean, so it repaired against a stale
reference. A fresh session on the same database read -2.4 ps on that path.
The ECO now reads the SDC again after each extraction (commit 41dd3b8). With
the true budgets its three rounds end at -1.4 ps, on ``s_fft_tvalid`` into the
sample clock gate, and a setup repair alone after the hold restore closes
that. A fourth full round instead was tried and made it worse, because its
hold repair brought back buffers that the trim and restore then had to
undo.

=======================================  ==========  ==========  ==========  ==========
Router's extraction, ``make eco``        first run   8d29b2c     8d29b2c,    41dd3b8
                                                                 fresh read
=======================================  ==========  ==========  ==========  ==========
setup                                    -3.4 ps     +3.3 ps     -2.4 ps     +2.9 ps
hold                                     +3.3 ps     +5.1 ps                 +3.6 ps
delay cells restored                     25          25, 6, 1                15, 1
router markers                           0           0                       0
sign-off setup, slack check              +0.8 ps     -0.3 ps                 +8.8 ps     
=======================================  ==========  ==========  ==========  ==========

The first layout's sign-off figure comes from a slack check run alone
(``signoff run --only slack,electrical``), whose other checks were not run.
The record run of 8d29b2c was stopped after its slack check failed, with 24
of its checks passed, and four DRC draws on its layout (seeds 1 to 4) passed
but no longer apply to the final layout.
