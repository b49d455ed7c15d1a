DRC beyond the sampled windows
==============================

Release 1.3
-----------

On the layout that commit b972929 builds, three further draws ran in the CI
clone of b972929, whose routed DEF and SPEF equal those of the record run
(route-21), each as ``signoff run signoff/ndpsync.toml --only drc --seed N
-j 2 --out FOLDER``, all three beside the record run. Each passed; seed 1
read::

   PASS  drc          3 of 3 items passed, 4183 s
           note: the deck ran on 219 of the die's 1092 windows; --seed draws others
           note: 106924 markers lie in 14 rules that stock blocks break too, and are not judged

======  =======  ==========  =========  =============  ============  ==========
Seed    Windows  New         Markers    Stock markers  Stock rules   Time
                 windows     outside
                             stock
======  =======  ==========  =========  =============  ============  ==========
0       219      219         0          107,725        14            record run
1       219      111         0          106,924        14            70 min
2       219      75          0          106,608        14            69 min
3       219      61          0          107,971        14            68 min
======  =======  ==========  =========  =============  ============  ==========

``scripts/drc_windows.py`` on the four folders (seed 0 is the record run's
own draw) gave::

   together: 466 of 1092 windows (42.7%)

No draw found a marker outside the rules that stock blocks break too, so
nothing stands in ``signoff/pending``. The other 626 windows were not
checked on this layout. The four draws made on the layout of 8d29b2c were
not repeated, since that layout was replaced.

Release 1.2
-----------

On the layout that commit 41a029c builds, four further draws ran in the
clean clone of the record run (route-19), each as ``signoff run
signoff/ndpsync.toml --only drc --seed N -j 2 --out FOLDER``, all four
beside the record run. The release run's fresh build gave the same routed
DEF, netlist and SPEF as the record run's, so the four draws judged the
release layout. Each passed; seed 1 read::

   PASS  drc          3 of 3 items passed, 3386 s
           note: the deck ran on 219 of the die's 1092 windows; --seed draws others
           note: 108331 markers lie in 14 rules that stock blocks break too, and are not judged

======  =======  ==========  =========  =============  ============  ==========
Seed    Windows  New         Markers    Stock markers  Stock rules   Time
                 windows     outside
                             stock
======  =======  ==========  =========  =============  ============  ==========
0       219      219         0          105,046        14            record run
1       219      109         0          108,331        14            56 min
2       219      85          0          106,269        14            54 min
3       219      60          0          107,503        15            54 min
4       219      46          0          104,359        16            54 min
======  =======  ==========  =========  =============  ============  ==========

``scripts/drc_windows.py`` on the five folders (seed 0 is the record
run's own draw) gave::

   together: 519 of 1092 windows (47.5%)

The five draws of 1.2 covered 519 of the 1,092 windows, the four further
draws alone 475, and no draw found a marker outside the rules that stock
blocks break too, so nothing stands in ``signoff/pending``. Seeds 3 and 4
met one and two stock rules that the first three had not. The other 573
windows were not checked on this layout.

Release 1.0
-----------

The sign-off DRC check cuts the die into 1,092 windows of about 10 um and
runs the kit's deck on a fifth of them, drawn by seed with a preference for
windows that hold more wires. The whole run draws seed 0. On the layout
that commit 854c73d builds, four further draws ran side by side in the
clean clone of the whole run, each as
``signoff run signoff/ndpsync.toml --only drc --seed N --out build/signoff-drc-N``
with 2 or 3 cores::

   PASS  drc          3 of 3 items passed, 9010 s
           note: the deck ran on 219 of the die's 1092 windows; --seed draws others
           note: 101553 markers lie in 14 rules that stock blocks break too, and are not judged

======  =======  ==========  =========  =============  ============  ==========
Seed    Windows  New         Markers    Stock markers  Stock rules   Time
                 windows     outside
                             stock
======  =======  ==========  =========  =============  ============  ==========
0       219      219         0          99,704         14            whole run
1       219      103         0          101,553        14            2 h 30 min
2       219      81          0          100,232        14            2 h 28 min
3       219      58          0          101,357        16            1 h 36 min
4       219      41          0          101,008        16            1 h 37 min
======  =======  ==========  =========  =============  ============  ==========

``scripts/drc_windows.py`` counts the windows of each draw from the
markers that it listed in ``drc/violations.txt``: a window counts when at
least 50 marker centres lie in it, because markers that touch a window
from outside put a few centres into its neighbours, while the stock rules
leave some hundreds in every window that holds cells. That gave exactly
219 windows for every draw. The new windows are those that no draw above
it in the table had covered. Seed 0 is the whole run's own draw, taken
from the release run on the same layout, because the record run's folder
was emptied by it; the two draw the same windows. The five draws together
covered 502 of the 1,092 windows (46.0%), and the four further draws alone
462 (42.3%).

No draw found a marker outside the rules that stock blocks break too, so
nothing stands in ``signoff/pending``. Seeds 3 and 4 found markers in two
stock rules that the first two draws had not met, which the check does not
judge either. The windows that no draw covered were not checked, and the
weighting toward dense windows leaves the sparse ones (over the macros and
the die's margin) the least covered.
