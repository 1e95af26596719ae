.. ---------------------------------------------------------------------------
.. partition_route.rst  Partition routability, clock tree and routing
.. ---------------------------------------------------------------------------

==================================================
Run record: partition from placement to GDS
==================================================

1 Routability of the placed partition
=====================================

The placed partition of bb452a1 ended global routing with 27,298 overflows
at an average usage of 21%. The congestion report held 10,585 gcells, and
nearly all of them had no horizontal capacity at all::

   violation type: Horizontal congestion
        srcs: net:net7852 net:net7750
        comment: capacity:0 usage:2 overflow:2
        bbox = (85.5000, 83.7900) - (86.0700, 84.3600) on Layer -

These gcells lie over the bank columns, where M1 to M4 are blocked and
only M5 runs north to south. A picture of the placement with the overflow
gcells drawn over it showed them in horizontal stripes across the inner
six bank columns, between the channels. The nets named in them joined
registers of two or three channels with no pin in the band, for example::

   net7852  u_ct_buffer.g_group[1].write_word_q[40]   channel 1  ( 97.7, 100.6)
            u_ct_buffer.g_group[0].write_word_q[40]   channel 0  ( 36.1, 100.3)
            place7853 (BUFx3, timing-driven placer)   channel 2  (152.4, 100.0)

The placer had put the range packer's output logic and its own buffers in
channel 2, halfway up the bank rows, because the write word reaches all
four groups. Such a net can only leave a channel through its mouth, so the
router had to cross the bank columns or detour far outside the net's box.

The fix was made in five steps, each judged at global route. Each channel
above the band is now an exclusive region that holds only its bank group.
The group is found from the register names and then grown over the
unnamed logic whose loads, or whose drivers, all lie in the group (about
1,720 cells and 331 um^2 per channel). The buffers that the timing-driven
placer keeps are removed again after it. A net that still reaches more than
one channel (the write word, the addresses, ``rst`` and ``scan_en`` among
others) gets one buffer under each channel mouth, 618 in all. Repair and
clock buffers that land above the band join the channel that their nets
reach, or move down into the band. Finally, the two register files moved
from the middle of the band to its corners, because they blocked M1 to M4
over three quarters of its height, and the scan input pins moved east of
the delay line. The runs are compared below. Spanning nets are nets with
pins in more than one channel above the band.

=====  ======================================  ========  ======  =====  ========  ========  ========  =========
Run    Change                                  Overflow  M2      M4     Spanning  WNS (ps)  TNS (ps)  Hold (ps)
=====  ======================================  ========  ======  =====  ========  ========  ========  =========
P0     bb452a1 as committed                    27,298    18,586  8,016  -         0.0       0.0       -0.05
P1     exclusive channel regions               16,271    10,269  5,959  -         0.0       0.0       +1.05
P2     placer keeps no buffers                 -         -       -      -         -         -         -
P3     placer buffers removed, mouth buffers   4,609     2,785   1,750  43        -6.9      -44.9     +1.05
P4     register files in the band corners      60        0       60     6         -6.7      -41.9     +0.41
P5     buffers join channels by their nets     0         0       0      0         -31.3     -73.2     +0.41
=====  ======================================  ========  ======  =====  ========  ========  ========  =========

Run P2 stopped in global placement with GPL-0307 (divergence at an overflow
of 0.74), so its buffers are taken out after placement instead. Timing is at SS with ideal clocks and placement parasitics. The worst path of
P5 is a corner-turn select, from ``u_ct_buffer.g_group[2].bank_select_q[3]``
through the 128 first-level select gates of channel 2 and the final select
into ``u_window.input_re_q[13]``. The corner-turn read from a macro met by
60.3 ps and the half-cycle SRAM inputs by 32.2 ps. The core stayed at
248.94 x 216 um and 54.0% starting utilization, and
``flow/scripts/check_floorplan.tcl`` passed on the floorplan and the placed
database of P5. Each place run took about 15 minutes on four threads.

2 Scan chains
=============

The chains are stitched after global placement within the band or within
one channel, in a serpentine of 10 um strips in the band and up one half
and down the other of each channel. In each chain the falling-edge flops
come first. The place stage prints each chain and fails on any chain over
400 flops, on a second clock, on a falling-edge flop after a rising-edge
one, on a synchronizer stage, or when a scan flop is left out. The chains
of P5 are summarized below.

==========  ===================  =======  =====================  ========
Chains      Region               Flops    Falling-edge flops     Clock
==========  ===================  =======  =====================  ========
0 to 12     band                 390-391  0 to 46 per chain      clk
13 to 20    channels, two each   357      195 to 357 per chain   clk
21          band                 34       0                      ring_clk
==========  ===================  =======  =====================  ========

The 7,964 scan flops use all 22 chains, and the band chains are 97% full.
The six synchronizer flops of ``u_ring_node`` and ``u_ring_rst_sync`` stay
plain flops off the chains.

3 Clock tree
============

The tree is built from ``flow/scripts/channel_cts.tcl`` with BUFx12f as
root and sink buffer, BUFx4f to BUFx12f inside, and the clock wire
estimated on M5. Two changes to the stock builder were needed.

Every SRAM clock pin is taken off its net before the tree is built and
joined afterwards to the leaf net of the nearest flop on the same clock,
which for a bank is one of its own falling-edge input registers. Otherwise
the builder puts the 18 macros on a macro tree of their own.

A first tree on the whole ``clk`` net centered its H-tree on the bank array.
Its root buffer stood at (130.1, 106.0) between two bank pairs, and 28 of
its branch buffers beside the banks, where the router reaches them only
through the band. Moved down into the band by the placement step, they left
leaf wires with 600 ps of slew, channel flops 400 ps behind the band, and
2,063 hold buffers::

   clkbuf_leaf_88_clk_regs/Y (BUFx12f)      65.3 fF  42.7 ps
   ...write_word_q[110]$_DFF_N_/CLK          602.1 ps slew  198.9 ps

Each channel's 714 flops now hang on a net of their own, driven by a BUFx12f
in the band under the channel mouth. The builder treats the four buffers like
the engine's clock gate, grows a tree inside each channel, and balanced the
nets with 12 delay buffers. No clock net then reaches more than one channel.
After the tree, the constraints are read again with ``clock_tree_built`` set,
so that the port delays follow the mean arrival, and setup and hold are
repaired at SS and FF together with a hold margin of 10 ps. That took 146
resizes and 1,597 hold buffers, most of them on scan shift paths between
falling-edge flops in the channels.

The figures after the tree, with placement parasitics and 5% OCV, are given
below. The minimum is the earliest arrival and the maximum the latest, each
with its derate.

======  ============================  ============  ============
Corner  Item                          Minimum (ps)  Maximum (ps)
======  ============================  ============  ============
SS      ``clk`` pin to any sink       247.2         356.8
SS      skew                                        109.6
FF      ``clk`` pin to any sink       143.4         224.5
FF      skew                                        81.1
======  ============================  ============  ============

Without the derates the latest arrivals at SS spread over 70 ps, from
288.5 ps in the engine to 357.9 ps in channel 2. Both figures are over the
plan's spread of 50 ps inside a partition, and the SS maximum is over its
280 ps. Setup after the repair was -2.5 ps and hold +9.9 ps.

4 Routing
=========

Global routing after the tree, with a layer adjustment of 0.25 on M2 to
M5 and the clock on M4 and M5, ended with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              887737        198295           22.34%             0 /  0 /  0
   M4              845316        163689           19.36%             0 /  0 /  0
   Total          3623528        803890           22.19%             0 /  0 /  0

Repair on global-route parasitics added 272 buffers for slew and fanout,
resized 342 cells and inserted 239 hold buffers, which left setup at
-1.9 ps (TNS -4.3 ps) and hold at +9.96 ps. The ASAP7 technology LEF has no
antenna rules and the kit has no diode cell, so ``check_antennas`` found
nothing to judge (ANT-0002, 0 net violations) and no repair was run.

The first detailed route stopped 22 minutes into its first pass::

   [ERROR DRT-0255] Maze Route cannot find path of net clk in worker of
   routeBox ( 123690 0 ) ( 127680 3990 ).

The ``clk`` pin had been placed 0.048 um wide at the exact center of the
south edge, half outside the die and 18 nm off the M5 track grid, unlike
every pin that ``place_pins`` puts down. The floorplan now puts it on the
nearest M5 track, 0.024 x 0.084 um and inside the die.

The second detailed route ran on a copy of the tree database with only the
``clk`` pin moved as above, because a rebuild from the floorplan would not
have reached routing in the time left. It got past the pin and ended its
first pass with 15,464 violations, most of them end-of-line keep-outs and
shorts on M2 at cell pins::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0    824      0    205      0     99      0      4
   Metal Spacing      137    387      0    867      0    174      0     28
   Short                0   1590     45    287     13    242     11     96
   eolKeepOut           0   4305      0    664      0    448      0     15

The first pass took 34 minutes and 18 GB on four threads, after 10 minutes
of pin access. The later passes had not finished when this record was
written, so the DRC count, the final database, the GDS, the SPEF, the views
and the routed clock latencies are still missing.

5 Outputs
=========

``make channel`` builds every stage in ``build/rfe_channel`` and restarts at
the first stage whose scripts changed. After routing, ``channel_final.tcl``
adds filler (plain fillers of all three Vt flavors, 361,689 cells), writes
``final.odb``, ``final.def`` and ``final.v`` before extraction, and writes
``rfe_channel.spef`` from the kit's extraction rules. The kit has one set of
rules, so the same SPEF serves every corner. The GDS is merged by klayout
with the kit's three standard-cell libraries, and the SRAMs and register
files stay empty cells (``GDS_ALLOW_EMPTY``). The LEF abstract and the
Liberty views for slow, typical and fast are written from ``final.odb``
and the SPEF, one corner per session, from the functional constraints
without ``set_driving_cell``. ``clock_latency.txt`` holds the clock pin to
sink latency at SS and FF, each from a session with that corner alone.
These steps were tried on the tree database up to extraction, which found
nothing to extract there.

6 What was run and what is open
===============================

The runs below were made, all on four threads.

=================================  ==================================================
Run                                Result
=================================  ==================================================
Place P1 to P5 and the floorplan   P5: no overflow, WNS -31.3 ps, floorplan rules pass
rules                              on the floorplan and the placed database
Early sign-off on P5               SIGNOFF PARTIAL, lock, placement, constrained,
                                   exceptions and sdc pass
Clock tree, two trees              channel nets: skew 109.6 ps at SS, 81.1 ps at FF
Global route after the tree        no overflow, WNS -1.9 ps, hold +9.96 ps
Detailed route                     first run DRT-0255, second run still routing
=================================  ==================================================

The full sign-off run was not made, because no routed database existed in
time. The following are known to be open:

* The clock spread inside the partition is 70 ps at SS without derates and
  110 ps with them, against 50 ps in the plan. The channel trees arrive up
  to 70 ps after the engine's flops.
* The corner-turn select path (``rfe_ct_buffer``, from
  ``g_group[g].bank_select_q`` through the first-level select in the channel
  to ``u_window.input_re_q``) sets the worst setup slack at every stage. It
  runs about 130 um down a channel and up to 120 um across the band in one
  cycle.
* The register files now stand at the band corners, and the specification
  still places them beside the first FFT stage and the output registers.
* The top's frozen views predate the new pin positions of ``clk`` and the
  scan inputs.

7 Rebuild and detailed route (run R1)
=====================================

Run R1 is ``make channel`` from the floorplan on 7e96e13, with the ``clk``
pin on its M5 track (section 4), on ten threads for routing and eight
before. Placement and the tree repeat the figures of sections 1 to 3 within
a few picoseconds: after the tree, setup -1.0 ps and hold +9.99 ps; the
latency runs from 246.1 to 360.2 ps at SS (skew 114.1 ps) and from 142.8 to
228.6 ps at FF (skew 85.8 ps), with derates.

The first detailed route had given 134,245 guides to M2 and 78,905 to M3
against 14,634 to M4, and 8,450 of its 15,464 first-pass violations were
on M2 at cell pins. Three layer adjustments were tried on the earlier tree
database, ten congestion iterations each, before the route stage was
changed:

===================================  ========  ===========================
Adjustment M2 / M3 / M4 / M5         Overflow  M2 demand (against 198,295)
===================================  ========  ===========================
0.60 / 0.45 / 0.20 / 0.15            979       124,249
0.45 / 0.35 / 0.20 / 0.20            30        153,115
0.40 / 0.30 / 0.25 / 0.25            0         168,051
===================================  ========  ===========================

The route stage uses the last. On R1 the global route ended with no
overflow (M2 24.1%, M3 31.9%, M4 22.8%, M5 16.4% of the derated tracks),
and repair on its parasitics left setup at -6.47 ps (TNS -12.97 ps) and
hold at +10.0 ps, after 305 buffers for slew and fanout and 307 hold
buffers. Global and detailed routing are now separate stages
(``7_groute.odb``, ``7_route.odb``).

The detailed route converged in 1 h 41 min on ten threads (17.2 GB, peak
20.5 GB). The violations after each pass were::

   13,682  2,069  1,458  73  22  15  15  8  8  ...  8

The first pass took 17.7 min, the second 22.1 min and the third 9.5 min;
the later passes took a minute or less. The route ended after its 60th pass
with 8 violations, all of one kind::

   violation type: Metal Spacing
     srcs: inst:u_ct_buffer.g_group[1].g_bank[1].u_bank.u_ram
           net:u_ct_buffer.g_group[1].g_bank[3].u_bank.read_word[0]
     bbox = (102.6480, 133.0560) - (102.6720, 133.1040) on Layer M4

Each lies where two banks of a column abut at y = 133.056 um: the wire to
the lowest read pin of the upper bank, on M4 at the macro's west edge,
comes within the spacing of the lower bank's M4 keep-out. The router cannot
clear it, since both shapes are fixed. The cure is a gap of a few M4 tracks
between the stacked banks in the floorplan, which needs a new run from the
floorplan and was not made in this session. The wire length is 470,583 um
with 498,003 vias.

8 A repair on the routed database (stopped)
===========================================

A stage, ``flow/scripts/channel_eco.tcl``, was written to repair the failures of sign-off
R1 on the routed database: extraction, then ``repair_design``,
``repair_timing -setup`` and ``-hold`` inside an incremental global route,
legalization with every untouched cell locked, the wires of every net with a
changed pin removed, and a detailed route. Its first run stopped at the
first timing repair (RSZ-0089, no wire resistance set). In the second,
``repair_design`` inserted 201 buffers on 188 nets and resized 18 cells,
the setup repair worked on 9 endpoints and the hold repair inserted 5
buffers, and 469 nets lost their wires. The detailed route that followed
reported 687,963 violations at 30% of its first pass and held 23 GB, and
was stopped. The count points at something other than 469 rerouted nets,
for example the router treating the kept wiring as new, but the cause was
not found in this session. The stage was taken out of the flow, so
``final.odb`` is R1's routed database as it stands.

9 Rebuild from the checkout (run R2)
====================================

Run R2 is ``make channel_groute NUM_CORES=8``, ``make channel_route
NUM_CORES=10`` and ``make channel NUM_CORES=3`` on a new machine, from an
empty ``build/``, with the flow of R1 and one change: the detailed route
ends after pass 15 (``CHANNEL_DROUTE_END_ITER``), since R1 had reached its
last 8 violations at pass 7 and ran to pass 60 without clearing one.
Placement repeated R1's figures exactly; the tree and the global route came
out within a few picoseconds of them:

=====================================  ===============  ===============
Figure                                 R1               R2
=====================================  ===============  ===============
Placement setup / TNS / hold (ps)      -6.47/-20.35/    -6.47/-20.35/
                                       +0.18            +0.18
Placed design area (um^2)              29,939           29,939
Tree setup / hold (ps)                 -1.0/+9.99       -1.01/+9.87
Global route setup / TNS / hold (ps)   -6.47/-12.97/    -2.34/-4.49/
                                       +10.0            +7.30
Hold buffers at global route           307              299
Violations after passes 0, 1, 2        13,682, 2,069,   13,505, 2,255,
                                       1,458            1,519
Violations at the end                  8 (pass 60)      8 (pass 15)
Detailed route time, ten threads       1 h 41 min       1 h 08 min
Wire length (um), vias                 470,583,         470,000,
                                       498,003          498,669
Final setup / TNS / hold (ps)          -48.1/-293.4/    -46.4/-234.7/
                                       -1.1             -2.7
Latency SS, min to max (ps)            241.6 to 346.9   241.2 to 346.9
Latency FF, min to max (ps)            141.5 to 226.1   141.8 to 222.3
=====================================  ===============  ===============

The 8 violations are the same M4 spacing at y = 133.056 um where the banks
of a column abut (section 7). The final figures are the flow's own report
(``reports/8_final_timing.rpt``, OpenRCX parasitics). R1 also ran on eight
threads up to the global route; why the tree stage came out a few
picoseconds apart was not looked into, so R2 counts as a new run and not as
a copy of R1.

10 Run R3 with five fixes
=========================

Five changes aimed at R2's failing sign-off items were built on a branch
(``channel-r2``) and taken to global route on R1's placement before this
run: a gap of ten M4 tracks between the stacked banks of a column
(routing), M5 strap pairs centred in every bank channel (ir), a channel
tree without sink clusters and with the SRAM clock pins on buffers of
their own (clocks, the corner-turn read), scan chains that start and end
at the channel mouth with the flow SDC timing the scan ports (shift
setup), and repair at global route with margins of 35% on slew, 40 ps on
setup and 20 ps on hold (slew, hold). Run R3 built them from R2's
synthesis in a build folder of its own, on eight threads up to the
detailed route and three after it.

The global-route stage did not end twice. Its log stopped at the first
line of repair_design's table, which read as a stalled slew repair, and
the slew margin was taken out for a second attempt; a stack trace of that
attempt (gdb, 20 and 50 minutes in) showed the time spent in hold repair
instead, where each hold buffer reroutes its nets incrementally, and the
stage's log is buffered until the end. The attempts ran 77 and 51 minutes
and were stopped. The third attempt kept the slew and setup margins and
went back to R2's hold margin of 10 ps; it ended in 21 minutes, with 940
slew buffers, setup repaired to +32.9 ps against its 40 ps margin, and 18
hold buffers for 405 endpoints.

==================================  ================  ================
Figure                              R2                R3
==================================  ================  ================
Placement setup / TNS / hold (ps)   -6.47/-20.35/     -8.77/-46.24/
                                    +0.18             +2.28
Tree setup / hold (ps)              -1.01/+9.87       +0.08/+9.73
Violations after passes 0, 1, 2     13,505, 2,255,    13,210, 2,129,
                                    1,519             1,476
Violations at the end               8 (pass 15)       0 (pass 6)
Detailed route time                 1 h 08 min, ten   56 min, eight
                                    threads           threads
Final setup / TNS / hold (ps)       -46.4/-234.7/     -14.3/-105.1/
                                    -2.7              +4.3
Slew misses in the final report     437               0
Latency SS, min to max (ps)         241.2 to 346.9    224.9 to 363.3
Latency FF, min to max (ps)         141.8 to 222.3    138.2 to 230.1
==================================  ================  ================

The final figures are the flow's own report (``reports/8_final_timing.rpt``
and ``8_final_electrical.rpt``, OpenRCX parasitics). The bank gap cleared
the 8 M4 violations, and the route ended clean after pass 6. The clock
spread grew from 105.7 to 138.4 ps at SS: the banks now lead their
channels (SRAM clock pins 258.4 to 334.6 ps) by design, and the latest
sinks are bank input registers.

The checks that R2 failed were then run on R3 alone, in the branch's
checkout, each ``signoff run signoff/rfe_channel.toml --only GROUP -j 2``
with its own output folder (timing 14 min, routing 10 min, power and ir
31 min); no full sign-off run of R3 was made::

   FAIL  routing      5 of 6 items passed
         fail pending/*: nothing fails under the pending row rfe_channel:routing
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row rfe_channel:electrical
   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.012276 ns, smp_data[6] to smp_data_q[6]$_DFF_P_/D;
         13 of 18302 endpoints miss
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row rfe_channel:clocks
   FAIL  ir           2 of 3 items passed (VDD 0.340%, VSS 0.313%, at most 0.5)
         fail pending/*: nothing fails under the pending row rfe_channel:ir
   PASS  power        4 of 4 items passed (109.0 mW at TT)
   PASS  parasitics, corners, exceptions, constrained, sdc

Each FAIL is R2's pending row, which R3 no longer needs: routing,
electrical, clocks and ir pass on R3 itself. The one miss left is setup
by 12.3 ps at SS from the sample input port smp_data[6] (13 endpoints);
hold passes in both modes (+5.9 ps), and so does shift. The function and
logic checks, lvs, drc and the rest were not run on R3.
