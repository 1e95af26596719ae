.. ---------------------------------------------------------------------------
.. top_route.rst  Top clock tree and global route
.. ---------------------------------------------------------------------------

=============================================
Run record: top clock tree and global route
=============================================

1 Starting point
================

The runs start from the placed top of placement run 6 (RTL a8793e8), with
the partition's views written from its placed database. Those views have an
ideal clock, so their ``clk`` pin carries the capacitance of every sink
(2,392 fF) and their arcs start at the pin. The stages therefore time
against a copy made by ``flow/scripts/top_views.tcl``, in which each ``clk``
arc is moved by the partition's internal latency and the ``clk`` pin has one
BUFx12f input (2.26 fF). The latency is a parameter until the routed
partition gives its measured value. It is 250 ps at SS, against the plan's
budget of 280 ps, and 150 ps at FF, the ratio of 0.6 that the top's own tap
trees show between the corners. Every figure below that names the
partitions' sinks rests on these two numbers. All figures are from
placement estimates with clock wires at M5 resistance.

2 Clock tree
============

The ``clk`` pin drives a root buffer in the north margin, a 245 um trunk
down the channel between columns 1 and 2, and an H-tree along the spine
center line: a mid-arm buffer 130 um out on each side, an arm node at
x = 265.8 and 786.4 um, and one leaf buffer per column at the x of its two
partition pins, 20 um from each. All ten are BUFx12f in SLVT, placed by the
stage and held FIRM, with a double-width and double-spacing rule on the
trunk and arm nets. The top's own sinks hang on nine taps at the leaf
buffers, one per column for plain registers and for clock gates, and a
separate one for the wide gates (more than 64 registers) of the output
FIFO and east port. ``clock_tree_synthesis -clk_nets`` builds below the taps,
below every gated clock net and for ``lane_a_clk``, ``lane_b_clk`` and
``ring_clk``.

Each tap is then padded with BUFx4f buffers at its root (16.4 ps each at SS)
until its registers' mean arrival meets the partitions' mean sink arrival.
That took 42 buffers. The table gives the arrivals at SS and FF after the
timing repair. Min and max include the 5% derates. The figures without
derates are the mean of early and late arrival at each register.

=====================================================  =============  =============  ==========
Item (ps)                                              SS             FF             Budget
=====================================================  =============  =============  ==========
Partition clock pins, min to max                       240.5 - 272.7  172.6 - 195.6  260
Partition clock pins, spread of the means              1.6            1.4            10
Partitions' mean sink (pins + latency)                 506.4          334.1
Top registers (9,355), min to max                      428.7 - 568.5  291.7 - 383.7
Top registers against the mean sink, mean              -1.8           +0.8           20
Top registers against the mean sink, without derates   -45.4 / +25.4  -21.6 / +25.5  20
Insertion delay, largest                               568.5          383.7          540
Domain skew, with derates                              139.8          91.9           80
Domain skew, without derates                           70.9           47.2           80
=====================================================  =============  =============  ==========

The pins are within their budget at the mean (256.4 ps) and their spread is
far inside it. The top's registers meet the mean sink on average, but single
registers lie up to 45 ps early, mostly under the narrow clock gates of the
window table. The domain skew leaves out the spread inside the partitions,
which the measured latency will add. The insertion delay passes 540 ps only
with the late derate.

The ``ring_clk`` tree first served up to four partition ``ring_clk`` pins
from one buffer across a row, with 1,058 fF and a 1 ns slew at the pins.
Each pin now gets a BUFx4f of its own beside it, and ``repair_clock_nets``
adds repeaters on the long wires above them. ``clk`` is deleted from the
session for that repair, because the repair otherwise buffers the trunk
again and stops on it (RSZ-3006). With ``-macro_clustering_size 1`` the tree
builder stopped at once (ORD-2008, unknown master term type).

3 Timing repair after the tree
==============================

The constraints are read again with ``::clock_tree_built`` set, so that the
port delays count from the registers' mean arrival, and ``scan_en`` is left
free so that the shift paths get hold repair. The hold repair added buffers
without end on a few scan inputs (for example
``u_window_table/g_entry[102].coef_q[1]/SI``), 2,446 of them in one run,
until it stopped at its buffer limit::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1468 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

It is now held to 3% of the cells, and each endpoint that it leaves gets a
BUFx2 on its own pin (69 in the first round, 7 in the second, none in the
third).

=====================================  =========  =========  =========
Step                                   WNS (ps)   TNS (ps)   Hold (ps)
=====================================  =========  =========  =========
Tree built, before repair              -58.0      -3,554.6   -59.0
After setup repair                     +0.1       0          -59.0
After hold repair                      -98.6      -99.1      +0.2
=====================================  =========  =========  =========

The one setup failure left runs from ``out_ready`` to the enable of the east
output gate, which the hold repair lengthened while its hold has 95.9 ps to
spare. The electrical report still lists 384 slew misses at the inputs of
the placement's long-wire buffers (about 500 ps against 320 ps), which
``repair_design`` in this stage did not remove.

4 Global route
==============

The first global route of the tree stage was stopped at the 11th of its 30
congestion iterations. A short route (two iterations, congestion allowed)
gave the report below::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2      2691915    661720   24.58%       9 /  0 /  7344
   M4      2530162    578501   22.86%       9 /  0 /  5612
   M6      5227956    295998    5.66%      12 /  0 / 18201
   Total  24806969   2135645    8.61%      31 /  7 / 31381

Of the overflow, 98% is horizontal at x between 25 and 75 um, and 91% of
the nets named in the congested cells belong to ``u_lane_front``. The lane
FIFO entries (2,176 flip-flops) are fenced at x = 1 to 51 um, and the global
placer put their read multiplexers in the west fence beyond x = 51 um. Every
entry bit then crosses the 40.5 um spine at one x, where the horizontal
layers hold about 1,700 tracks after the 25% adjustment. The rest detours
over partition column 0 on M6, the only horizontal layer free there, which
gives the M6 overflow above and below the spine.

The route stage now moves each multiplexer level to the mean of its data
inputs before the route, level by level from the entries (3,806 cells), so
that only the selected words cross. A region adjustment of zero at the west
end did not help (28,228).

======================================================  ==========
Global route (congestion allowed)                       Overflow
======================================================  ==========
As placed, two iterations                               31,381
Levels 1 and 2 moved, three iterations                  16,928
All three levels moved, pulled by every input           14,970
All three levels moved, pulled by data inputs only      2,589
======================================================  ==========

What is left lies in the lane-write fence itself (1,755 of the 2,031 in the
congestion report, at x = 25 to 50 um), where the moved cells now crowd the entries, and
236 at the window table. The route stage with the move (30 iterations,
congestion not allowed) was stopped at its 20th iteration after 29 minutes,
so whether it reaches zero is not known. The lasting fix belongs to the
placement: the lane-write fence must hold the read multiplexers, or the whole
``u_fifo`` except its read-domain registers, with room for them, so that
only the 272 selected bits leave it.

5 Not reached
=============

No route reached zero overflow, so the hold repair on routed estimates,
detailed routing, the antenna check, filler, ``final.odb``, ``final.gds``,
the netlist and SPEF files and the sign-off run were not made, and no DRC
count exists. ``top_route.tcl`` has run only up to its global route, and
``top_final.tcl`` and the GDS merge have not run. The merge has no partition GDS yet, and would leave
``rfe_channel`` empty. The clock figures are from placement estimates only.

6 Run 9: clock tree and global route
====================================

Placement run 9 fences each lane FIFO whole, its read multiplexer included
(``runs/top_placement.rst``). Its clock tree stage (``make top_cts``, same
assumed partition latency) gave the figures below.

=====================================================  =============  =============  ==========
Item (ps)                                              SS             FF             Budget
=====================================================  =============  =============  ==========
Partition clock pins, min to max                       239.9 - 272.7  172.4 - 196.1  260
Partition clock pins, spread of the means              2.3            2.1            10
Top registers against the mean sink, without derates   -25.4 / +20.1  -20.6 / +21.8  20
Insertion delay, largest                               562.3          379.5          540
Domain skew, with derates                              112.3          85.3           80
Domain skew, without derates                           45.5           42.3           80
=====================================================  =============  =============  ==========

Timing after the tree and its repair was -50.2 ps (TNS -151.2 ps) with hold
at 0.0 ps. The failing path is the east interface::

   out_ready (input)   u_east_port/u_output_gate/u_icg/ENA (ICGx2_ASAP7_75t_R)   -50.2

``out_ready`` arrives 650 ps into the cycle and reaches the enable of the
clock gate of the 274-bit output register. The gate's clock pin sits ahead
of its registers by the depth of the tree below it, which the tap padding
does not see, so the enable loses that much of the 350 ps left inside the
block. Several smaller gates on the output register, each with a shallow
tree, would move their clock pins closer to the registers' arrival. That is
an RTL change, and it was not made in this run.

A global route of the tree database, without the multiplexer move of the
route stage (30 iterations, congestion allowed, ``clk`` not routed), had
overflow left after its first pass and was still in its extra iterations
(at least 20 of 30) after 63 minutes on one thread, when it was stopped.
Its output was buffered, so no overflow figure was read, and whether the
fence removes the overflow is not known.

7 Run 10: clock tree, global route and detailed route
=====================================================

Run 10 (``runs/top_placement.rst``) went through ``make top_cts``,
``make top_groute`` and ``make top_route`` on the early views of partition
run R1, with the partition latency still assumed at 250 ps (SS) and 150 ps
(FF). The routed partition measured 241.6 to 346.9 ps at SS and 141.5 to
226.1 ps at FF from its clock pin (``clock_latency.txt`` of R1), so the
assumption sits at the partition's earliest sinks, which are the engine
band's port registers.

The first tree stage repaired hold with setup violations allowed. It left
setup at -29.5 ps (TNS -283.9 ps), again on ``out_ready``, now into the
enable of ``g_out_slice[5]``'s gate::

   out_ready (in)                                   1191.6
   hold9283/Y (BUFx2_ASAP7_75t_R)          25.2     1216.8
   input283/Y (BUFx2_ASAP7_75t_L)          21.9     1238.7
   u_east_port/hold9284/Y (BUFx2_ASAP7_75t_R) 32.1  1270.7
   u_east_port/_0907_/Y (OR2x2_ASAP7_75t_SL) 53.0   1323.7
   ...g_out_slice[5].u_output_gate/u_icg/ENA        1327.9   slack -29.5

The gate's clock pin now arrives at 406.9 ps against the registers' mean
of 506 ps, 133 ps ahead instead of a whole deep subtree, but the resizer had
put two hold buffers (57 ps) on ``out_ready`` ahead of its fanout, where
only the flops behind the gates need the delay. With setup violations no
longer allowed in hold repair, the second tree stage ends at -14.9 ps
(TNS -40.8 ps) and hold +0.5 ps, and the worst ``out_ready`` path has
+147.3 ps. Its worst setup path is the core reset from
``u_reset_ctrl/u_core_clk/stage2_q`` to ``u_east_port/skid_valid_q``, about
950 um along the spine in one cycle. Hold repair added 2,027 buffers up to
its limit of 3% (RSZ-0060) from 7,169 failing endpoints, and the stage's
own pads fixed the last 80.

=====================================================  =============  =============
Item (ps)                                              SS             FF
=====================================================  =============  =============
Partition clock pins, min to max                       239.6 - 272.6  172.3 - 195.8
Partition clock pins, spread of the means              2.5            2.0
Top registers against the mean sink, without derates   -22.0 / +23.2  -17.2 / +21.8
Insertion delay, largest                               563.8          378.1
Domain skew, with derates                              111.3          81.2
Domain skew, without derates                           45.2           39.0
=====================================================  =============  =============

The global route of the tree database ended with no overflow after 14 of
its 30 extra iterations, in 9 min 23 s on four threads::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2      2641172    628989   23.81%       0 /  0 /  0
   M4      2525475    514308   20.36%       0 /  0 /  0
   M6      5233188    226830    4.33%       0 /  0 /  0
   Total  24768119   1850699    7.47%       0 /  0 /  0

On global-route parasitics the same database reads setup -74.8 ps (TNS
-4,461 ps) and hold -91.2 ps at FF, with 4,477 failing hold endpoints,
against +0.5 ps on placement estimates. The worst hold path is a scan
shift between neighbours of one tap, whose capture clock arrives 146 ps
after the launch clock::

   clkbuf_3_6_0_clk_tap_1_flop/Y (BUFx12f, fanout 18, 68.4 fF)   347.6
   clkbuf_leaf_13_clk_tap_1_flop/Y (BUFx8, 8.3 fF)       147.9   495.4

Almost all of the 147.9 ps is the wire from the level-3 buffer to that
leaf buffer: the tree's upper nets inside a tap reach 18 leaf buffers over
a long stretch of the spine, which the tree stage judged with the M5
estimate, and the global route gives them far more resistance. The tree
stage repairs long wires only on the ring clock (``repair_clock_nets``
runs with ``clk`` taken out of the session), so nothing split these nets.
The route stage's hold repair then cycled on a scan input at -75.2 ps for
over 890 iterations without moving it and was stopped. The stage now skips
hold repair and reports hold as it stands; the cure, buffers on the tap
trees' long upper nets in the tree stage, needs a new tree and route and
was not made in this session.

8 Run 10: detailed route, first pass only
=========================================

The first detailed route of run 10, on six threads, had not finished its
first pass after 60 minutes (70% of it, 20,232 violations so far), which
left no time for the passes after it in this session. It was stopped, and
the route stage was run again on twelve threads with
``TOP_DROUTE_END_ITER=1``, meant to end it after its first pass with a
complete but unclean layout; the router counts passes from 0 and went on to
a second one. The first pass took 44 min (peak 13.1 GB) and left 30,537
violations::

   Viol/Layer     M2     V2     M3     V3     M4     V4     M5    M6
   Short        3488    145    911     24   1051     30    106   123
   eolKeepOut   8226      0   1512      0   2154      0    120     9
   Recheck      2320      0   1913      0    890      0    226    75
   EOL          1802      0    443      0    346      0     23     1
   Metal Spc     813      0   1404      0    795      0     83    36

The wire length is 1,070,157 um. As in the partition, most violations sit on
M2 at cell pins, where the partition's first pass had 13,682 and its later
passes cleared them (``runs/partition_route.rst``, section 7). The second
pass took 58 min and left 8,229 violations (M2 eolKeepOut 2,406, shorts 686
on M2, 302 on M3 and 272 on M4), with 1,068,460 um of wire. The stage then
stopped in the filler step::

   [ERROR DPL-0050] No fillers found for RVTN.
   Error: top_droute.tcl, 29 DPL-0050

It offered LVT fillers only, and the top has RVT cells. The routed database
was not written before the filler step, so the route was lost. The stage now
writes ``6_route_nofill.odb`` before the filler and offers fillers of all
three flavors, as the partition's final stage does. A new route of the same
two passes takes about 1 h 45 min on twelve threads.

9 Run 10: detailed route, final database and GDS
================================================

``make top_route TOP_DROUTE_END_ITER=1`` ran again on twelve threads with
the filler step fixed. The router repeated its earlier passes exactly
(30,537 violations after pass 0 in 46 min, 8,229 after pass 1 in 61 min,
peak 13.8 GB), wrote ``6_route_nofill.odb`` and then placed fillers of all
three flavors. ``make top_final`` then wrote ``final.odb``, the DEF, the
netlist and the SPEF (OpenRCX, one set of rules for both corners) in 3 min
on eight threads, and merged ``final.gds`` with the routed partition's GDS
in 4 min. A trial of the same stage on the global-route database had shown
two faults first, both fixed in fef57be: the final stage lacked the partition
latency that ``top_clock.tcl`` reads, and the merge failed on the three SRAM
cells inside the partition's GDS, which have no layout in the kit.

The violations left after pass 1, by layer::

   Viol/Layer      M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl        0      0      0      0    232      0    109      0
   EOL              0    591      0    188      0    174      0     17
   Metal Spacing   18    201      0    723      0    168      0     14
   Short            0    686     37    302      2    272      3     18
   eolKeepOut       0   2406      0    639      0    852      0     84

The final stage times the top against the routed partition's views on the
extracted parasitics. Setup is -169.2 ps (TNS -6,042 ps) and hold
-84.1 ps at FF. The worst setup path is the window table's read, launched
late and captured early::

   u_sequencer/win_addr[5]/CLK                        588.6
   fanout2189/Y (BUFx2, fanout 24)           117.4    865.3
   u_window_table/_08530_/Y (NAND2x2, 24)    259.9   1125.3
   u_window_table/_09140_/Y (NAND2x1)        208.2   1488.7
   u_window_table/seq_coef[7]/D                      1695.9   slack -169.2

The clock report of the stage gives, on the same parasitics:

=====================================================  =============  =============
Item (ps)                                              SS             FF
=====================================================  =============  =============
Partition clock pins, min to max                       245.2 - 313.8  191.9 - 252.0
Partition clock pins, spread of the means              32.3           32.0
Top registers against the mean sink, without derates   -45.3 / +109.9 -33.4 / +98.9
Insertion delay, largest                               681.8          499.4
Domain skew, with derates                              237.0          187.6
Domain skew, without derates                           155.2          132.3
=====================================================  =============  =============

Against the tree stage's estimates (section 7), the route added about 45 ps
to the plain taps and 129 ps to the tap of the window table's 128 clock
gates (``clk_tap_1_gate``, 2,048 registers, mean 603.7 ps at SS), whose
gated nets the global route had sent up to M7 around the congested spine.
The partition pins lost their balance too (spread of the means 2.5 ps
before, 32.3 ps after). The electrical report lists 704 lines of slew
misses, up to 639.7 ps at a spine register's D pin.

10 Runs 11 and 12: a wider spine
================================

Run 10's global route needed 14 extra iterations, and its spine was close to
full on the horizontal layers. The M4 guides in 2 um bands across x = 300
to 500 um cover 55 to 85% of the tracks left after the 25% adjustment. The clock nets, which may use M4 to M7 only, were rerouted around
it in the extra iterations. The worst of them,
``clknet_3_6_0_clk_tap_1_flop``, spans 62 um between its driver and its 18
leaf buffers, and its guides climb to M7 at x = 420 um and run 70 um north
over partition column 1 before they come back down.

Both runs were made in a separate checkout from the floorplan on, with the
same synthesis and partition views as run 10, on two or three threads. Run
11 changes only the floorplan. The spine is 210 rows (56.7 um) instead of 150,
and the north and south margins are 20 rows instead of 40, so the die is
1,051.9 x 506.0 um (2.08:1) instead of 500.6 um high. The bump sites do not
change. Its global route took 4 extra iterations and 3 min 14 s, and hold on
its parasitics was -35.9 ps at 219 endpoints (nearly all scan inputs),
against -91.2 ps at 4,477. Setup was -98.1 ps, worse than run 10's -74.8 ps,
on the core reset::

   u_reset_ctrl/u_core_clk/stage2_q  (x = 79 um)          575.3  (clock)
   wire3280/Y (BUFx16f, x = 420 um)               170.4    970.2
   u_reset_ctrl/_39_/Y (NAND2x2, x = 521 um)               1032.7
   wire1153/Y ... wire1148/Y (x = 660 to 912 um)           1381.9
   u_out_fifo/read_slot_q[1]/D (x = 993 um)                1562.8   slack -98.1

The placer had put the core reset synchronizer at the west end, beside the
lane FIFO logic that it also resets, so its output crossed the spine to the
reset logic at the center and back out to the output FIFO at the east end.
The same path limited run 10 after its tree (-14.9 ps). Of the 610 setup
endpoints, 453 were window table registers behind the same reset.

Run 12 adds two changes. The reset controller joins the center region, and
the global-route stage repairs setup and then hold on its parasitics (hold
held to 1% of the cells), then routes the changed nets incrementally. The
synchronizer now sits at x = 441 um, and placement met setup (+0.2 ps).

=====================================================  ==========  ==========  ==========
Item                                                   Run 10      Run 11      Run 12
=====================================================  ==========  ==========  ==========
Spine height (um)                                      40.5        56.7        56.7
Setup after placement (ps)                             -4.0        -4.6        +0.2
Setup / hold after the tree (ps)                       -14.9/+0.5  +1.3/-30.5  +0.9/-5.3
Insertion, SS with derates, after the tree (ps)        563.8       638.5       585.0
Domain skew, SS with / without derates (ps)            111.3/45.2  178.8/106.1 124.5/54.6
Global route extra iterations, time                    14, 9 min   4, 3 min    3, 3 min
Overflow                                               0           0           0
Setup at global route, before repair (ps)              -74.8       -98.1       -118.9
Hold at global route, before repair (ps)               -91.2       -35.9       -19.7
Setup / hold after the repair (ps)                     -           -           -23.6/-6.8
=====================================================  ==========  ==========  ==========

The repair resized 167 cells and added 8 buffers for setup, then added 707
hold buffers and stopped at its limit (RSZ-0060) with hold at -6.8 ps. The
worst setup path left runs from the core reset synchronizer at the center,
clocked at 599.9 ps, to the clock gate of a lane FIFO's head register at the
west end, whose clock pin arrives at 423.7 ps::

   u_reset_ctrl/u_core_clk/stage2_q/CLK                    599.9
   wire1188/Y, wire1187/Y (BUFx16f)               265.1   1008.2
   u_lane_front/g_lane_a[2].u_fifo/u_head_gate/u_icg/ENA   1374.8   slack -23.6

Run 11's tree stage left one hold endpoint at -30.5 ps and run 12's 18 at up
to -5.3 ps after its own padding, which the global-route repair then took
up. The tree figures of runs 11 and 12 assume the same partition latency as
run 10. The flow from be43219 on builds run 12. Run 12's detailed route was
started on eight threads, bounded to two passes like run 10's, and is not
part of this record.

11 Run 12 rebuilt: detailed route, final database and GDS
==========================================================

On a new machine, with an empty ``build/``, ``make top_groute
NUM_CORES=6`` rebuilt run 12 from synthesis on the early views of partition
R2 (``runs/partition_route.rst``, section 9). Placement, the tree and the
global route with its repair repeated run 12's figures of section 10
exactly: +0.2 ps after placement, +0.9/-5.3 ps after the tree (insertion
585.0 ps, domain skew 124.5/54.6 ps), -23.6/-6.8 ps after the global route's
repair with 707 hold buffers (RSZ-0060). ``make top_route NUM_CORES=12
TOP_DROUTE_END_ITER=1`` then ran the two bounded passes in 1 h 42 min (peak
13.8 GB), against run 10's 1 h 47 min:

=====================================  ==========  ==========
Item                                   Run 10      Run 12
=====================================  ==========  ==========
Violations after pass 0                30,537      24,389
Time of pass 0 (min)                   46          47
Violations after pass 1                8,229       5,356
Time of pass 1 (min)                   61          55
Wire length after pass 1 (um)          1,068,460   1,117,622
=====================================  ==========  ==========

The violations left after pass 1, by layer::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
   CutSpcTbl            0      0      0      0    144      0     69      0      4
   EOL                  0    406      0    134      0     78      0     12      0
   Metal Spacing       21    115      0    611      0     94      0     12      0
   Recheck              1    128      0     94      0     10      0      0      0
   Rect Only            0      0      0     30      0      6      0     30      0
   Short                0    396     19    212      3    114      1     11      0
   eolKeepOut           0   1705      0    435      0    401      0     60      0

The wider spine left a fifth fewer violations after each pass, and they
still sit mostly on M2 at cell pins (eolKeepOut 1,705, shorts 396). The
partition's route cleared a first pass of 13,505 in its later passes; the
top's route was bounded to two passes so that the run fits a session.

``make top_final NUM_CORES=8`` then wrote the final database, DEF,
netlist and SPEF and timed the top against the views of partition R2 (6
min), and merged ``final.gds`` with R2's GDS (under a minute). Its report:

=====================================================  ==============  ==============
Item                                                   Run 10          Run 12
=====================================================  ==============  ==============
Setup at SS (ps), TNS (ps)                             -169.2, -6,042  -80.0, -813.6
Hold (ps)                                              -84.1           -14.3
Partition clock pins at SS, spread of the means (ps)   32.3            11.8
Insertion at SS, top registers, largest (ps)           681.8           591.6
Domain skew at SS, with / without derates (ps)         237.0 / 155.2   161.5 / 89.8
Insertion at FF (ps)                                   499.4           420.0
Domain skew at FF, with / without derates (ps)         187.6 / 132.3   122.1 / 74.2
Window table tap ``clk_tap_1_gate``, mean at SS (ps)   603.7           514.6
Lines of the slew report                               704             295
=====================================================  ==============  ==============

The stage takes the partition's latency as 250 ps at SS and 150 ps at FF,
so these clock figures leave out the spread inside the partition (241.2 to
346.9 ps at SS in R2); flat timing measures both together. The worst setup
path is still the window table's read, now 80 ps short and launched 73 ps
after its capture clock::

   u_sequencer/win_addr[0]/CLK                             534.1  (clock)
   u_sequencer/_0589_/Y (INVx1, fanout 23)        133.6    783.1
   u_window_table/_08561_/Y (NAND2x2, 16)         173.2    956.3
   u_window_table/_08801_/Y (NAND2x1, 5)          221.3   1329.9
   u_window_table/seq_coef[15]/D                          1552.9
   capture clock 460.8 ps, CRPR 61.4 ps                    slack -80.0

The worst hold path is a scan shift between two lane FIFO registers
(``write_gray_q[2]`` to an entry's SI, -14.3 ps). The slew misses are on
the repair's long-wire buffers (``wireN``) along the spine, up to 530.4 ps
against 320 ps.
