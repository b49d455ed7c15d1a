Read-data route and north-edge pins
===================================

Both results are read from the routed DEF of the layout that commit 854c73d
builds (the layout of the whole sign-off run in the README), with the
scripts of the commit that adds this record. ``make signoff`` runs both
scripts after the sign-off command, and each fails on a bad input, as the
verification document's section on own checks describes.

Read-data route
---------------

``python3 scripts/route_length.py build/flow/6_final.def`` follows each of
the 256 read-data pins of every symbol bank through the combinational cells
of its pair channel to the first register, sums the routed wire of the nets
on the way, and keeps the longest path of each bank. The limit is 160 um.
Each path has three nets: the macro pin to the pair multiplexer, the
multiplexer to the lane select, and the lane select to the capture
register.

====  ===========  =========  =======================================================
Bank  Worst bit    Length um  Nets along it, um
====  ===========  =========  =======================================================
0A    rd_out[216]  90.6       ``_012423_`` 10.8, ``_050595_`` 12.5, ``_067586_`` 67.2
0B    rd_out[214]  95.3       ``_012165_`` 25.2, ``_041638_`` 6.1, ``_055821_`` 64.0
1A    rd_out[0]    91.4       ``_012719_`` 21.7, ``_037355_`` 5.0, ``_050078_`` 64.6
1B    rd_out[237]  90.4       ``_012700_`` 23.4, ``_037374_`` 8.3, ``_051281_`` 58.7
2A    rd_out[198]  92.7       ``_013429_`` 13.4, ``_036362_`` 7.6, ``_036365_`` 71.8
2B    rd_out[202]  106.1      ``_013177_`` 31.4, ``_036379_`` 2.8, ``_036381_`` 71.9
3A    rd_out[227]  80.2       ``_013970_`` 10.5, ``_020748_`` 6.9, ``_020751_`` 62.8
3B    rd_out[227]  95.5       ``_013714_`` 30.7, ``_020749_`` 2.1, ``_020751_`` 62.8
4A    rd_out[207]  92.7       ``_014462_`` 10.8, ``_037068_`` 11.8, ``_037071_`` 70.1
4B    rd_out[207]  95.0       ``_014206_`` 23.7, ``_037069_`` 1.3, ``_037071_`` 70.1
5A    rd_out[32]   90.2       ``_014799_`` 21.3, ``_024852_`` 4.5, ``_024854_`` 64.5
5B    rd_out[226]  97.0       ``_014737_`` 26.3, ``_035836_`` 7.6, ``_050701_`` 63.1
6A    rd_out[57]   73.3       ``_015336_`` 12.1, ``_019873_`` 9.0, ``_019875_`` 52.3
6B    rd_out[249]  90.9       ``_015272_`` 29.6, ``_019873_`` 9.0, ``_019875_`` 52.3
7A    rd_out[200]  86.1       ``_015991_`` 11.8, ``_036894_`` 8.6, ``_036897_`` 65.7
7B    rd_out[192]  99.2       ``_015727_`` 27.6, ``_036866_`` 6.0, ``_036868_`` 65.6
====  ===========  =========  =======================================================

The script ended::

   worst path: _013177_ 31.4, _036379_ 2.8, _036381_ 71.9
   read data route (routed): worst 106.1 um at g_pair[2].u_channel.u_bank_b.u_macro rd_out[202], limit 160 um
   PASS

North-edge pins
---------------

``python3 scripts/check_pins.py build/flow/6_final.def flow/pin_order.txt``
finds every port bit of the pin-order file on its edge, each one east of
(north edge) or above (west edge) the pin before it, and the FFT stream
group entirely west of the estimate stream group.

=======================  ====  ==========================  ===============================
Group                    Pins  First                       Last
=======================  ====  ==========================  ===============================
north edge, in order     681   ``s_fft_tvalid`` at 14.220  ``m_est_tdata[511]`` at 373.260
FFT stream (north)       155   14.220                      95.532
estimate stream (north)  526   96.060                      373.260
west edge, in order      145   ``core_clk`` at 175.452     ``scan_out[15]`` at 265.308
=======================  ====  ==========================  ===============================

Positions are in um along the edge. The script ended::

   pins: 826 placed, 826 listed, 0 faults

A copy of the pin-order file with ``m_est_tvalid`` moved to the head of the
north edge made it fail::

   FAIL: s_fft_tvalid at 14.220 is out of order after m_est_tvalid at 96.060
   pins: 826 placed, 826 listed, 1 faults
