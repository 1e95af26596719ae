.. ---------------------------------------------------------------------------
.. runs.rst  Table of flow runs
.. ---------------------------------------------------------------------------

====================
Fujieda-RFE flow runs
====================

Each row is one run of the flow, with the commit of its RTL and scripts.
Timing is at SS with 5% OCV and 30 ps setup uncertainty, with ideal clocks
before the clock tree. Overflow is the global router's total after placement.
The pictures in this folder are drawn by ``make pictures`` from the placed
databases.

=====================  ===========  ========  ===========  ==========  ============  =========  ========  =====  ===========
Run                    Level        Commit    Stage        WNS (ps)    TNS (ps)      Hold (ps)  Overflow  DRC    Area (um^2)
=====================  ===========  ========  ===========  ==========  ============  =========  ========  =====  ===========
channel place 1        rfe_channel  559013c   placement    -618.7      -428,102      -0.4       -         -      -
channel place 2        rfe_channel  2d456a8   placement    -48.4       -335.7        -1.0       29,031    -      29,880
channel place 3        rfe_channel  bb452a1   placement    0.0         0.0           -0.05      27,298    -      29,812
top place 1            rfe_top      94136d3   placement    -1,576      -1,284,934    -          -         -      -
top place 2            rfe_top      94136d3   placement    -3,258      -3,803,202    -          -         -      -
top place 3            rfe_top      94136d3   placement    -737        -217,550      -2.5       -         -      -
top place 4            rfe_top      93571a1   placement    -486.5      -19,800       +7.1       15,978    -      -
top place 5            rfe_top      9928227   placement    -486.5      -42,846       +7.06      -         -      -
top place 6            rfe_top      a8793e8   placement    0.0         0.0           +10.0      -         -      445,297
top place 7            rfe_top      a8793e8   placement    0.0         0.0           +10.1      -         -      445,781
top place 8            rfe_top      68658ca   placement    0.0         0.0           +10.1      -         -      445,766
=====================  ===========  ========  ===========  ==========  ============  =========  ========  =====  ===========

The records are partition_placement.rst, top_placement.rst,
first_synthesis.rst, mutants.rst and floorplan_rules.rst. No run has reached
detailed routing, so no DRC count exists yet. The area is the placed design
area of cells and macros. Top runs 1 to 3 used a stand-in abstract of the
partition, and run 4 the partition's views of bb452a1, before timing
repair.
