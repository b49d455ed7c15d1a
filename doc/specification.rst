ndpsync specification
=====================

ndpsync is the sounding NDP channel estimator of the access point's 6 GHz
radio. It takes the FFT output of the four receive chains while the access
point is beamformee, and turns the EHT-LTF symbols of a sounding NDP into the
per-tone 4x8 channel that the compressed-feedback engine factors. It is
hardened as one flat ASAP7 macro clocked at 1.41 GHz (709 ps at SS, 0.63 V,
100 C), with 18 SRAM macros.

This document is the plan of record: function, number formats, pipeline,
clocks, resets, floorplan and power. The ports and registers are given in
the interface document, and the review findings in the design review.

Data flow
---------

An NDP arrives on the FFT stream as one beat per FFT bin, each beat carrying
that bin of all four chains. Bins arrive in frequency order, from the lowest
negative bin, so beat *j* of a symbol carries bin *k = j - N/2* of an *N*-point
FFT. The first beat of an NDP has the start bit set and carries the NDP
descriptor (bandwidth, LTF count and CFO phase step). ``s_fft_tlast`` marks the
last beat of each LTF symbol.

The input correlator keeps the bins of the Ng=4 feedback grid and the pilot
bins, and drops the rest. Each grid bin is multiplied by its EHT-LTF value,
phase corrected by the write rotator and written to the bank pair of its LTF
symbol. The pilots of the first symbol are stored in the pilot table, and the
pilots of each later symbol are correlated against them to measure the
symbol's common phase.

Once the last symbol has been written, the block makes two passes over the
banks. Every cycle reads one word from one macro of every symbol's pair, and
the unmapping network turns each chain's LTF values into that chain's eight
stream values. Pass 1 emits nothing and measures the residual timing ramp.
Pass 2 removes the cyclic-shift ramp of every stream and the residual ramp,
and sends the rows on the estimate stream.

A new NDP is accepted only after the last estimate beat of the previous one
has been taken.

Number formats
--------------

=================  ==========================================================
Quantity           Format
=================  ==========================================================
Sample, estimate   16-bit two's complement I and Q, Q in the upper half
Phasor             12-bit two's complement I and Q, unit amplitude 2047
Phase              16-bit fraction of a turn, modulo 2\ :sup:`16`
LTF value          one bit, 1 for -1
=================  ==========================================================

Two operators are used throughout. ``rs(v, s)`` is the rounding right shift:
for *s* > 0 it adds 2\ :sup:`s-1` and shifts arithmetically by *s*, and
``rs(v, 0) = v``. ``sat(v, w)`` clamps *v* to the range of a *w*-bit two's
complement number. Every right shift in the datapath is ``rs`` followed by
``sat`` to the target width, unless this document states a narrower clamp.

The rounded complex multiply of a 16-bit sample *x* by a 12-bit phasor *q* is

.. code-block:: text

   cmulr(x, q).re = sat(rs(x.re * q.re - x.im * q.im, 11), 16)
   cmulr(x, q).im = sat(rs(x.re * q.im + x.im * q.re, 11), 16)

with exact integer products and sums. The same operator is used by the write
rotator, the per-stream rotators and the ramp correlation.

Tone plan
---------

The tone plans follow IEEE Std 802.11be, clause 36 (EHT PHY), for the
EHT-LTF pilot positions and the Ng=4 feedback tones. The grid and pilot bins
are fixed by the rules below. Bin indices are relative to the centre of the
NDP's channel.

==========  =====  ===============  ========  ============  ======  =====
Bandwidth   Code   FFT size *N*     Beats     Subblock      Grid    Words
                                    /symbol   centres       tones
==========  =====  ===============  ========  ============  ======  =====
20 MHz      0      256              256       0             62      31
40 MHz      1      512              512       0             122     61
80 MHz      2      1,024            1,024     0             250     125
160 MHz     3      2,048            2,048     -512, 512     500     250
320 MHz     4      4,096            4,096     -1536, -512,  1,000   500
                                              512, 1536
==========  =====  ===============  ========  ============  ======  =====

For a bin *k* in a subblock with centre *c*, let *r = k - c*.

* Nominal grid offsets: ±2, ±6, ... ±122 at 20 MHz; ±4, ±8, ... ±244 at
  40 MHz; ±4, ±8, ... ±500 in every 80 MHz subblock (80, 160 and 320 MHz).
* Pilot offsets: ±22, ±48, ±90, ±116 at 20 MHz; ±10, ±36, ±78, ±104, ±144,
  ±170, ±212, ±238 at 40 MHz; ±24, ±92, ±158, ±226, ±266, ±334, ±400, ±468 in
  every 80 MHz subblock. The pilot counts are 8, 16, 16, 32 and 64.
* A nominal grid offset that is also a pilot offset is replaced by *r + 2*.
  Pilots carry the first row of the mapping matrix on every stream, so a
  pilot bin gives no stream separation. The replacement bin is a used tone
  that is not a pilot, and it keeps its own LTF sign and bin index.

The grid tones of a bandwidth, in ascending bin order, are numbered by the
tone index *t* from 0. Tones *2w* and *2w + 1* form word *w*. The gap
*k(t) - k(t-1)* is 4 except at a replaced bin (2 and 6), at each subblock
centre (8 at 40 MHz and above, 4 at 20 MHz) and at the joins of subblocks
(24).

Input correlator
----------------

Framing
~~~~~~~

The descriptor is taken from the start beat.

==================  ========  ===================================================
Field               Bits      Meaning
==================  ========  ===================================================
start               0         first beat of an NDP
bandwidth           3:1       code from the tone-plan table; 5 to 7 are invalid
LTF count           7:4       1, 2, 4, 6 or 8; other values are invalid
CFO phase step      23:8      phase advance from symbol 0 to symbol 1
==================  ========  ===================================================

The input has three states. In *idle* it waits for a start beat, and
discards every other beat. A start beat with a valid descriptor begins the
NDP in *receive*. A start beat with an invalid descriptor, or with
``s_fft_tlast`` set, since no symbol is one beat long, is a framing error: the
error is counted, and the input stays in *idle*. In *receive*, beat *j* of
symbol *n* must have ``s_fft_tlast`` set exactly when *j* = *N* - 1. A beat
that breaks this rule is a framing error, and the input returns to *idle*. A
start beat that arrives in *receive* ends the NDP in progress with one framing
error. If its descriptor is valid, ``s_fft_tlast`` is clear and CTRL.ENABLE is
1, it then begins a new NDP as a start beat in *idle* does, and otherwise the
input returns to *idle*. After the last beat of symbol *N_LTF* - 1 the input
waits in *passes* until the last estimate beat has been taken.

The input accepts at most one beat every fourth cycle: after a beat is
accepted, ``s_fft_tready`` is low for the next three cycles. It is also low
in *passes*, while the core is in reset, in *idle* while CTRL.ENABLE is 0, and
in *idle* while an LTF table access is waiting to be carried out.

LTF table
~~~~~~~~~

The LTF table holds one bit per bin of each bandwidth's EHT-LTF sequence.
Word *B + (j >> 6)*, bit *j & 63* holds the bin of beat index *j*, where the
base word *B* is 0, 4, 12, 28 and 60 for 20 to 320 MHz. A set bit means an
LTF value of -1. 124 of the 128 words are used, and one load at boot serves
every bandwidth.

The correlated value of grid bin *k* on chain *c* is the received sample if
the bit is 0, and its negation with saturation (-32768 becomes 32767) if the
bit is 1, on I and Q alike.

Phase tracker
-------------

During symbol 0 the raw samples of every pilot are written to the pilot
table, chains 0 and 1 of pilot *p* in word *2p*, chains 2 and 3 in word
*2p + 1*, the lower chain in bits 31:0.

During each later symbol *n* the tracker forms the exact complex sum

.. code-block:: text

   C(n) = sum over pilots p and chains c of  y_n(p, c) * conj(y_0(p, c))

with ``re = a.re*b.re + a.im*b.im`` and ``im = a.im*b.re - a.re*b.im`` for
*a = y_n*, *b = y_0*, and negates it when the first row of the mapping matrix
gives symbol *n* the value -1. The measured phase is
``theta(n) = angle(C(n))``, and ``theta(0) = 0``.

The phase removed from symbol *n* is the prediction

.. code-block:: text

   p(0) = 0
   p(1) = CFO phase step
   p(n) = 2 * theta(n-1) - theta(n-2)      for n >= 2, modulo 2^16

The prediction for symbol *n* needs the angle of symbol *n - 1*. The
shortest distance from the last pilot of a symbol to the first grid bin of
the next is 18 beats, at 20 MHz (the last pilot 12 beats before the end of
the symbol, the first grid bin 6 beats after its start). At one beat every
fourth cycle that leaves 72 cycles for the correlation sum and the angle.

Write rotator
~~~~~~~~~~~~~

The write rotator is one complex multiplier shared by the four chains. It
computes ``w = cmulr(v, phasor(-p(n)))`` for the correlated value *v* of
every grid bin of symbol *n*. Two tones of four chains make a 256-bit word:
tone *2w* in bits 127:0 and tone *2w + 1* in bits 255:128, chain *c* at bits
32c+31 to 32c of its tone, Q above I. Word *w* of symbol *n* is written to
pair *n*, macro A if *w* is even and macro B if it is odd, at address
*w >> 1*.

Angle unit
~~~~~~~~~~

One angle unit serves the phase tracker during input and the ramp estimator
between the passes. It is a vectoring CORDIC of 16 iterations on signed
inputs of up to 48 bits, one iteration a cycle. With
``alpha(i) = round(atan(2^-i) / (2 pi) * 2^18)``:

.. code-block:: text

   if x < 0:  x, y, z = -x, -y, 2^17      else:  z = 0
   for i in 0 .. 15:
       if y >= 0:  x, y, z = x + rs(y, i), y - rs(x, i), z + alpha(i)
       else:       x, y, z = x - rs(y, i), y + rs(x, i), z - alpha(i)
   angle = rs(z, 2) modulo 2^16

The datapath is 50 bits wide, so nothing overflows.

Phasor generator
~~~~~~~~~~~~~~~~

A phasor is made from a phase by a rotation CORDIC of 12 iterations with
three guard bits:

.. code-block:: text

   u = (theta + 0x2000) modulo 2^16
   q = u >> 14
   z = ((u & 0x3fff) - 0x2000) << 2
   x, y = 9944, 0
   for i in 0 .. 11:
       if z >= 0:  x, y, z = x - rs(y, i), y + rs(x, i), z - alpha(i)
       else:       x, y, z = x + rs(y, i), y - rs(x, i), z + alpha(i)
   c, s = rs(x, 3), rs(y, 3)
   phasor = (c, s), (-s, c), (-c, -s) or (s, -c) for q = 0, 1, 2, 3

The start value 9944 is 2047 * 8 divided by the CORDIC gain of 1.64676. No
component exceeds 2047 in magnitude for any phase, so the quadrant step never
overflows, and the largest error against 2047 * e^(j 2 pi theta / 2^16) is
1.96 LSB.

Symbol banks
------------

Each LTF symbol *n* has a pair of fakeram7_256x256 macros, A and B, 512 words
in all. The 320 MHz grid fills 500 of them. The pair channel between the two
macros holds the pair's bank address register, the write and read control,
the pair multiplexer and lane select, and the capture register.

Input and the passes never overlap, so a macro never sees a read and a write
in one cycle.

Passes
------

Each pass reads words *w = 0 ... W-1* of the NDP's bandwidth. A word's address
is held for 8/L cycles, and every cycle reads it from one macro of every
symbol's pair. In cycle *i* of the word, lane *l* carries row *r = iL + l*,
which is chain *r & 3* of tone *2w + (r >> 2)*. Each row has a read of its
own. A pass takes *8W/L* cycles: 4,000/L at 320 MHz.

Unmapping network
~~~~~~~~~~~~~~~~~

For a row (one chain of one tone) the LTF values are *y(n)* for
*n* = 0 ... N_LTF - 1, and the stream values are

.. code-block:: text

   x(s) = sat(rs(sum over n of T(s, n), 12 + log2 D), 16)    for s < N_LTF
   x(s) = 0                                                  for s >= N_LTF

where *D* is 1, 2, 4, 8 and 8 for 1, 2, 4, 6 and 8 LTF symbols (so six
symbols give 0.75 of the channel), and *T(s, n)*
is *y(n)* multiplied by 4096 times conj(P(s, n)), computed exactly. The
mapping matrices P are those of IEEE Std 802.11be, clause 36 (EHT-LTF
mapping), with streams as rows and symbols as columns:

.. code-block:: text

   P1 = [1]            P2 = [ 1 -1 ]         P4 = [  1 -1  1  1 ]
                            [ 1  1 ]              [  1  1 -1  1 ]
                                                  [  1  1  1 -1 ]
   P8 = [ P4  P4 ]                                [ -1  1  1  1 ]
        [ P4 -P4 ]

   P6(s, n) = sigma(n) * w^(s*n),   w = exp(-j 2 pi / 6),
   sigma = [1 -1 1 1 1 -1]

For the six-symbol matrix, 4096 times conj(w^m) is (4096, 0), (2048, 3547),
(-2048, 3547), (-4096, 0), (-2048, -3547) and (2048, -3547) for
*m* = 0 ... 5 modulo 6, where 3547 is 4096 * sqrt(3)/2 rounded. For the
other matrices the factor is ±4096 and the network is a set of add-subtract
butterflies with shared partial sums, as in the one-dimensional Hadamard
stages of the monograph on H.264 transforms and quantization in hardware,
section 5.3 (the proposed Hadamard architecture).

Per-stream rotators
~~~~~~~~~~~~~~~~~~~

Pass 2 removes from stream *s* the cyclic shift of
IEEE Std 802.11-2016, subclause 21.3.8.3.2 (cyclic shift for VHT modulated fields), and the
residual ramp:

.. code-block:: text

   theta(s, k) = k * (256 * u(s) - rho)   modulo 2^16
   e(s) = cmulr(x(s), phasor(theta(s, k)))
   u = [0, -8, -4, -12, -7, -13, -2, -15]

*u(s)* is the cyclic shift of stream *s* in units of 50 ns (0, -400, -200,
-600, -350, -650, -100 and -750 ns). With the EHT tone spacing of 78.125 kHz, a
shift of 50 ns turns tone *k* by *k*/256 of a turn, which is 256 in the phase
format. *k* is the tone's actual bin index, replaced bins included. *rho* is
the residual step from pass 1, or 0 when CTRL.RAMP_BYPASS was set at the
NDP's start beat.

Ramp estimator
~~~~~~~~~~~~~~

In pass 1 the per-stream rotators are idle, and stream 0's multiplier of each
lane forms the adjacent-tone correlation. Stream 0 carries no cyclic shift.
For every row of tone *t* > 0 whose gap *k(t) - k(t-1)* is exactly 4:

.. code-block:: text

   g = clamp(rs(x0(t-1, c), 4), -2047, 2047)     on I and Q
   acc += cmulr(x0(t, c), conj(g))

where *x0(t, c)* is stream 0 of chain *c* at tone *t* and the accumulator is
32 bits on each part. Rows at the wider gaps are left out. After pass 1:

.. code-block:: text

   A   = angle(acc)               (signed 16 bits)
   rho = rs(A, 2)                 (per-bin step, signed)

The RAMP register shows *rho* as a 16-bit value, also when RAMP_BYPASS is set.
A residual delay has the sign convention of the cyclic shift, so a delay of
+100 ns gives *rho* near -512. The estimator's range is ±1.6 us, half a turn
over four bins. On flat noise-free channels with every stream and chain at one
real level *v*, a residual delay of +100 ns (ideal step -512), CFO 0 and
common phase 0, the reference model's *rho* lies within 12 LSB of the ideal
step at 1, 2, 4 and 8 LTF, and within 21 LSB at 6 LTF, for every integer *v*
from 1,500 to 4,000 at 20 and 320 MHz (within 10 LSB at every LTF count from
*v* = 2,006 up), is 3 LSB off at 320 MHz, 4 LTF and *v* = 2,000, 66 LSB off at
320 MHz, 8 LTF and *v* = 500, and 48 LSB off at 20 MHz, 6 LTF and *v* = 1,000,
and is not meaningful below *v* = 1,500 (at 20 MHz, 1 LTF and *v* = 250 it
reads 3). The error grows as stream 0's level falls, because ``rs(x0, 4)`` and
the rounded product keep few bits. On a channel with delay spread *rho* also
takes up stream 0's own mean delay, which is wanted.

Estimate output
~~~~~~~~~~~~~~~

A beat of the estimate stream carries a row pair: rows *2i* and *2i + 1* of a
word, which are chains 0 and 1, or 2 and 3, of one tone. The first row is in
bits 255:0 and the second in bits 511:256. Within a row, stream *s* is at bits
32s+31 to 32s, Q above I. ``m_est_tuser`` gives the tone index and the chain
pair. ``m_est_tlast`` marks the NDP's last beat. An NDP gives *2T* beats,
exactly 4 rows per grid tone: 2,000 beats at 320 MHz.

With L = 2 the two lanes produce a row pair every cycle. With L = 1 a row pair
is assembled over two cycles.

Read pipeline and latency
-------------------------

=======  ==================================================  ================
Cycle    Stage                                               Place
=======  ==================================================  ================
0        bank address register                               pair channel
1        SRAM access, pair multiplexer and lane select       macro, channel
2        capture register, L x 32 bits per pair              pair channel
3        transport register                                  north strip
4 to 6   unmapping butterflies, sixth-root terms             north strip
7        scaling, rounding and saturation                    north strip
8 to 10  rotator multiply, rounding, saturation               north strip
11       estimate output register                            north edge
=======  ==================================================  ================

Every row has its own read, so every row takes 11 cycles from its bank
address register to the estimate output register, against the bound of 12.
The phasors come from their own pipeline, started ahead of the data by the
phasor generator's latency.

Backpressure
~~~~~~~~~~~~

The estimate output is a two-entry buffer. ``m_est_tvalid`` is high whenever
the buffer holds a beat, and ``m_est_tready`` removes beats from it in the
same cycle. The read pipeline, from the bank address registers on, advances
in every cycle in which the buffer holds fewer than two beats, and is held
through its clock gates otherwise. The hold depends only on the buffer, which
fills only in pass 2, so the input and pass 1 are never held, and a receiver
that raises ``m_est_tready`` only after it sees ``m_est_tvalid`` is served.

Drain time
~~~~~~~~~~

Without backpressure, the last input beat reaches its bank in about 8 cycles.
Pass 1 takes 4,000/L cycles at 320 MHz plus 11 for its pipeline, the ramp
angle 18, and pass 2 another 4,000/L plus 12. The drain from the last input
beat to the last estimate beat is therefore about 8,000/L + 49 cycles at
320 MHz, against the bound of 8,192/L + 100.

Clocks
------

``core_clk`` runs at 709 ps and ``reg_clk`` at 1,418 ps. Both come from the same
root with their rising edges aligned at the block's pins, so paths between
the two domains are synchronous and timed, with no synchronizers. Both trees
are built to the same insertion delay, which the integration notes publish.

The insertion delay of ``core_clk`` is about 223 ps at the typical corner
(295 ps slow, 183 ps fast) on the layout of release 1.1, against 253 ps in
release 1.0. Its clock pin is on the west edge, and the tree
reaches 11,700 registers, 74 clock gates and 18 macros across the 383 um
core, through four to eight buffer levels above each clock gate or leaf
and one to three below. A gated branch adds the gate and its own buffer,
75 to 87 ps at the slow corner, which the tree builder takes as a plain
leaf; the router's tree repair, run right after the tree, balances the
gated branches with that delay counted, and each macro's clock is tapped
from a higher net through a buffer of its own, so that its wire loads no
register branch. The ``core_clk`` registers then lie within 48.4 ps of each
other at the slow corner on the router's extraction (at most 50 ps), where
1.1's first candidate spread over 124 ps.
``reg_clk`` drives the 124 registers of the register interface, a far
smaller tree, and gets a chain of 11 buffers at its pin so that its mean
arrival matches that of ``core_clk`` (within 12 ps at the typical corner)
and the two related clocks stay aligned at the registers. The macros take
their clock 28 to 70 ps ahead of
their channel flops at the fast corner, where their 50 ps input hold binds,
and hold repair buffers the macro inputs that still miss.

Every register group with an enable is clocked through the clock-gate wrapper,
an integrated clock gate whose test enable is ``scan_en``.

Resets
------

Each domain has its own active-low reset, asserted asynchronously. It passes
a two-stage synchronizer in its domain, whose flops are the only ones with an
asynchronous clear, and then two plain flops. The output of the second plain
flop is the domain's reset. It drives every synchronous reset, every clock
gate opened by reset, and the gating of the domain's ready outputs, all as
timed paths, so assertion takes effect on a clock edge too. ``scan_mode``
bypasses the synchronizer. Control registers reset synchronously, and
datapath registers have no reset. The DONE and FRAME_ERROR event flops (the
pulses and their two-cycle stretch) have no reset either, so that an event of
the last edges before a core reset still reaches IRQ_STATUS. A clock gate
whose group holds reset flops is opened by its domain's reset.

A **core reset** alone drops the NDP in progress, empties the estimate output
and the read pipeline hold, clears the core's counters, holds
``s_fft_tready`` and ``m_est_tvalid`` low, and leaves the registers as they
are. After it ends, the input is in *idle*, so beats are discarded up to the
next start bit.

A **register reset** alone returns the registers to their reset values and
holds the AXI4-Lite ready and valid outputs and ``irq`` low. The core
finishes the NDP in progress with the configuration that it latched at the
NDP's start beat. CTRL.ENABLE is then 0, so no new NDP starts until it is set.
The ID register is a constant with no flip-flop, so neither reset changes it.

The core's reset is carried into the register domain through a two-stage
synchronizer, where it shows as STATUS.CORE_RESET.

Core accesses
~~~~~~~~~~~~~

The LTF table and the core's status registers belong to the core domain. The
register domain asks for each access with a request that it holds until the
core answers, and the core answers every request exactly once: it carries out
the access and answers OKAY, or refuses it and answers SLVERR. It refuses
while the core is in reset, and refuses an LTF table access while an NDP is in
progress. The answering logic is not cleared by the core reset, so an answer
always matches what was done. The interface document gives the outcome of
every case.

Modes and scan
--------------

==========  ==============  ===============  ==============================
Mode        ``core_clk``    ``reg_clk``      ``scan_en``, ``scan_mode``
==========  ==============  ===============  ==============================
func        709 ps          1,418 ps         0, 0
shift       5.0 ns          5.0 ns           1, 1
==========  ==============  ===============  ==============================

Every flop but the synchronizers' is replaced by a scan flop after the
floorplan. There are 16 chains, each within one clock domain, stitched by
location after global placement. ``scan_in`` and ``scan_out`` stand in the
RTL, with the outputs tied low until the chains are stitched.

Memories
--------

==========================  ==================  =====  ===========================
Memory                      Macro               Count  Access
==========================  ==================  =====  ===========================
Symbol bank pair *n*, A, B  fakeram7_256x256    16     one write per two grid
                                                       tones in input, one read a
                                                       cycle in the passes
LTF table                   fakeram7_128x64     1      AXI4-Lite at boot, one read
                                                       per grid bin in input
Pilot table                 fakeram7_128x64     1      written in symbol 0, read
                                                       in later symbols
==========================  ==================  =====  ===========================

Each macro stands behind a wrapper (``sram_256x256``, ``sram_128x64``). All are
single-port and clocked by ``core_clk``. The kit ships no model for the
128x64 macro, so the project supplies one. The LTF table holds one sign bit
per bin, 64 bins a word, in the layout that the input correlator gives:
bit *j & 63* of word *B + (j >> 6)*, with base words 0, 4, 12, 28 and 60 for
20 to 320 MHz. The symbol banks are read in every cycle of the passes, each
address held for 8/L cycles, so that every row has its own read.

Sizing
------

LANES is 2. The first synthesis at LANES = 2 gave 90,816 cells and 98,089
placed standard cells besides the taps; a back-end synthesis at LANES = 1
gave 35,161 cells against 67,950 at LANES = 2, so the block would come to
about 58,000 cells. Both meet the throughput and drain bounds (the pass
takes 4,000 cycles at LANES = 1 against the bound of 4,096), and LANES = 2
comes nearer the planned 83,000 cells. The cell count of each unit is kept
in the run records.

The layout adds cells at every stage. Release 1.1 held the placed cells
(taps, fill and macros aside) to at most 100,000, about 10% over the
synthesized netlist, and release 1.2 adds its spare and metal revision
cells to that goal (below); it is the project's goal ``placed_cells`` in
the sign-off configuration. On the layouts of release 1.1 (commit 8f1cc27)
and release 1.2 (commit 41a029c) the classes are:

===================================  ==========  ==========  ==========  ==========
Class                                Synthesis   Placement   Final       Final
                                     1.1         1.1         1.1         1.2
===================================  ==========  ==========  ==========  ==========
logic                                78,920      74,714      74,706      74,640
flops and clock gates                11,896      11,896      11,896      11,896
scan-enable tree and scan ports      0           574         574         573
port buffers                         0           784         784         784
placement repair buffers             0           328         313         304
scan hop buffers                     0           0           430         496
clock-tree buffers and pads          0           0           777         769
hold buffers, scan inputs            0           0           177         171
hold buffers, functional inputs      0           0           770         820
setup repair                         0           9,245       9,214       8,439
spare cells and their ties           0           0           0           1,274
total, taps and macros aside         90,816      97,541      99,641      100,166
===================================  ==========  ==========  ==========  ==========

The metal revision's 16 ties count as logic. Release 1.2 synthesized to
90,095 cells.

Release 1.0 (commit 854c73d) had 111,554: its setup repair grew to 18,318
cells after placement (8,441 of them on global routes, most on the lane
rotators' product paths), and it kept 7,638 hold buffers, 4,081 of them on
scan hops between clock branches. Release 1.1 stitches the chains by clock
branch after the tree, repairs setup after placement only on failing
paths, a few cells at a time, lets hold repair take the kit's delay cells,
and takes out the hold buffers that extraction shows in excess. The cell
record gives each step with its trial; the first candidate of 1.1
(204bac9) had 99,587 placed cells, and the balanced gated branches of
8f1cc27 add 54.

Release 1.2 adds spare cells for metal-only fixes, sized by how far a
fix may wire to them. A spare gate put into a path costs the wire out from
the tapped net to the spare and the wire back to the load. With each wire
as long as the distance to the spare, driven by a cell of the spare's size
at the slow corner (input slew 40 ps) and estimated at 32.3 ohm/um and
0.173 fF/um, the two wires cost a tenth of the 709 ps period at these
distances:

==============  =====================  ==========
Function        Spare cell             Reach, um
==============  =====================  ==========
inverter        INVx1 / INVx2          32.7 / 51.7
NAND2           NAND2x1                33.9
NOR2            NOR2x1                 35.5
AOI22           AOI22x1                35.4
OAI22           OAI22x1                35.4
XOR2            XOR2x2                 55.4
mux (AO22)      AO22x1                 39.7
buffer          BUFx2                  62.8
==============  =====================  ==========

The reach is that of the function whose farthest-reaching spare reaches
least, NAND2 at 33 um, so every standard cell must lie within 33 um
(Manhattan) of every cell of one cluster. The sizes are those that the
repair uses most. Cluster sites cover the placement rows of the floorplan
with that reach, less 4 um for the spread of a cluster's own cells, and 91
clusters of 14 cells do so: one each of the gates above (two inverters),
two SDFHx1 scan flops, and three TIELOx1 ties of at most 10 inputs each.
That is 1,274 spare cells, and the metal revision of the ID register adds
16 ties, so the goal ``placed_cells`` of release 1.2 is 100,000 + 1,290 =
101,290. ``scripts/spares.py`` gives the reach and the sites, and
``scripts/check_spares.py`` holds the routed layout to the reach.

Floorplan
---------

The die is a rectangle at 1.4:1 whose core is sized for 55% utilization with
the macros counted. With 12,249 um2 of standard cells at the first
synthesis and 45,410 um2 of macros (16 x 33.25 x 84 um and 2 x 16.72 x
21.6 um), the core is (12,249 + 45,410) / 0.55 = 104,835 um2, which gives
383.13 x 273.51 um on the placement grid, with a margin of 2.16 um to the
die edge. The die is then 387.45 x 277.83 um, or 107,645 um2, which the
limits hold to at most 107,700 um2 as the outline of the frozen netlist.
The outline has been kept at that size since, and release 1.2 sets it
directly rather than from its own netlist.

The symbol banks stand in two rows of four pairs along the south edge. In
each pair the A macro is mirrored (MY), so that the pin edges of both macros
face one channel of 14 um. A pair is 33.25 + 14 + 33.25 = 80.5 um wide, and
the pairs are placed at a pitch of 100.87 um, which spreads the four across
the core and leaves 20.4 um between neighbouring pairs for the wires and
repeaters of the upper logic. Pairs 0 to 3 form the lower row and 4 to 7
the upper one, 168 um in all, so the logic strip above the banks is 105.5 um
high. Each pair channel is a placement region that holds the pair's bank
address register, macro control, pair multiplexer, lane select and capture
register, so read data travels from a macro pin about half the channel's
width to its first register, against the limit of 160 um. The macros block
M1 to M4, and the transport from the lower row crosses the upper one on M5
to M7.

Both 128x64 tables sit at the north edge of the strip in its west half,
under the FFT stream pins, with the input correlator and phase tracker
around them. The unmapping lanes and rotators fill the east half under the
estimate stream pins.

The north edge carries the FFT stream group west of the estimate stream
group, on M5, in the order of the pin-order file, which is the baseband
partition's order. The west edge carries the clocks, resets, AXI4-Lite,
``irq`` and scan ports on M4, above the bank rows.

Power grid
----------

Signals and clocks route on M1 to M7. The supply grid is the M9 straps
(1.6 um wide at a pitch of 5.4 um), which are also the block's supply pins
and are fed there by the chip's grid. The M1 and M2 standard-cell rails rise
to the M9 straps by single-cut via stacks, which keep the rail vias out of
most M3 to M7 tracks, and the macros' M4 supply stripes rise to the M9 straps
over the macros in the same way. An M8 layer of straps was tried and left out:
its via arrays broke the deck's V8 and M8 spacing rules, and the drop stayed
within its limit without it. The static drop must stay within 2% of the
supply on each rail at the workload's power, with 2.0 mW for each 256x256
macro and 0.6 mW for each 128x64 macro.

RTL freeze
----------

The RTL was frozen at commit 09fe066, the last commit of release 1.1 that
changed ``rtl/``. Routing, the sign-off runs, coverage and the review rows
called for no later change. A change to ``rtl/`` after the freeze needs a
reason from a sign-off report, a review row or a failing test, named in its
commit, and reruns coverage and mutants, which CI runs on every landing from
the freeze on.

Release 1.2 reopens the freeze for one change alone, the read-only ID
register of the register block, which gives the block code, the base-layer
release and the metal revision (interface document, Registers). It is read
through the local read multiplexer of the ``reg_clk`` domain and holds no
flip-flop. Each of the eight metal revision bits is wired to one cell of a
TIEHIx1_ASAP7_75t_L and TIELOx1_ASAP7_75t_L pair (``metal_rev_bit``), and
both cells are kept from synthesis on, so a metal-only revision can change
the bit by its wiring alone. The reason is review row E6: without such a
register, software could not tell a metal-only revision from its base. The
freeze closed again at commit b6e6c3e, which added the register, and the
bench checks it in the registers, register-reset and core-reset tests.

Release 1.3 reopens the freeze for three faults seen at the ports, review rows
F1 to F3, each with a bench check that failed before the change: a register
access cut off by a register reset (commit b9cf80d), the DONE and FRAME_ERROR
events of the last two edges before a core reset (50f53e5), and a start beat in
*receive* (694ba44). The new base layers raise BASE_RELEASE to 0x13 (review row
F4). The freeze closed again at the commit that made that change.
