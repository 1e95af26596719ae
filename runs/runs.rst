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
channel place 4        rfe_channel  -         placement    0.0         0.0           +1.05      16,271    -      29,993
channel place 5        rfe_channel  -         placement    -6.9        -44.9         +1.05      4,609     -      29,935
channel place 6        rfe_channel  -         placement    -6.7        -41.9         +0.41      60        -      29,935
channel place 7        rfe_channel  -         placement    -31.3       -73.2         +0.41      0         -      29,935
channel cts 1          rfe_channel  -         clock tree   -22.2       -68.6         -1.54      -         -      -
channel cts 2          rfe_channel  -         clock tree   -2.5        -2.5          +9.93      -         -      30,193
channel route 1        rfe_channel  -         routing      -1.9        -4.3          +9.96      0         -      -
top place 1            rfe_top      94136d3   placement    -1,576      -1,284,934    -          -         -      -
top place 2            rfe_top      94136d3   placement    -3,258      -3,803,202    -          -         -      -
top place 3            rfe_top      94136d3   placement    -737        -217,550      -2.5       -         -      -
top place 4            rfe_top      93571a1   placement    -486.5      -19,800       +7.1       15,978    -      -
top place 5            rfe_top      9928227   placement    -486.5      -42,846       +7.06      -         -      -
top place 6            rfe_top      a8793e8   placement    0.0         0.0           +10.0      -         -      445,297
top place 7            rfe_top      a8793e8   placement    0.0         0.0           +10.1      -         -      445,781
top place 8            rfe_top      68658ca   placement    0.0         0.0           +10.1      -         -      445,766
top place 9            rfe_top      68658ca   placement    0.0         0.0           +10.0      -         -      445,772
top cts 1              rfe_top      -         clock tree   -98.6       -99.1         +0.2       -         -      445,982
top route 1            rfe_top      -         routing      -           -             -          31,381    -      -
top route 2            rfe_top      -         routing      -           -             -          2,589     -      -
top cts 2              rfe_top      68658ca   clock tree   -50.2       -151.2        0.0        -         -      -
top route 3            rfe_top      68658ca   routing      -           -             -          not read  -      -
=====================  ===========  ========  ===========  ==========  ============  =========  ========  =====  ===========

The records are partition_placement.rst, partition_route.rst,
top_placement.rst, first_synthesis.rst, mutants.rst and floorplan_rules.rst.
Partition runs without a commit ran the scripts that partition_route.rst
came in with. The area is the placed design area of cells and macros. Top
runs 1 to 3 used a stand-in abstract of the partition, and run 4 the
partition's views of bb452a1, before timing repair. The top's clock tree
and global routes are recorded in top_route.rst. They start from top run 6
with the partition's placed views, whose clock latency is taken as 250 ps at
SS and 150 ps at FF. Top routes 1 and 2 are global routes of two and three
congestion iterations with congestion allowed, before and after the lane
FIFO read multiplexers were moved.
