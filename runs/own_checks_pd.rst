.. ---------------------------------------------------------------------------
.. own_checks_pd.rst  Flat timing and cell checks on the placed levels
.. ---------------------------------------------------------------------------

=======================================================
Run record: flat timing and cell checks, placed levels
=======================================================

1 Checks
========

Four targets of the requirements are not measured by sign-off, and the
scripts in ``flow/checks/`` measure them. Each prints one line per level or
corner with the figure, the limit and a verdict, and exits with status 1 on
a failure or when an input, a netlist section or a report section is
missing. The make targets are in ``flow/checks/checks.mk``. The table lists
them.

=====================  ==========================  ============================================  ===============
Target                 Script                      Figure                                        Limit
=====================  ==========================  ============================================  ===============
``flat_timing``        ``flat_timing.tcl``         ``clk`` insertion delay, SS and FF            595 ps
                                                   ``clk`` skew over all sinks of both levels    100 ps
                                                   hold across a partition boundary, SS and FF   0 ps
                                                   setup WNS at SS                               0 ps
``hold_buffer_share``  ``hold_buffer_share.tcl``   hold cells over logic cell area, per level    under 10%
``slvt_share``         ``slvt_share.tcl``          SLVT cells over logic cells, per level and    28%
                                                   over the design
``utilization``        ``utilization.tcl``         standard-cell area over the core free of      54% (partition)
                                                   macros and hard blockages, per level
=====================  ==========================  ============================================  ===============

Flat timing links the top's final netlist with the partition's final netlist
as a module in each of ``u_channel0`` to ``u_channel7``. It reads the top's
SPEF at the top and the partition's SPEF at each instance (``read_spef
-path``), the kit's Liberty of one corner and the SRAMs' typical views, and
``constraints/rfe_top_func.sdc`` with propagated clocks, in one ``sta``
session per corner. The netlists and SPEF are the ones that sign-off writes
for each level. A sink is every register or SRAM clock pin of ``clk``, and
its latency is the late arrival of its active edge from the ``clk`` port,
with the SDC's derates. Skew is the largest minus the smallest latency at
one corner. Boundary hold is the worst hold path of every endpoint that a
path through a pin of a partition instance reaches. The latency of every
sink is written to ``flat_CORNER_latency.tsv``.

The cell checks read any stage's database of both levels. A logic cell is a
standard cell with a signal pin, which leaves out taps, fill and decap. Hold
cells are the resizer's buffers (named ``holdN``) and the kit's delay cells
(``HBn``). The design's SLVT share counts the partition once for each of its
eight instances. Utilization counts taps with the cells. The specification's
54% counts cells and macros over the partition core, and the script applies
it as a ceiling on the free-area figure, with the figure of the
specification's definition printed beside it. The top has no utilization
target, and its line carries no verdict.

2 Inputs
========

Copies of the partition's placed database (partition run 3 in the run
table) and the top's placed database (top run 5, ``build/top_run5``) were
taken into ``build/pdcheck/inputs`` before any run. Neither has a clock
tree, hold repair or routing, and no SPEF exists for either level.

3 Cell checks on the placed databases
=====================================

The three cell checks were run through make on the copies::

   make hold_buffer_share slvt_share utilization \
     CHECK_CHANNEL_DB=build/pdcheck/inputs/rfe_channel_5_place.odb \
     CHECK_TOP_DB=build/pdcheck/inputs/rfe_top_4_place.odb

Each took 2 to 4 s. Their output was as follows::

   PASS  rfe_channel  hold cells  0.00% of cell area  limit under 10.0%  (0 cells, 0.0 of 6632.4 um2)
   PASS  rfe_top      hold cells  0.00% of cell area  limit under 10.0%  (0 cells, 0.0 of 7792.3 um2)
   PASS  rfe_channel  SLVT   7.9% of cells  limit 28.0%  (3451 of 43474)
   PASS  rfe_top      SLVT  22.7% of cells  limit 28.0%  (9158 of 40261)
   PASS  design       SLVT   9.5% of cells  limit 28.0%  (36766 of 388053, 8 partitions and the top)
   PASS  rfe_channel  utilization  22.3%  limit  54.0%  (cells 6825.6 of 30644.4 um2, with macros 55.6% of core)
         rfe_top      utilization   9.2%  no target    (cells 7944.9 of 86112.5 um2, with macros 85.1% of core)

Hold repair has not run at either level yet, so the hold figures say only
that the count works. The partition's cells and macros fill 55.6% of its
core after placement, against 54.0% at the floorplan.

4 Flat timing on estimated parasitics
=====================================

With no SPEF, ``make flat_timing`` stops at once at both corners::

   FAIL  no top SPEF (FLAT_TOP_SPEF=build/signoff/rfe_top/parasitics/SS.spef)
   FAIL  no top SPEF (FLAT_TOP_SPEF=build/signoff/rfe_top/parasitics/FF.spef)
   make: *** [flow/checks/checks.mk:39: flat_timing] Error 1

This was run with the netlists written from the placed copies. With the
default netlists it stops one step earlier, at the missing top netlist.

``make flat_timing_estimate`` exercises the rest of the script. It writes each
level's netlist and a SPEF estimated from placement (``estimate_parasitics
-placement``, clock wires on M5) and runs the same script, which then marks
every figure as an estimate and prints ``met`` or ``MISS`` in place of a
verdict. The figures are meaningless for the design. Without a clock tree,
``clk`` drives about 9,000 top sinks and the partitions' pins on one net, so
the slews run far off the Liberty tables. The run shows that every sink of
both levels is found and timed, and that paths across the boundaries are
found in both directions. It was run on the same copies::

   make flat_timing_estimate \
     CHECK_CHANNEL_DB=build/pdcheck/inputs/rfe_channel_5_place.odb \
     CHECK_TOP_DB=build/pdcheck/inputs/rfe_top_4_place.odb

Its output at SS ended as follows::

   u_channel7     7952     18   239138.9   418997.4  (estimate)
   Hold into the top          689 endpoints, worst -97980.3 ps  (estimate)
   Hold into the partitions  1056 endpoints, worst -200616.4 ps  (estimate)
   MISS  insertion delay    SS 418997.4 ps  limit  595.0 ps  (estimate)
   MISS  clock skew         SS 251870.7 ps  limit  100.0 ps  (estimate)
   MISS  boundary hold      SS -200616.4 ps  limit    0.0 ps  (1745 endpoints, 1454 below 0)  (estimate)
   MISS  setup WNS          SS -266289.9 ps  limit    0.0 ps  (estimate)
   Estimated parasitics: no figure above is a sign-off result

At FF the verdict lines read::

   MISS  insertion delay    FF 275958.3 ps  limit  595.0 ps  (estimate)
   MISS  clock skew         FF  99847.3 ps  limit  100.0 ps  (estimate)
   MISS  boundary hold      FF -141856.9 ps  limit    0.0 ps  (1745 endpoints, 1495 below 0)  (estimate)

Each placement holds 7,952 sinks, 18 of them SRAM clock pins, and the top
9,076 in the ``clk`` domain. The worst boundary hold paths end on scan inputs
of the partitions' FFT delay lines. The runtime of each step is given below
(elapsed time from the start of the session, at about 388,000 logic cells).

===========================================  =========  =========
Step                                         SS (s)     FF (s)
===========================================  =========  =========
Libraries and netlists linked                14         14
Parasitics read (top and eight partitions)   53         50
SDC read and full timing search              485        391
Latency of 72,692 sinks                      503        402
Hold paths across the boundaries             608        461
Setup WNS and reports                        764        511
===========================================  =========  =========

The whole target took 1,307 s, with 6.0 GB at its peak. An earlier run of
the same steps took 514 s at SS on the same shared machine. A corner thus
takes 8 to 13 minutes, against the two minutes at
160,000 cells that the sign-off tool's notes give. Most of it is the SDC,
whose mean-arrival reference visits every register clock pin once for each
of the four clocks.

5 Faults found on the way
=========================

One run stopped after the SDC::

   FAIL  72692 sinks without a clk arrival, first g_spine[0].u_spine_cmd/cmd_chirp_q[0]$_DFF_P_/CLK

``set_propagated_clock`` after the SDC had cleared the arrivals, and ``sta``
reads a pin's arrival only from a finished search. A full search
(``worst_slack -max``) now runs before the pins are read. The check of
unannotated nets had stopped earlier on top-level ports in the same list
(``Error 100: unsupported object type Port``), and ports are now looked up
through their pins. The table gives the figures before and after.

=========================================  ===============  ===============
Item                                       Before           After
=========================================  ===============  ===============
Sinks with a ``clk`` arrival               0 of 72,692      72,692 of 72,692
Unannotated drivers judged                 stopped at a     279, none with
                                           port             a load
=========================================  ===============  ===============

6 Runs on bad input
===================

Each check was run once on an input that must fail. The partition copies
were changed in scratch sessions that are not part of the repository. Every
run exited with status 1 (make with 2). The runs are listed below.

===================  ==================================================  ==============================================
Check                Bad input                                           Result
===================  ==================================================  ==============================================
hold_buffer_share    partition after ``repair_timing -hold`` with a      ``FAIL rfe_channel hold cells 14.56% of cell
                     150 ps margin (11,076 ``HB4xp67`` and one           area`` (11,077 cells, 1,130.5 of 7,762.9 um2)
                     ``BUFx2``, all named ``holdN``)
slvt_share           partition with every RVT cell swapped to its SLVT   ``FAIL rfe_channel SLVT 73.3%``,
                     twin (28,407 cells)                                 ``FAIL design SLVT 68.0%``
utilization          partition with a hard placement blockage over the   ``FAIL rfe_channel utilization 102.9%``
                     west 200 um of the core
flat_timing          no SPEF (section 4)                                 ``FAIL no top SPEF``
flat_timing          top netlist given as the partition netlist, so      ``FAIL 0 partition instances linked from the
                     ``rfe_channel`` links as an empty box               netlist, 8 expected``
all cell checks      no ``final.odb`` (the make defaults)                ``FAIL rfe_channel: no database at
                                                                         build/rfe_channel/final.odb``
cell checks          a netlist, a missing path, an unset variable and    ``cannot be read``, ``no database``,
                     the two databases swapped                           ``names no database``, ``holds rfe_top``
===================  ==================================================  ==============================================

7 Not run and open
==================

Flat timing on extracted parasitics is recorded in section 8. No figure in
section 4 bears on the design. The utilization rule compares the free-area figure with
a target that the specification states for cells and macros together, so it
is a loose bound on the placed partition.

8 Flat timing on the routed levels
==================================

``make flat_timing`` ran on the netlists and SPEF that the full sign-off
runs wrote for partition run R1 and top run 10 (``runs/signoff_runs.rst``,
sections 2 and 3), in 579 s at SS and 927 s at FF on two threads. Every
loaded net of both levels had parasitics, so the join of the extractor's
SPEF at the partition pins held. The verdicts::

   FAIL  insertion delay    SS    686.5 ps  limit  595.0 ps
   FAIL  clock skew         SS    172.7 ps  limit  100.0 ps
   PASS  boundary hold      SS    100.5 ps  limit    0.0 ps  (1745 endpoints, 0 below 0)
   FAIL  setup WNS          SS   -169.2 ps  limit    0.0 ps
   PASS  insertion delay    FF    511.0 ps  limit  595.0 ps
   FAIL  clock skew         FF    154.2 ps  limit  100.0 ps
   PASS  boundary hold      FF     31.8 ps  limit    0.0 ps  (1745 endpoints, 0 below 0)

The table gives the clock arrival of each group of sinks.

==========  ======  =====  ===================  ===================
Group       Sinks   SRAMs  SS, min - max (ps)   FF, min - max (ps)
==========  ======  =====  ===================  ===================
top         9,355   0      513.8 - 681.7        356.8 - 499.1
u_channel0  7,952   18     557.0 - 651.2        383.9 - 478.0
u_channel1  7,952   18     588.3 - 686.5        411.7 - 511.0
u_channel2  7,952   18     563.8 - 659.4        390.3 - 486.1
u_channel3  7,952   18     550.3 - 642.1        375.5 - 468.0
u_channel4  7,952   18     557.1 - 651.4        384.0 - 478.2
u_channel5  7,952   18     572.4 - 668.7        397.8 - 494.8
u_channel6  7,952   18     567.5 - 663.2        393.8 - 490.1
u_channel7  7,952   18     553.0 - 645.0        378.2 - 471.0
==========  ======  =====  ===================  ===================

The latest sinks are the corner-turn bank registers of ``u_channel1``,
whose clock pin arrives latest of the eight after the route (section 9 of
``runs/top_route.rst``), behind the partition's own 105 ps spread. The
earliest are the east port's skid registers at the top. Insertion at SS and
skew at both corners fail because of what the two routes left: the 32 ps
spread of the partition pins, the 105 ps spread inside the partition and the
late window-table tap at the top. Hold across the
boundaries has 689 endpoints into the top (worst +212.6 ps at SS, +71.0 ps
at FF) and 1,056 into the partitions (worst +100.5 ps at SS, +31.8 ps at
FF, at ``u_channel1/cmd_chirp_q[0]``). The worst setup path is the window
table's read at the top (-169.2 ps), as in the final stage's own report.

9 Routed levels again: top run 12 and partition R2
==================================================

The cell checks ran through make on the final databases of partition R2
and top run 12 (``make hold_buffer_share slvt_share utilization``)::

   PASS  rfe_channel  hold cells  2.05% of cell area  limit under 10.0%  (2003 cells, 146.0 of 7123.2 um2)
   PASS  rfe_top      hold cells  4.95% of cell area  limit under 10.0%  (6177 cells, 450.3 of 9101.8 um2)
   PASS  rfe_channel  SLVT   8.5% of cells  limit 28.0%  (3949 of 46691)
   PASS  rfe_top      SLVT  18.7% of cells  limit 28.0%  (9362 of 50101)
   PASS  design       SLVT   9.7% of cells  limit 28.0%  (40954 of 423629, 8 partitions and the top)
   PASS  rfe_channel  utilization  23.8%  limit  54.0%  (cells 7305.0 of 30644.4 um2, with macros 56.5% of core)

``make flat_timing NUM_CORES=2`` then read the netlists and SPEF that the
sign-off runs of R2 (section 4 of ``runs/signoff_runs.rst``) and of top run
12 (section 5) wrote, beside those runs, and took about 34 minutes for both
corners. The verdicts::

   FAIL  insertion delay    SS    644.4 ps  limit  595.0 ps
   FAIL  clock skew         SS    147.6 ps  limit  100.0 ps
   PASS  boundary hold      SS     94.5 ps  limit    0.0 ps  (1745 endpoints, 0 below 0)
   FAIL  setup WNS          SS    -80.0 ps  limit    0.0 ps
   PASS  insertion delay    FF    467.2 ps  limit  595.0 ps
   FAIL  clock skew         FF    126.4 ps  limit  100.0 ps
   PASS  boundary hold      FF     31.7 ps  limit    0.0 ps  (1745 endpoints, 0 below 0)

==========  ======  =====  ===================  ===================
Group       Sinks   SRAMs  SS, min - max (ps)   FF, min - max (ps)
==========  ======  =====  ===================  ===================
top         9,355   0      496.8 - 591.1        340.8 - 419.6
u_channel0  7,952   18     550.4 - 643.2        377.9 - 466.3
u_channel1  7,952   18     551.9 - 644.4        378.8 - 467.2
u_channel2  7,952   18     537.9 - 628.5        365.7 - 451.8
u_channel3  7,952   18     547.5 - 638.2        372.9 - 459.8
u_channel4  7,952   18     550.1 - 642.8        377.6 - 466.0
u_channel5  7,952   18     547.5 - 639.6        374.7 - 462.6
u_channel6  7,952   18     542.2 - 633.2        369.9 - 456.5
u_channel7  7,952   18     547.9 - 638.6        373.2 - 460.1
==========  ======  =====  ===================  ===================

Against run 10 with R1 (section 8), insertion at SS fell from 686.5 to
644.4 ps and skew from 172.7 to 147.6 ps (154.2 to 126.4 ps at FF): the
eight partitions' earliest sinks now lie within 14 ps of each other at SS
(38 ps in run 10), and the window table's tap no longer arrives late.
What is left is mostly the partition's own spread of about 93 ps between
its engine band and its corner-turn bank registers (the latest sinks, ``u_ct_buffer.g_group[2]`` bank enable and
write registers), with the top's registers 496.8 to 591.1 ps in between.
Hold across the boundaries passes: 689 endpoints into the top (worst
+237.5 ps at SS) and 1,056 into the partitions (worst +94.5 ps at SS,
+31.7 ps at FF; into the top +91.8 ps at FF). The setup WNS is the window table's read, as in the final
stage's report.

10 Top IR drop with the partitions' current spread (top run 12)
===============================================================

The sign-off ir check of top run 12 reads 6.90% on VDD and 7.45% on VSS,
the worst nodes the partitions themselves (``runs/signoff_runs.rst``,
section 6). Its current file shows each partition's 151 mA leaving the
grid at the middle of each of the partition's M5 supply straps, that is
along one row through the partition's centre. ``make top_ir_spread``
(``flow/checks/top_ir_spread.tcl``, on 21687bd) stands in for it: in a
copy of the top's database it replaces the eight partitions by a master
of the same outline whose supply straps are cut into pieces of
``IR_SEGMENT`` um, gives each the 105.911 mW of partition sign-off R2,
feeds the grid at the 1,680 bump points of ``signoff/rfe_top_bumps.toml``
on M9, and judges the worst node against the top's 1.5%. Sheet and via
resistances are the platform's setRC.tcl values, which equal those of the
sign-off check on M1 to M7; M8 and M9 take the flow's final-stage values.
The top's own cells (12.5 mW of the 859.7 mW) carry no power in it.

Both runs read the routed database of top run 12, each on one thread::

   IR_SEGMENT=300 (straps uncut, the sign-off check's model), VDD only
   FAIL  VDD: worst drop 47.82 mV (6.832%, limit 1.50%) at u_channel4 (134.3400, 115.5600)

   IR_SEGMENT=10.8 (the pitch of the top's M6 straps)
   PASS  VDD: worst drop 4.11 mV (0.587%, limit 1.50%) at u_channel3; worst partition 4.11 mV
   PASS  VSS: worst drop 4.10 mV (0.586%, limit 1.50%) at u_channel3; worst partition 4.10 mV

With uncut straps the check gives the sign-off check's figure within
0.5 mV (48.3 mV there), so the drop that sign-off reports is the
resistance of the partition's straps between the top's M6 straps and the
one row where the current is taken out. With the current spread along the
straps, as the partition's cells draw it, the top's grid drops 4.11 mV on
VDD, inside its 1.5% share; the partition's own run adds its 0.81%. The
failing run is also the check's own fail case: the same script on the same
database fails when the current is concentrated.
