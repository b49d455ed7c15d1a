ndpsync interface
=================

This document gives everything that is seen at the block's ports and
registers. Function and number formats are in the specification.

Ports
-----

===================  =====  =====  =========  ===========================================
Port                 Dir    Width  Clock      Function
===================  =====  =====  =========  ===========================================
``core_clk``         in     1                 core clock, 709 ps
``core_rst_n``       in     1      async      core reset, active low
``reg_clk``          in     1                 register clock, 1,418 ps, edges aligned
``reg_rst_n``        in     1      async      register reset, active low
``s_fft_tvalid``     in     1      core_clk   FFT stream valid
``s_fft_tready``     out    1      core_clk   FFT stream ready
``s_fft_tdata``      in     128    core_clk   one bin of four chains
``s_fft_tuser``      in     24     core_clk   descriptor, see below
``s_fft_tlast``      in     1      core_clk   last beat of an LTF symbol
``m_est_tvalid``     out    1      core_clk   estimate stream valid
``m_est_tready``     in     1      core_clk   estimate stream ready
``m_est_tdata``      out    512    core_clk   one row pair
``m_est_tuser``      out    11     core_clk   tone index and chain pair
``m_est_tlast``      out    1      core_clk   last beat of an NDP
``s_axil_awvalid``   in     1      reg_clk    AXI4-Lite write address
``s_axil_awready``   out    1      reg_clk
``s_axil_awaddr``    in     12     reg_clk
``s_axil_wvalid``    in     1      reg_clk    AXI4-Lite write data
``s_axil_wready``    out    1      reg_clk
``s_axil_wdata``     in     32     reg_clk
``s_axil_wstrb``     in     4      reg_clk
``s_axil_bvalid``    out    1      reg_clk    AXI4-Lite write response
``s_axil_bready``    in     1      reg_clk
``s_axil_bresp``     out    2      reg_clk
``s_axil_arvalid``   in     1      reg_clk    AXI4-Lite read address
``s_axil_arready``   out    1      reg_clk
``s_axil_araddr``    in     12     reg_clk
``s_axil_rvalid``    out    1      reg_clk    AXI4-Lite read data
``s_axil_rready``    in     1      reg_clk
``s_axil_rdata``     out    32     reg_clk
``s_axil_rresp``     out    2      reg_clk
``irq``              out    1      reg_clk    interrupt, active high, level
``scan_en``          in     1                 scan shift enable, 0 in func
``scan_mode``        in     1                 scan mode, 0 in func
``scan_in``          in     16                scan chain inputs
``scan_out``         out    16                scan chain outputs
===================  =====  =====  =========  ===========================================

``s_fft_tdata`` holds chain *c* in bits 32c+31 to 32c, Q in the upper 16 bits
and I in the lower. ``m_est_tdata`` holds the first row of the pair in bits
255:0 and the second in bits 511:256, and within a row stream *s* in bits
32s+31 to 32s, Q above I.

=====================  ======  ================================================
Field                  Bits    Meaning
=====================  ======  ================================================
``s_fft_tuser`` start  0       first beat of an NDP
bandwidth              3:1     0 to 4 for 20, 40, 80, 160 and 320 MHz
LTF count              7:4     1, 2, 4, 6 or 8
CFO phase step         23:8    signed, fraction of a turn per symbol
``m_est_tuser`` tone   9:0     tone index *t* of the row pair
chain pair             10      0 for chains 0 and 1, 1 for chains 2 and 3
=====================  ======  ================================================

Only the start beat's descriptor fields are read. Both streams follow AXI4-Stream:
a beat is transferred on a rising edge of ``core_clk`` where valid and ready
are both high.

Port timing
~~~~~~~~~~~

Budgets count from the mean clock arrival at the port registers, so the
clock tree's insertion delay is not taken from them.

===================  ==========  ============  ===========================
Interface            Clock       Input delay   Output delay
===================  ==========  ============  ===========================
FFT stream           core_clk    300 ps        320 ps (``s_fft_tready``)
Estimate stream      core_clk    320 ps        285 ps
AXI4-Lite, ``irq``   reg_clk     700 ps        700 ps
===================  ==========  ============  ===========================

Every input, the clocks included, is taken as driven by a BUFx4_ASAP7_75t_L
of the neighbouring partition, and every output as loaded with 5 fF.

Registers
---------

The registers are on AXI4-Lite in the ``reg_clk`` domain, 32 bits wide, at
word addresses. The two low address bits are ignored. NDP_COUNT, ERROR_COUNT,
RAMP and the LTF table are core resources, reached over the core access path.
Every other offset, unused ones included, is answered by the register domain.

========  ============  ======  ==========  ==============================================
Offset    Name          Access  Reset       Fields
========  ============  ======  ==========  ==============================================
0x000     CTRL          RW      0           [0] ENABLE: accept new NDPs.
                                            [1] RAMP_BYPASS: apply no residual ramp
                                            (latched at each start beat).
0x004     STATUS        RO      1           [0] CORE_RESET: the core is in reset.
                                            [1] BUSY: an NDP is in progress.
0x008     IRQ_STATUS    RW1C    0           [0] DONE: an NDP's last estimate beat was
                                            taken. [1] FRAME_ERROR: a framing error was
                                            found, also once ERROR_COUNT is saturated.
0x00C     IRQ_ENABLE    RW      0           [1:0] enables for IRQ_STATUS.
0x010     ID            RO      0x4E441300  [7:0] METAL_REVISION: metal revision.
                                            [15:8] BASE_RELEASE: base-layer release,
                                            major number in the upper nibble and minor
                                            in the lower. [31:16] BLOCK_CODE: block
                                            code of ndpsync.
0x100     NDP_COUNT     RO      0           [15:0] NDPs completed since the core reset,
                                            wrapping.
0x104     ERROR_COUNT   RO      0           [15:0] framing errors since the core reset,
                                            saturating at 0xFFFF.
0x108     RAMP          RO      0           [15:0] *rho* of the last pass 1.
0x400 +   LTF_TABLE     RW      none        Word *i* (0 to 127) of the LTF table: bits
8i, +4                                      31:0 at 0x400 + 8i, bits 63:32 at +4.
========  ============  ======  ==========  ==============================================

Unused bits read 0. STATUS.CORE_RESET reads 1 from a register reset until the
synchronized core reset state has been seen. BUSY is 1 from the start beat of
an NDP until its last estimate beat has been taken, or until the NDP is
dropped. ``irq`` is the OR over the bits of IRQ_STATUS AND IRQ_ENABLE, one
``reg_clk`` cycle later.

ID is a constant of the register block and holds no flip-flop, so it reads
the same in and out of either reset, and a read while the core is in reset
answers OKAY with its value. Each bit of METAL_REVISION is taken from a pair
of tie cells, one high and one low, and a metal-only revision can change the
bit by joining it to the other cell. The reset column gives the value of
release 1.3.

Writing the LTF table
~~~~~~~~~~~~~~~~~~~~~

The macro has no write mask, so a table word is written in two steps. A
write to 0x400 + 8i stores its data in a staging register of the register
domain and answers OKAY, with no core access. A write to 0x404 + 8i writes
word *i* of the table as the written data above the staging register. A read
of either address reads word *i* from the table and returns its half. The
staging register is cleared by the register reset.

Responses
~~~~~~~~~

==========================================================  =============================
Access                                                      Response and effect
==========================================================  =============================
register below 0x100, any time                              OKAY
write to a read-only register below 0x100                   OKAY, no effect
write to an unused offset, any time                         OKAY, no effect
read of an unused offset, any time                          OKAY, data 0
write with WSTRB other than 0xF                             SLVERR, no effect
write to 0x400 + 8i (staging register), any time            OKAY, stored
core register or table, core out of reset, input idle       OKAY, carried out
core register, NDP in progress                              OKAY, carried out
LTF table (reads of either half and writes to 0x404 + 8i),  SLVERR, no effect
NDP in progress
core register (0x100 to 0x108) or LTF table (reads of       SLVERR, no effect
either half and writes to 0x404 + 8i), core in reset
==========================================================  =============================

An NDP is in progress from its start beat until its last estimate beat has been
taken, or until the NDP is dropped. The core decides each core access in the
cycle in which it sees the request, and answers exactly once.

Ordering
~~~~~~~~

The slave serves one transaction at a time. It takes a write when
``s_axil_awvalid`` and ``s_axil_wvalid`` are both high, asserting
``s_axil_awready`` and ``s_axil_wready`` together for one cycle, and a read
when ``s_axil_arvalid`` is high. The access is carried out only if the valids
are still high on the edge on which the ready outputs are high. A request
whose valid falls before that edge, as a master's valids do in its reset, is
not carried out and gets no response. A new transaction is taken only after
the previous response has been accepted.

==========================================================  =============================
Requests that meet                                          Outcome
==========================================================  =============================
write and read both waiting when the slave takes a          the write is taken first; the
transaction                                                 read sees its effect
write to IRQ_STATUS in the cycle of a new event             the event's bit stays set
LTF table access other than a staging write, while the      the table access is carried
input is idle and a start beat is offered                   out first; ``s_fft_tready``
                                                            stays low until it is
write to 0x404 + 8i during an NDP                           SLVERR; the table and the NDP
                                                            are unchanged
CTRL write during an NDP                                    takes effect at the next start
                                                            beat; the NDP in progress
                                                            keeps the value latched at its
                                                            start beat
new NDP offered while the passes run                        ``s_fft_tready`` is low until
                                                            the last estimate beat of the
                                                            NDP in progress is taken
start beat during receive                                   the NDP in progress is dropped
                                                            and counted as one framing
                                                            error; the start beat begins
                                                            a new NDP if its descriptor
                                                            is valid, ``s_fft_tlast`` is
                                                            clear and ENABLE is 1
==========================================================  =============================

Resets at the ports
-------------------

==============================  =============================================================
Event                           Seen at the ports
==============================  =============================================================
``core_rst_n`` asserted         ``s_fft_tready`` and ``m_est_tvalid`` fall after the second
                                ``core_clk`` edge, one edge before the core logic resets, and stay
                                low until the reset has ended. The NDP in progress and any
                                estimate beats not yet taken are dropped. Core accesses are
                                answered SLVERR. Registers keep their values.
``core_rst_n`` released         The core runs from the fifth ``core_clk`` edge, so the first
                                beat is taken on the sixth edge at the earliest. The input is
                                idle, so beats are discarded up to the next start beat, and
                                NDP_COUNT, ERROR_COUNT and RAMP read 0.
``reg_rst_n`` asserted          The AXI4-Lite ready and valid outputs and ``irq`` fall after
                                the second ``reg_clk`` edge and stay low until the reset has
                                ended. A transaction in progress is dropped with no response.
                                The core finishes its NDP.
``reg_rst_n`` released          The slave runs from the fifth ``reg_clk`` edge and takes its
                                first transaction on the sixth edge at the earliest, with every
                                register at its reset value. IRQ_STATUS may miss an event of the
                                core from the assertion of ``reg_rst_n`` up to the fifth
                                ``reg_clk`` edge after its release, and records every later one.
==============================  =============================================================

A transfer that completes on an edge before the ready output falls is carried
out in full: the logic behind a port resets one edge after the port's ready
output falls.
