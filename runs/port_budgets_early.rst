Port budgets missing from the sign-off configuration
====================================================

First early run on the stand-in placement, uncommitted tree. The SDC gave
every port a delay, but the configuration held only the locked budgets of the
three interfaces, so the ``sdc`` check failed::

   FAIL  sdc          17 of 21 items passed
     fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 12 more: no [[timing.port]] gives input_ns
     fail output_delay/func: irq: no [[timing.port]] gives output_ns (the SDC has [0, 0.7] ns as written at SS)
     fail input_delay/shift: m_est_tready, s_axil_araddr[10], s_axil_araddr[11] and 222 more
     fail output_delay/shift: irq, m_est_tdata[0], m_est_tdata[100] and 581 more

``irq`` belongs to the register interface in the interface document but
falls outside the locked ``s_axil_*`` entry. The scan ports and the shift mode
have no locked budget at all. ``signoff/ndpsync.toml`` now adds ``irq`` at
700 ps, the scan ports at a fifth of their chain's period in func mode, and
every port at a fifth of 5 ns in shift mode.

=======================  ======  =====
Check                    Before  After
=======================  ======  =====
sdc items passed         17/21   21/21
Early verdict            FAIL    PARTIAL
=======================  ======  =====
