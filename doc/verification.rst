ndpsync verification
====================

The top-level testbench drives the block only through its ports and checks
every estimate beat bit-exactly against the reference model's beats for the
same input. The model is written from the specification in Python integers,
and its cases are generated into the test cases folder by fixed seeds. A
physical check of the model shows that it recovers a known channel at every
bandwidth and LTF count. The RTL was written by other engineers than the
testbench and the model.

Runs
----

===============================  ==============================================================
Run                              What it covers
===============================  ==============================================================
``workload``                     320 MHz, 8 LTF, FFT pace of one beat per 4.4 cycles in bursts,
                                 no backpressure; the four bench figures
``bandwidths``                   every bandwidth and LTF count after one table load, at the
                                 maximum input rate (R1)
``backpressure`` (seeds 1, 2)    random and long stalls, stalls on the last beats followed by
                                 the next NDP (R5), a receiver that waits for TVALID (R12),
                                 six- and eight-LTF NDPs held in pass 2
``core_reset`` (seeds 1, 2)      core reset in symbol 3 (R2), during output with
                                 ``m_est_tready`` low (R3), with an access pending (R4), between
                                 clock edges (R13), accesses in the first cycle after it, ID in
                                 and after the reset, a last estimate beat and a bad start beat
                                 taken on each of the last three edges before it acts in both
                                 ``reg_clk`` phases (F2), and power-up with the core released
                                 first
``reg_reset``                    register reset in mid-NDP with the latched RAMP_BYPASS, every
                                 register from a non-reset value, accesses after it, ID after it,
                                 and every kind of access whose valids fall in the master's reset
                                 after the ready rose (F1), against one completed just before
``framing``                      short, long and unmarked symbols, invalid descriptors, a start
                                 beat in mid-NDP that begins the next NDP, an NDP cut after beat
                                 150 and one cut at the slot after a last pilot at four
                                 bandwidths, after a symbol's last beat and after a first tone,
                                 each followed by a complete NDP checked bit-exactly (F3), the
                                 next start beat swept over gaps of 5 to 14 cycles after a last
                                 pilot, ERROR_COUNT saturation
``registers``                    every response case, the staging register, table accesses
                                 during an NDP, write and read in one cycle, ENABLE, ID in and
                                 out of the core reset, after writes (OKAY, no effect) and with
                                 a write offered in the same cycle, and power-up with the
                                 register side released first
``ramp``                         residual delay of ±100 ns at 20 and 320 MHz, RAMP_BYPASS (R6)
``saturation``                   full-scale samples at every saturation point, and pilots of a
                                 few LSB that make every bit of the pilot correlation matter
===============================  ==============================================================

Each run ends with ``BENCH PASS`` or ``BENCH FAIL``. All eleven took about
10 s in Verilator on the RTL at commit 2de8a5d, and about 12 s at f23c0c7,
with the checks of review rows F1 to F3.

Coverage and mutants
--------------------

At commit 2de8a5d the sign-off command's coverage and mutant checks give
99.5% of lines (831 of 835) and 99.5% of branches (414 of 416), and catch 30
of 30 mutants over all modules and 19 of 20 in control logic. Two points stay
uncovered, with no exclusion needed for the bars:

* the default arm of the AXI4-Lite slave's state machine, which no input can
  reach because every state code is used;
* the upper clamp of the unmapping output. Symbol 0 is rotated by a phasor of
  at most 2047 in each part, so no unmapped value can exceed 32,766.

With the ID register (commit b6e6c3e) and its checks in the testbench, the
same checks give 833 of 837 lines and 416 of 418 branches, with the same two
points uncovered, and the same mutant figures. None of the drawn mutants
falls in the ID logic.

On the RTL and bench of release 1.3 (the record runs of 41dd3b8,
b972929 and 8612d78, the same RTL and bench) the same checks give 831 of 835 lines and 418 of 420 branches, with the same two
points uncovered, and catch 30 of 30 mutants and 20 of 20 in control
logic. The record run of 8d29b2c, before the gap sweep of the ``framing``
run, left one control mutant of the phase tracker's clear alive
(``runs/port_faults.rst``).

In release 1.2 one control mutant survived: ``landing`` stuck at 1 in the enable of word
slot 0 of the write rotator. It reloads slot 0 in cycles where nothing lands
and the last sampled beat has an even tone index. Between the real landing of
tone 2w on chain 0 and the write of word w, the sampled tone stays 2w only
until the next beat is accepted, and in that window the sample, its LTF sign,
the chain and the phasor are all unchanged, so slot 0 reloads the value it
already holds. Every other extra load falls after the previous word was
written and before the next tone 2w lands and overwrites it. Every bandwidth
has an even tone count, so no word spans two symbols. The mutant therefore
changes no output, and no test at the ports can show it.

Own checks
----------

The project's scripts cover the targets that the sign-off command does not
measure: the latency of every row from its bank address register to the
estimate output register (11 cycles against 12), a four-state simulation in
which no control output is unknown after reset (RTL and placed netlist), a
scan shift through every chain of the placed netlist, the SLVT share of
placed cells, the pin order and the floorplan. Each was seen to fail on a bad
input.

Three more run on the routed layout. The clock-slew check holds every
register and macro clock pin to 60 ps at the typical corner, from the clock
tree report, because the sign-off clock check counts register pins only.
It failed on ``tests/cases/clock_tree_slew_bad.rpt``, which holds pair 0's
A bank at the 61.4 ps that a503487 measured, and on the report of a503487
itself, which has no slew column. The pin check also requires the
FFT stream group to lie west of the estimate stream group, and failed on a
copy of the pin-order file with ``m_est_tvalid`` first. The hand-off check
compares the LEF abstract and the Liberty views with the routed layout and
failed on a copy with one pin moved and one renamed (see the run record on
the hand-off views). ``scripts/drc_windows.py``, which counts the DRC
windows that several runs covered, stops on a marker line it cannot read.
``scripts/check_netlist.py --names``, in CI and the routed checks, fails
where an instance of the final netlist shares its name with a net or port,
which a Verilog reader refuses. The netlist of commit 8dd1e76 had 18 such
names (the isolated macro taps), and the sign-off command's netlist reader
stopped on them, while the RTL equivalence proof read it and passed. The
check failed on that netlist, on ``tests/cases/netlist_name_clash_bad.v``
and on a declaration of two names in one line, which it cannot read.

``scripts/check_spares.py``, in CI and the routed checks, holds the spare
clusters to their recipe (cells, masters, three ties of at most 10 inputs)
and every standard cell to within 33 um of every cell of one cluster. It
failed on ``tests/cases/spares_cluster_missing_bad.def``, a small layout
with one of its 22 clusters taken out (31 cells beyond the reach, the
farthest at 46.7 um), passed on its good twin, and failed on the routed
layout of release 1.1, which holds no spares. The hand-off check draws the
spare map again from the delivered DEF and compares it with the delivered
map.
