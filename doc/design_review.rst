ndpsync design review
=====================

The plan was reviewed against the requirements alone, before any design
work, by working concrete cases through it. A second review of the plan
added three cases (R11 to R13) and found two of the first review's faults
(R1 and R7) still in the plan's memories table. A reading of the layout
records after the first whole sign-off pass added R14 to R21, which concern
the layout and its records rather than the plan, and the area recovery of
release 1.1 added R22 to R27. The plan of release 1.2 (spare cells and an
ID register) was reviewed before it was built, which gave E1 to E5, and
its layout added E6 to E11. Three faults of release 1.2 seen at the ports
gave F1 to F4 for release 1.3, and its layout F5 to F7. Each row gives the failing case, its
severity, the change made to the plan, and the run or script that covers it.
Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With two bits per bin the LTF table held only the 320 MHz sequence, and
       the sequences are not nested, so a 20 MHz NDP after a 320 MHz boot load
       correlated against the wrong signs and the 320 MHz DC nulls.
     - serious
     - One sign bit per bin, each bandwidth at its own base word (124 of 128
       words). Grid and pilot bins are fixed rules in the RTL.
     - ``bandwidths``: every bandwidth in a row after one table load. The
       second review found the plan's memories table still at two bits per
       bin; the specification's memories section gives the one-bit layout.
   * - R2
     - Nothing marked the start of an NDP. After a core reset in symbol 3, or
       one symbol with a wrong ``s_fft_tlast``, the block framed the rest as a
       new NDP and stayed out of step.
     - serious
     - A start bit in ``s_fft_tuser``. After a core reset or a framing error
       beats are discarded up to the next start beat, and the error is
       counted.
     - ``core_reset`` and ``framing``: short, long and unmarked symbols,
       invalid descriptors, a start beat in mid-NDP, each followed by a good
       NDP
   * - R3
     - A synchronous reset behind a closed clock gate does nothing, so
       registers gated by AXI4-Lite writes kept their values through a
       register reset, and a read pipeline held by backpressure kept its
       rows through a core reset.
     - serious
     - A gate whose group holds reset flops is opened by its domain's reset,
       and a core reset empties the output buffer that causes the hold.
     - ``reg_reset``: every register read after a reset; ``core_reset``:
       reset with ``m_est_tready`` held low, then a new NDP
   * - R4
     - Registered ready outputs stayed high for up to a period after a reset
       was asserted, so a transfer could complete on the edge that reset the
       logic behind it. The SLVERR decision sampled the core's reset
       asynchronously.
     - serious
     - Every ready output is gated by its domain's clocked reset. The core
       answers every access itself, with logic that the core reset does not
       clear, so the response always matches what was done.
     - ``core_reset`` and ``reg_reset``: resets with a transfer pending and
       an access in the first cycle after each reset
   * - R5
     - A new NDP was accepted once pass 2 had finished reading. With
       ``m_est_tready`` low on the last beats the hold froze the bank
       registers that the new NDP's first write needed.
     - serious
     - A new NDP is accepted only after the last estimate beat of the
       previous one is taken.
     - ``backpressure``: long stalls on the last beats, then the next NDP at
       once
   * - R6
     - The ramp estimator took every adjacent grid pair as 4 bins apart. The
       320 MHz grid has gaps of 8 and 24 bins at the subblock centres and
       joins, which left 0.27 turn of error at bin 2,036 for 100 ns.
     - serious
     - Only pairs exactly 4 bins apart are accumulated, and every phasor is
       computed from the tone's actual bin index.
     - ``ramp``: residual delay at 20 and 320 MHz, bit-exact against the
       model; the model's own check against the ideal step
   * - R7
     - Each read served 8/L cycles from one capture register, so the last row
       pair reached the output register 14 cycles after its address register,
       against the bound of 12.
     - serious
     - The macros are read every cycle at the held address, with the pair
       multiplexer and lane select ahead of an L x 32-bit capture register,
       so every row takes 11 cycles.
     - the project's latency script on the RTL, against 12 cycles. The
       second review found the plan's memories table still at one read per
       8/L cycles; the specification's memories section gives one a cycle.
   * - R8
     - The pass length assumed 1,024 grid tones at 320 MHz. The grid has
       1,000, so reading all 512 addresses would have sent 24 stale tones.
     - moderate
     - The word count of each bandwidth comes from its grid, and the pass and
       drain bounds are upper bounds.
     - ``workload``: exactly 2,000 beats at 320 MHz and ``pass_cycles``
   * - R9
     - The unit table priced a complex 16x12 multiply at 2,500 cells but gave
       a lane's eight of them 19,000 with the phasor generators, and the ramp
       estimator's two complex multiplies 3,000.
     - moderate
     - The phasor generators are a shared unit, the ramp correlation runs on
       the idle stream-0 multipliers in pass 1, and the first synthesis sets
       the cell figures and LANES.
     - first synthesis cell count by unit, in the run records
   * - R10
     - The output budgets (285 ps and 320 ps of 709 ps) seemed not to survive
       a balanced tree's insertion delay of about 300 ps.
     - none
     - No change. Port budgets count from the mean clock arrival at the port
       registers, and the integration notes publish the insertion delay.
     - sign-off timing and clocks checks in func mode
   * - R11
     - The Ng=4 grid and the pilots overlap (±24, ±92, ±400 and ±468 in every
       80 MHz subblock, 32 tones at 320 MHz). Pilots carry the mapping
       matrix's first row on every stream, so at those tones the unmapping
       gave stream 0 the sum of all streams and the others zero, and the ramp
       correlation used the false values.
     - serious
     - A grid bin that is a pilot is replaced by the used non-pilot bin two
       above it, with its own LTF sign and bin index. Its gaps are then 2 and
       6, so the ramp correlation leaves it out.
     - the model's physical check (stream separation at every tone);
       ``bandwidths`` bit-exact at every bandwidth
   * - R12
     - The read pipeline was held whenever the registered ``m_est_tready``
       was low, with no condition that a beat was waiting. A receiver that
       raises TREADY only after it sees TVALID, which AXI4-Stream allows,
       deadlocked the block before pass 1.
     - serious
     - The pipeline is held only while the two-entry output buffer is full,
       and the live ``m_est_tready`` takes beats from it. The buffer fills
       only in pass 2.
     - ``backpressure``: a receiver that waits for TVALID
   * - R13
     - The synchronizer's output cleared at once on an asynchronous
       assertion and drove synchronous resets, clock-gate overrides and ready
       outputs directly, so an assertion just before an edge split the
       logic between reset and next state and could cut a clock-gate pulse.
     - serious
     - Each synchronizer is followed by two plain flops in its domain, and
       the second drives every synchronous reset, gate override and ready
       gating as a timed path.
     - ``core_reset`` and ``reg_reset``: assertions between clock edges;
       sign-off timing of the reset fan-out
   * - R14
     - The last clock pad of pair 0's A bank stood 49 um outside its pair
       fence, and the macro's clock pin read 61.4 ps of slew at the typical
       corner, over the 60 ps that register clock pins are held to. The
       sign-off clock check counts register pins only.
     - moderate
     - The pad joins the pair channel's group (616f1ae). The clock-tree
       report gives every macro pin's slew at every corner.
     - ``check_clock_slew`` in ``make signoff``: 37.1 ps worst macro pin and
       47.2 ps worst register pin at typical on 854c73d
   * - R15
     - ``core_clk`` registers spread over 118 ps at the slow corner against
       the tree builder's 50 ps bound, the pair channels' gated groups
       latest, with the gate and its buffer on top of a full branch.
     - moderate
     - One attempt (late branches moved up the tree) widened the spread to
       169 ps and was not kept. A planned trunk into the pair channels is
       left for a later change.
     - ``make clock-branches``; the run record on late clock branches
   * - R16
     - 3,412 of the 4,175 hold buffers on scan hops sat on the 1,967 hops
       between clock branches, because the chains are stitched by location
       before the tree exists.
     - minor
     - Stitching each chain again branch by branch after the tree, with the
       branches nearest the mean at the chain's ends, cut them to 450 and
       the block by 4,502 cells in a trial (+3.8 ps at the router). It is
       the next layout change, not carried into this release.
     - ``make scan-hops``; the run record on cell accounting
   * - R17
     - The records gave 104 of the 117 mW as macro power, which the assumed
       2.0 and 0.6 mW per macro (33.2 mW) cannot give, with no account of
       the rest.
     - minor
     - The records quote the sign-off power report's parts. Each macro
       counts its Liberty power plus the assumed power, and the drop
       analysis uses that sum.
     - the whole run's power figures in the sign-off record
   * - R18
     - The DRC deck ran on 219 of the die's 1,092 windows, and the rest
       were not checked.
     - moderate
     - Further draws of windows by seed on the final layout.
     - ``signoff run --only drc --seed N`` for N = 1 to 4, in the DRC record
   * - R19
     - The M8 record described straps over the rows and macros that the
       committed grid script no longer builds.
     - minor
     - The record states the committed grid and why M8 stays empty.
     - the M8 record; the specification's power-grid section
   * - R20
     - The sign-off configuration listed the two ``[[allow]]`` entries twice.
     - minor
     - The second copy is removed.
     - the structure check of the whole run
   * - R21
     - The limits held no outline, so a larger die would have passed.
     - moderate
     - The limits hold the die area to at most 107,700 um2, and the
       specification's floorplan section derives 107,645 um2.
     - the goals check of the whole run
   * - R22
     - Release 1.1 builds the trees with a lower insertion delay (``core_clk``
       mean at typical 222.9 ps at sign-off against 253.0 ps in 1.0), so
       a top balanced to 1.0's views would clock the block's port
       registers some 30 ps off its own.
     - serious
     - The integration notes and the hand-off views are rebuilt from the 1.1
       layout and give the insertion delay per corner; the views' check
       compares them with the routed layout.
     - the port-register skew and clock checks of the 1.1 record run
       (route-18: 16.4 ps against 35.45 ps); ``make handoff-check``
   * - R23
     - The chains are stitched again by clock branch after the tree, so the
       scan order that the tester's patterns assume changes, although each
       chain keeps its flops and length; chain 0 now inverts from end to
       end.
     - serious
     - The integration notes say that patterns must come from the 1.1
       netlist, give the lengths and which chains invert, and the chain
       order is traced from the final netlist.
     - ``scripts/check_scan.sh`` on the final netlist in the routed checks
       (16 chains, 0 wrong bits)
   * - R24
     - The first restitch rewired the input of the cell after a chain's old
       last flop; on chain 0 that cell was a functional inverter, so a
       transport register took the new last flop's value. The scan shift
       check passed on that netlist.
     - serious
     - The restitch stops at the last cell that serves ``scan_out`` alone
       (3abdbbd).
     - ``make equiv-rtl`` (INCONCLUSIVE on the faulty netlist, EQUIVALENT
       after the fix), in CI
   * - R25
     - Threshold swaps in the ECO move leakage, and faster cells move hold
       at the fast corner.
     - moderate
     - Swaps are allowed in the ECO alone and on failing paths only (175
       cells on 8f1cc27; SLVT 19.5% after the ECO, 19.1% before it); hold
       repair follows in each round.
     - the SLVT check of the routed checks; hold at the fast corner and the
       power check of the 1.1 record run
   * - R26
     - The ECO takes out hold buffers by extracted slack, with no hold repair
       after it; an end whose new wires come out slower than planned could
       miss hold, and the delay cells that hold repair now takes (HB1xp67 to
       HB4xp67) are cells that the platform bars elsewhere.
     - moderate
     - A final pass reads extraction again and puts a delay cell back at
       every end under the 5 ps margin (13 on 1.1); the router's and the
       sign-off DRC judge the delay cells.
     - hold at the fast corner and the DRC of the 1.1 record run (route-18:
       hold +3.7 ps, against +7.2 ps in 1.0; 0 markers outside stock
       rules). The smaller hold margin is left to the top, as the
       integration notes say.
   * - R27
     - The router's tree repair retunes the tree with no look at the data
       paths, and the isolated macro taps move each macro's clock: the
       insertion delay that the top aligns to moves again, the macros'
       lead over their channel flops (where their input hold binds) may
       shrink, and a repair judged by skew alone may cost setup or hold.
       The taps' first names also clashed with their nets in the final
       netlist.
     - serious
     - The tree repair runs once, right after the tree, before the chains,
       the port registers and the macros are placed on it; the macros are
       steered after it as before, and the ECO pads those that end early.
       The integration notes give the new insertion delay per corner. The
       taps' nets are named apart (8f1cc27), and CI checks every final
       netlist for such a clash.
     - the 1.1 record run (route-18: setup +10.4 ps, hold +3.7 ps, the
       macro paths in the slack and macros checks, port-register skew
       16.4 ps); ``make clock-report`` (macros 28.5 to 69.7 ps ahead of
       their channel flops at the fast corner); ``make clock-branches``
       (48.4 ps before the ECO, 48.3 ps after it);
       ``scripts/check_netlist.py --names`` in CI
   * - E1
     - The scan flow takes every cell with SI and SE pins as a scan flop.
       Spare flops would stop the stitch (a constant clock), join a chain and
       break its shift (SE tied low), or, kept out, fail the chain-count
       check.
     - serious
     - Spare flops are named ``spare_*`` and created after the stitch, with
       SE, SI, D and CLK tied low. The restitch, the scan-hop report, the
       floorplan check's chain count and the chain tracer of the scan check
       leave them out, so the 16 chains keep exactly their flops.
     - ``scripts/check_scan.sh`` on the final netlist of the 1.2 record run
       (route-19: 16 chains shift 2,372 cycles, 0 wrong bits, 182 spare
       flops on no chain); ``scripts/check_floorplan.py`` (16 chains of 124
       to 780 flops, every scan flop but the spares chained)
   * - E2
     - A dont_touch spare flop stops the tree builder, and a clocked spare
       flop joins the ``core_clk`` spread (1.6 ps left in 1.1) and draws
       clock power (0.3 mW left under 117.0 mW).
     - serious
     - Spare gates and ties are dont_touch, spare flops are fixed and free
       of it. Their clock pins are tied low (E10).
     - the 1.2 record run (route-19: clocks check 16 of 16 over 11,840
       clock pins, no spare among them; power 116.6 mW); ``make
       clock-branches`` (E8)
   * - E3
     - A base-layer check of the project's own would copy the sign-off
       command's ``base_layers`` check of its ``[frozen]`` table.
     - serious
     - No base-layer check in the project. The integration notes give the
       ``[frozen]`` table that the fix's own sign-off configuration will
       carry.
     - the later fix's sign-off run; not run in release 1.2, which has no
       fix
   * - E4
     - The flow's ECO round removes fill, places and routes incrementally,
       and the router moves neighbours and clock trunks, so a metal-only
       fix made that way fails ``base_layers``.
     - serious
     - The integration notes (Metal-only fixes) give the method that holds
       every other wire: the nets that stay are made special in a scratch
       router session from the DEF, the changed nets are routed, and their
       wiring is spliced back. The scripted fix comes with the first change
       that has a reason.
     - the later fix's ``[frozen]`` check; not run in release 1.2
   * - E5
     - Spares sized as 1% to 2% of the cell area come to 1,100 to 2,250
       cells and break a goal of 101,500 placed cells before repair, and an
       area share beyond the reach is cells added to reach a size.
     - serious
     - Spares are sized by the derived reach (33 um, the specification's
       sizing section): 91 clusters, 1,274 cells with their ties, and 16
       ties of the metal revision. The goal ``placed_cells`` is 100,000 +
       1,290 = 101,290.
     - ``scripts/check_spares.py`` in the routed checks of route-19 (farthest
       standard cell 31.5 um from its cluster, 0 beyond); the goal
       ``placed_cells`` in route-19 (100,166 of at most 101,290)
   * - E6
     - Software cannot tell which release of the block it talks to, so a
       metal-only revision could not be told apart from its base.
     - moderate
     - The RTL freeze is reopened for a read-only ID register alone (commit
       b6e6c3e) and closed again at that commit. Its 8 metal revision bits
       each come from a TIEHI/TIELO pair under dont_touch, placed beside the
       read-data flop of the bit.
     - ``registers``, ``reg_reset`` and ``core_reset`` read ID in and out of
       both resets and after writes; the 1.2 record run (route-19: bench 15 of 15, coverage 99.5% of lines
       and branches, mutants 30 of 30 and 19 of 20, rtl and equiv proofs
       with the tie pairs in the netlist)
   * - E7
     - The spares, placed after global placement and fixed, take room that
       placement, repair, the clock tree and the hold buffers used in 1.1,
       and move the cells around them.
     - moderate
     - The spares are created once the chains are stitched, fixed after the
       first legalization, and the repair runs around them. A run of the
       same flow without the spares measured their effect.
     - the cell record (``runs/cell_accounting.rst``: setup repair 8,439
       cells against 9,214 in 1.1, hold buffers 991 against 947,
       clock-tree buffers and pads 769 against 777, on a netlist that also
       differs from 1.1's, so these counts do not isolate the spares); the
       run without spares
       (routed spread 84.5 ps against 84.0 ps with them, setup +4.0 ps
       against +4.3 ps, ``runs/clock_tree_branches.rst``)
   * - E8
     - The clock-gate enable logic pulls the gates away from their
       registers, and the tree builder hangs far gates on small leaf
       buffers: on the 1.2 netlist the ``core_clk`` registers spread over
       84.0 ps on the routed layout (1.1: 48.4 ps), with a pair's capture
       gate 82 um from its 64 registers and two valid gates 85 um apart on
       one leaf.
     - serious
     - Clock gates that lie more than 15 um from the middle of their
       registers are moved there before the tree. After global routing,
       and in each ECO round on extracted wires, a register group more than
       15 ps after the clock's mean is fed from higher up its branch
       through a buffer of its own (groups behind a useful-skew pad
       excepted).
     - ``make clock-branches`` on 41a029c (35.6 ps before the ECO, 44.0 ps
       after it); the 1.2 record run (route-19: port-register skew 13.2 ps,
       register clock slew 53.4 ps at the typical corner, setup +5.6 ps,
       hold +3.5 ps)
   * - E9
     - Each spare input is tied to a tie cell of its own cluster; a tie with
       many loads is a long low net, and the ties add supply current.
     - minor
     - Three TIELOx1 per cluster, each with at most 10 inputs (273 ties
       for 1,274 spare cells).
     - ``scripts/check_spares.py`` (tie fanout 10 on all 273 tie nets);
       the drop of the 1.2 record run (route-19: 1.15% of VDD and 1.55% of
       VSS, both under 2%)
   * - E10
     - The spare flops' clock pins are either tied, so that the flops are
       unclocked registers, or on the tree, where 182 more sinks load
       ``core_clk`` and enter its spread and clock power.
     - serious
     - Tied low. The early sign-off run on the placed database passed its
       constrained, exceptions and SDC checks with the 182 tied clock pins
       (19 of 19, 3 of 3 and 21 of 21 items), so no clock power and no
       spread is spent on them.
     - the early run on the placed DEF of 6cc7664 (``signoff run --early``);
       the 1.2 record run (route-19: constrained 19 of 19, clocks 16 of 16,
       power 116.6 mW)
   * - E11
     - The testbench, cases and model are the project's again for the ID
       register, and a change to them could drop a check of release 1.1.
     - moderate
     - The bench only grows. ``git diff 4b0a9eb -- tb tests model`` adds
       2,259 lines and removes 1: the unused-offset list of the registers
       test swaps 0x010, now the ID register, for 0x018, so it still holds
       12 offsets. The model has no register reads and is unchanged.
     - the diff; ``registers`` (ID reads and writes, unused offsets)
   * - F1
     - A register access was carried out on the edge after the slave raised
       its ready, whatever the valids were then. A master in reset drops its
       valids, so a write of 0x404 + 8i cut off by a register reset still
       wrote the LTF table, and a cut-off access below 0x100 got a response.
     - serious
     - The access is committed only on the edge where the valids and the
       ready are both high, and the slave returns to idle otherwise (commit
       b9cf80d). The interface states the rule under Ordering.
     - ``reg_reset``: every kind of access cut off after its ready rose, and
       one whose handshake completes just before the reset
       (``runs/port_faults.rst``)
   * - F2
     - DONE and FRAME_ERROR of a transfer on the first two edges of a core
       reset were lost, because the core reset cleared the event pulses and
       their stretch towards the register domain on the third edge.
     - serious
     - The six event flops have no reset (50f53e5). Their inputs are low in
       reset, so they clear within three cycles after power-up.
     - ``core_reset``: a last estimate beat and a bad start beat on E0, E1
       and E2 in both ``reg_clk`` phases, power-up with either reset
       released first (``core_reset`` and ``registers``); the sign-off
       netlist runs from random and all-ones start states
   * - F3
     - After an NDP cut short by the FFT, nothing but the next start beat
       ended *receive*, and that start beat was discarded, so the next
       complete NDP was lost too. Where the new NDP begins four cycles after
       the last beat of the dropped one, the dropped NDP's pilot correlation
       and angle request are still in the phase tracker's pipeline.
     - serious
     - A start beat in *receive* ends the NDP with one framing error and
       begins a new one as in *idle* (694ba44), in the specification, the
       interface, the model and the RTL. The NDP start clears the tracker's
       steps, correlation pipeline and angle request.
     - ``framing``: cuts after beat 150 and at the slot after a last pilot at
       four bandwidths, among others, each followed by a complete NDP checked
       bit-exactly; without the tracker's clear ``framing`` fails
       (``runs/port_faults.rst``)
   * - F4
     - The mended block needs new base layers, and an ID that still read
       0x4E44_1200 would not tell it from release 1.2, whose faults software
       may have to work around.
     - moderate
     - BASE_RELEASE is raised to 0x13 (7252db5), so ID reads 0x4E44_1300. The
       metal revision stays 0.
     - ``registers``, ``reg_reset`` and ``core_reset`` read the new ID
   * - F5
     - On the new layout the ECO's hold restore put a delay cell at an angle
       unit register input that the unit's longest setup path also reaches
       (setup +3.3 ps to -3.4 ps on the router's extraction), and the ECO
       counted the port budgets from the register nearest the mean arrival
       of the routed stage's tree, which its own clock pads then moved: it
       read +3.3 ps where sign-off read -0.3 ps into two clock gate enables.
     - serious
     - Each restored cell goes on the latest input of its end's worst hold
       path with 50 ps of setup slack beyond the ECO margin, in up to three
       passes (8d29b2c). The ECO reads the SDC again after each extraction,
       and a setup repair alone follows the restore (41dd3b8).
     - ``runs/port_faults.rst`` (setup +2.9 ps and hold +3.6 ps on the
       router's extraction); the 1.3 record run (route-20: setup +8.8 ps, hold +2.9 ps at
       sign-off, slack 42 of 42 items)
   * - F6
     - On the 1.3 layout eight macro clock taps stood beside the driver of
       the net that they tap, in the top rows of the channel between the
       banks of pair 5, whose short rails reach the straps through two via
       stacks: the sign-off drop read 2.06% of VDD there (route-20), the only
       failed check of that run.
     - serious
     - After the ECO rounds, taps in rows shorter than 30 um, or that share
       their rails with two others within 5.4 um, move to the nearest long
       row pair whose rails carry the fewest, and their nets are routed
       again before the hold trim (813de6b). An end that extraction then
       reads short while the repair's estimates read it within margin gets
       its slowest data cell swapped to the SLVT twin (b972929).
     - ``runs/tap_drop.rst`` (sign-off ir check alone: VDD 1.37%, VSS
       1.26%); the whole run of b972929 in ``runs/signoff_final.rst``
   * - F7
     - On the 1.3 layout the ``core_clk`` registers spread over 81.8 ps
       before the ECO and 78.0 ps after it (target 50 ps), with 94 clock
       taps and the clock tree's power 1.26 mW over 1.2's. A group already
       fed by a tap got a second tap in series each ECO round; a tap was
       priced at 15 ps against the 21 to 30 ps and 0.15 ps/um of wire that
       extraction reads; a group's own net could be chosen, adding a tap and
       gaining nothing; and the ECO's taps loaded the upper nets, making
       more groups late.
     - serious
     - A standing tap is moved rather than chained, each net is priced on
       the tap's delay and wire, a net is taken only if it comes nearer the
       wanted arrival (late groups: the latest net no later than wanted),
       early groups get clock pads at the route stage and in the ECO, the
       ECO moves no tap, and a pad stage that overshoots more than it stood
       short is taken back. A first version of this (24a04f3) priced wires
       of up to 330 um linearly; its whole run failed the slew limit at one
       macro leaf (328.3 ps against 320 ps) and the slow edges raised the
       drop to 1.96%, so it was reverted. Now a tap's wire longer than
       130 um is cut by relay buffers, pads of a tapped group go after its
       tap, useful skew keeps every register within 45 ps of the earliest,
       and ends still short at the end of the ECO get pads on their own
       capture registers within the 50 ps target (8612d78).
     - ``runs/clock_tree_branches.rst`` (ten trials; 44.2 and 48.9 ps,
       35 taps and 17 relays); the whole run route-23 in
       ``runs/signoff_final.rst``
