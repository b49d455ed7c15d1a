Placement of the RTL
====================

Commit 09fe066 (RTL), with the flow files of this change uncommitted.
``make place``, then ``make equiv``, ``make early`` and
``make check-floorplan``.

Synthesis and floorplan
-----------------------

Synthesis gave 90,816 cells, 11,822 of them registers, with 21.7% SLVT. Its
own estimate missed the 709 ps clock by 55 ps, with
``u_core_reset.hold_second`` to ``s_fft_tready`` as the latest path (the
message is in ``tools/README.rst``).

With 12,249 um2 of cells and 45,410 um2 of macros, 55% utilization gives
104,835 um2, and the core is 383.13 x 273.51 um. After placement the
utilization is 56.7%, and 19.8% of the 98,089 placed cells (taps and macros
aside) are SLVT. The scan_en tree has 546 buffers in three levels, for 11,892
scan and clock-gate enables. Left to the placer's repair, scan_en had been
buffered fifteen levels deep with 527 buffers.

The count by unit comes from ``make units``, whose netlist keeps the module
borders and has 91,269 instances, macros included.

=====================================  =======
Unit                                   Cells
=====================================  =======
u_backend.g_lane[*].g_stream[*]        38,624
u_backend.g_lane[*].u_unmap            18,046
u_backend.u_phasors                    10,290
u_backend, other                       6,024
u_rotator                              5,247
u_tracker                              4,744
g_pair[*]                              3,245
u_angle                                2,387
top level                              1,113
u_correlator                           865
u_control, u_access, resets            580
tables                                 122
=====================================  =======

Timing at placement
-------------------

Slow corner, ideal clocks, 5% derates (10% on the memories) and 21 ps of
setup uncertainty. Setup WNS is +21.2 ps with no failing endpoint, and hold
WNS +5.8 ps.

=====================  =========  =======
Class                  Worst ps   Failing
=====================  =========  =======
core_clk registers     +21.2      0
reg_clk registers      +789.0     0
core_clk to reg_clk    +276.5     0
reg_clk to core_clk    +76.8      0
from inputs            +52.0      0
to outputs             +76.8      0
macro reads            +33.0      0
macro writes           +76.9      0
=====================  =========  =======

The paths that will decide the clock tree step:

* ``u_backend.g_lane[1].u_unmap.g_part[1].g_stream[1].value[1]`` to
  ``u_backend.g_lane[1].g_stream[1].u_rotator.imag_imag[20]`` (+21.2 ps),
  the product of a stream value and its phasor into its register. Before
  commit 09fe066 the product and the sums shared a cycle, and the worst path
  there read -23.1 ps.
* ``u_ltf_table.u_macro`` to ``u_correlator.correlated[19]`` (+33.0 ps).
  The table's 240 ps read goes through the bit select and the negation in the
  same cycle, and the clock tree will add the macro's own latency.
* ``u_control.address[11]`` (reg_clk) to ``s_fft_tready`` (+76.8 ps). The
  ready output is logic of register-domain flops and of the core reset, not
  a flop of its own. Synthesis saw ``u_core_reset.hold_second`` to
  ``s_fft_tready`` as its latest path for the same reason.

Checks
------

========================================  =============================================
Check                                     Result
========================================  =============================================
Equivalence with the synthesized netlist  equivalent, register by register, scan_en = 0
Early sign-off (both modes)               PARTIAL, 5 checks passed, nothing failed
Floorplan and scan plan                   passed, 16 chains of 124 to 780 flops
Pin order                                 passed, 826 pins
Static drop estimate                      VDD 39.0 mV (6.19%), VSS 30.2 mV (4.79%)
========================================  =============================================

The drop fails the 2% limit (see the supply drop record). The worst VDD pins
sit at the west end of the rows between the first two pair columns. The worst
VSS pins are in the channel of pair 7, beside the M9 strap whose rail stacks
the grid builder removed (see the M8 record).
Nothing after placement was run: no clock tree, routing, hold repair or
extraction, and no simulation of the scan chains. A trial global route of an
earlier placement showed no overflow.
