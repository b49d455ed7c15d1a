Spare cells of release 1.2
==========================

Release 1.2 places 91 spare clusters of 14 cells (1,274 cells with their
ties) after global placement, so that a logic fix can later be made by
metal alone. ``scripts/spares.py`` derives the reach of such a fix, 33 um
at the slow corner (the specification's sizing section), and picks the
cluster sites over the placement rows of the floorplan. The placement
stage builds the clusters once the scan chains are stitched, and
``scripts/check_spares.py`` holds the routed layout to the reach in the
routed checks and in CI.

.. image:: spare_map.png
   :width: 640
   :alt: spare map: clusters over the logic strip, the pair channels and the gaps between pairs, each with its 33 um reach

The picture is drawn by ``scripts/spare_map.py`` from the routed DEF that
commit 41a029c builds and the map that ``scripts/check_spares.py --map``
writes from it: macros in grey, spare gates in yellow, spare flops in red,
ties in green, the metal revision's 16 ties in white (at the register
interface on the west side of the logic strip) and, in blue, the diamond
within 33 um of each cluster's centre.

Clusters by region
------------------

``scripts/check_spares.py --table`` on the same DEF:

==================  ========  ===============  =====================
Region              Clusters  Cluster numbers  Spare cells with ties
==================  ========  ===============  =====================
logic strip         47        0-46             658
pair 0 channel      3         68, 75, 83       42
pair 1 channel      3         70, 81, 85       42
pair 2 channel      3         72, 78, 87       42
pair 3 channel      3         74, 80, 88       42
pair 4 channel      3         47, 54, 61       42
pair 5 channel      3         53, 56, 67       42
pair 6 channel      3         49, 58, 64       42
pair 7 channel      3         51, 59, 66       42
gap, pairs 0 and 1  3         69, 76, 84       42
gap, pairs 1 and 2  4         71, 77, 86, 89   56
gap, pairs 2 and 3  4         73, 79, 82, 90   56
gap, pairs 4 and 5  3         52, 55, 62       42
gap, pairs 5 and 6  3         48, 57, 63       42
gap, pairs 6 and 7  3         50, 60, 65       42
all                 91                         1,274
==================  ========  ===============  =====================

Pairs 0 to 3 stand in the lower macro row and pairs 4 to 7 above them, so
each pair channel and each gap is one column of the macro region. Every
cluster holds the same cells:

===================  =====  ================================================
Cell                 Count  Inputs
===================  =====  ================================================
INVx1, INVx2         1, 1   A
NAND2x1, NOR2x1      1, 1   A, B
AOI22x1, OAI22x1     1, 1   A1, A2, B1, B2
XOR2x2               1      A, B
AO22x1 (mux)         1      A1, A2, B1, B2
BUFx2                1      A
SDFHx1               2      CLK, D, SE, SI
TIELOx1              3      ties, at most 10 inputs each
===================  =====  ================================================

The check's own lines::

   spares: aoi22 91, buf 91, flop 182, inv 182, mux 91, nand2 91, nor2 91, oai22 91, xor2 91
   ties: 273 on 273 nets, fanout 10 (limit 10)
   spare cells with ties: 1,274
   farthest cell: _153509_ at (62.40, 250.16) um, 31.5 um from cluster 10 (logic strip), reach 33 um, mean 18.3 um over 98,892 cells, 0 beyond
   PASS

The farthest standard cell lies 31.5 um from every cell of its nearest
cluster, 1.5 um inside the reach. The check failed, as it must, on
``tests/cases/spares_cluster_missing_bad.def`` (a small layout of
``tests/cases/make_spares_cases.py`` with one of its 22 clusters taken
out: 31 cells beyond the reach, farthest 46.7 um) and passed on its good
twin ``tests/cases/spares_good.def`` (farthest 32.0 um). It also failed
on the routed DEF of release 1.1, which holds no spares.

Not checked: the spares are not simulated (their outputs are open and
their inputs constant), and no fix has yet been mapped onto them, so the
reach rests on the derivation and on this check of distance alone.
