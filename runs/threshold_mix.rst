Threshold mix after placement
=============================

RTL at commit 2a8c237, then the uncommitted tree that followed it. Synthesis
keeps SLVT under the 35% cap (28.3% at commit 2a8c237). Timing repair at
placement swapped thresholds freely::

   [INFO RSZ-0051] Resized 51144 instances: 11744 up, 0 up match, 6591 down, 32809 VT

and left about half of the placed cells SLVT. ``repair_timing
-recover_power 100`` after setup repair was tried to give the slack back, and
changed no cell. ``set_opt_config -keep_sizing_vt 1`` before placement keeps
the mix of synthesis, and the repair then met timing without threshold
swaps::

   [INFO RSZ-0051] Resized 35846 instances: 22765 up, 0 up match, 13081 down, 0 VT

====================================  =========  =========  ==============
Figure                                First run  Recovery   Threshold kept
====================================  =========  =========  ==============
RTL                                   2a8c237    tree       tree
SLVT share of placed cells            51.3%      43.5%      29.3%
Setup WNS after placement (ps)        +8.4       +0.3       +12.3
====================================  =========  =========  ==============

The recovery column also had the denser M9 straps, so its WNS is not a clean
comparison. Taps and macros are left out of the shares.
