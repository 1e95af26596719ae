.. ---------------------------------------------------------------------------
.. runs.rst  Table of flow runs
.. ---------------------------------------------------------------------------

=====================
Fujieda-RFE flow runs
=====================

Each row is one run of the flow, with the commit of its RTL and scripts.
Timing is at SS with 5% OCV and 30 ps setup uncertainty, with ideal clocks
before the clock tree. Overflow is the global router's total after placement.
The pictures in this folder are drawn by ``make pictures`` from the placed
databases.

=====================  ===========  ========  ===========  ==========  ============  =========  ========  ======  ===========
Run                    Level        Commit    Stage        WNS (ps)    TNS (ps)      Hold (ps)  Overflow  DRC     Area (um^2)
=====================  ===========  ========  ===========  ==========  ============  =========  ========  ======  ===========
channel place 1        rfe_channel  559013c   placement    -618.7      -428,102      -0.4       -         -       -
channel place 2        rfe_channel  2d456a8   placement    -48.4       -335.7        -1.0       29,031    -       29,880
channel place 3        rfe_channel  bb452a1   placement    0.0         0.0           -0.05      27,298    -       29,812
channel place 4        rfe_channel  -         placement    0.0         0.0           +1.05      16,271    -       29,993
channel place 5        rfe_channel  -         placement    -6.9        -44.9         +1.05      4,609     -       29,935
channel place 6        rfe_channel  -         placement    -6.7        -41.9         +0.41      60        -       29,935
channel place 7        rfe_channel  -         placement    -31.3       -73.2         +0.41      0         -       29,935
channel cts 1          rfe_channel  -         clock tree   -22.2       -68.6         -1.54      -         -       -
channel cts 2          rfe_channel  -         clock tree   -2.5        -2.5          +9.93      -         -       30,193
channel route 1        rfe_channel  -         routing      -1.9        -4.3          +9.96      0         -       -
top place 1            rfe_top      94136d3   placement    -1,576      -1,284,934    -          -         -       -
top place 2            rfe_top      94136d3   placement    -3,258      -3,803,202    -          -         -       -
top place 3            rfe_top      94136d3   placement    -737        -217,550      -2.5       -         -       -
top place 4            rfe_top      93571a1   placement    -486.5      -19,800       +7.1       15,978    -       -
top place 5            rfe_top      9928227   placement    -486.5      -42,846       +7.06      -         -       -
top place 6            rfe_top      a8793e8   placement    0.0         0.0           +10.0      -         -       445,297
top place 7            rfe_top      a8793e8   placement    0.0         0.0           +10.1      -         -       445,781
top place 8            rfe_top      68658ca   placement    0.0         0.0           +10.1      -         -       445,766
top place 9            rfe_top      68658ca   placement    0.0         0.0           +10.0      -         -       445,772
top cts 1              rfe_top      -         clock tree   -98.6       -99.1         +0.2       -         -       445,982
top route 1            rfe_top      -         routing      -           -             -          31,381    -       -
top route 2            rfe_top      -         routing      -           -             -          2,589     -       -
top cts 2              rfe_top      68658ca   clock tree   -50.2       -151.2        0.0        -         -       -
top route 3            rfe_top      68658ca   routing      -           -             -          not read  -       -
channel R1 place       rfe_channel  7e96e13   placement    -6.47       -20.35        +0.18      -         -       29,939
channel R1 cts         rfe_channel  7e96e13   clock tree   -1.0        -1.0          +9.99      -         -       30,204
channel R1 groute      rfe_channel  b0a1815   global rte   -6.47       -12.97        +10.0      0         -       -
channel R1 route       rfe_channel  b0a1815   routing      -48.1       -293.4        -1.1       0         8       -
channel R1 signoff     rfe_channel  b0a1815   sign-off     -55.3       -             -1.1       -         8       -
top place 10           rfe_top      7e96e13   placement    -4.0        -4.0          +10.1      -         -       445,984
top cts 3              rfe_top      7e96e13   clock tree   -29.5       -283.9        +0.5       -         -       -
top cts 4              rfe_top      bc26ea2   clock tree   -14.9       -40.8         +0.5       -         -       -
top groute 4           rfe_top      bc26ea2   global rte   -74.8       -4,461.1      -91.2      0         -       -
top route 4 (pass 0)   rfe_top      c041461   routing      -           -             -          -         30,537  -
top route 4 (pass 1)   rfe_top      c041461   routing      -           -             -          -         8,229   -
top route 4 (final)    rfe_top      fef57be   routing      -169.2      -6,042.1      -84.1      -         8,229   446,628
top place 11           rfe_top      -         placement    -4.6        -6.4          +10.0      -         -       446,074
top cts 11             rfe_top      -         clock tree   +1.3        0             -30.5      -         -       446,740
top groute 11          rfe_top      -         global rte   -98.1       -10,924.2     -35.9      0         -       -
top place 12           rfe_top      be43219   placement    +0.2        0             +10.0      -         -       446,081
top cts 12             rfe_top      be43219   clock tree   +0.9        0             -5.3       -         -       446,758
top groute 12          rfe_top      be43219   global rte   -23.6       -141.5        -6.8       0         -       -
channel R2 place       rfe_channel  a422fcc   placement    -6.47       -20.35        +0.18      -         -       29,939
channel R2 cts         rfe_channel  a422fcc   clock tree   -1.01       -1.01         +9.87      -         -       30,205
channel R2 groute      rfe_channel  a422fcc   global rte   -2.34       -4.49         +7.30      0         -       -
channel R2 route       rfe_channel  a422fcc   routing      -46.4       -234.7        -2.7       0         8       30,292
channel R2 signoff     rfe_channel  a422fcc   sign-off     -57.1       -             -3.6       -         8       -
top route 12 (pass 0)  rfe_top      be43219   routing      -           -             -          -         24,389  -
top route 12 (pass 1)  rfe_top      be43219   routing      -           -             -          -         5,356   -
top route 12 (final)   rfe_top      be43219   routing      -80.0       -813.6        -14.3      -         5,356   -
top signoff 12         rfe_top      52a684f   sign-off     -851.6      -             -14.3      -         5,121   -
channel R3 place       rfe_channel  -         placement    -8.77       -46.24        +2.28      -         -       -
channel R3 cts         rfe_channel  -         clock tree   +0.08       0.0           +9.73      -         -       -
channel R3 groute      rfe_channel  -         global rte   +2.56       0.0           +7.36      0         -       -
channel R3 route       rfe_channel  -         routing      -14.3       -105.1        +4.3       0         0       -
channel R3 signoff     rfe_channel  -         sign-off     -12.3       -             +5.9       -         0       -
=====================  ===========  ========  ===========  ==========  ============  =========  ========  ======  ===========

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
FIFO read multiplexers were moved. The rows from channel R1 on are from this
flow's split stages: route is the flow's own extraction after detailed
routing (OpenRCX), and signoff is the worst of both modes in the sign-off
run (runs/signoff_runs.rst); DRC there is the router's count. Top cts 3
allowed setup violations in hold repair, cts 4 did not; top groute 4 is the
global route of cts 4, timed on its parasitics without hold repair.
Top route 4 (final) is the same two passes run again with the filler step
fixed, timed by the final stage against the routed partition's views. Top
runs 11 and 12 widen the spine (top_route.rst, section 10); run 11 changed
only the floorplan of bdfc964 and has no commit of its own. The global route
row of run 12 is after the stage's repair. Channel R2 is R1's flow rebuilt from an empty
build folder with its detailed route ended after pass 15
(partition_route.rst, section 9); its route row is the final stage's report.
Top route 12 ran two bounded passes (top_route.rst, section 11); its
signoff row is the worst of both modes over the split sign-off runs, on
the constraints of 52a684f, and its DRC the routing check's rule markers
(signoff_runs.rst, section 6). Channel R3 ran the scripts of the branch
channel-r2 with R2's synthesis, with the third global-route attempt
(partition_route.rst, section 10); its signoff row is from the timing
and routing checks run alone, not from a full sign-off run.
