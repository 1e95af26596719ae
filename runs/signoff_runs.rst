.. ---------------------------------------------------------------------------
.. signoff_runs.rst  Full sign-off runs of both levels
.. ---------------------------------------------------------------------------

=========================
Full sign-off runs
=========================

Each section is one ``signoff run`` without ``--only``, on the layout that
it names, with both modes (``func`` and ``shift``) of the configuration.
The verdict lines and figures are copied from the run's output; the full
report is ``build/signoff/NAME/report.json`` of that run, which is not
committed.

1 Partition, run R1
===================

``make signoff_channel`` with the flow of b0a1815 (run R1, see
``runs/partition_route.rst``, section 7), on eight cores, 51 minutes. The
layout is ``build/rfe_channel/final.odb`` and ``final.gds`` with the 8
router violations left by the detailed route. Verdict::

   SIGNOFF FAIL rfe_channel (not signed off): 22 passed; failed: routing,
   ir, slack, clocks, electrical, record; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults

Passed: lock, size, structure, design, equiv, parasitics, placement,
corners, crossings, coverage, lvs, grid, bench, exceptions, constrained,
sdc, macros, power, gatesim, rtl, drc and mutants. The drc check ran the
deck on 115 of the die's 572 windows (its own sampling) and found no
violation; the LVS check traced metal and vias to the cells' pins, since
the kit has no LVS deck, and took the SRAMs as their LEF pins.

The failing items::

   routing   rules/Metal_Spacing/M4: 8, each where two banks of a column abut
   ir        drop/VDD 0.80771 % (at most 0.5), 5.65 mV at clkbuf_leaf_7_bank_channel3_clock
             drop/VSS 0.64057 % (at most 0.5), 4.48 mV at clkbuf_leaf_4_bank_channel2_clock
   slack     setup/func/SS -0.048145 ns, u_ct_buffer.g_group[3].g_bank[3].u_bank.u_ram/rd_out[57]
             to u_window.input_im_q[9]; 16 of 18302 endpoints miss, by 0.2939 ns in all
             hold/func/FF -0.001096 ns, u_engine.u_stage2.line_im[0][148] to line_im[0][30]/SI
             setup/shift/SS -0.055302 ns, scan_in[20] to a bank write-word register's SI
             output_setup/shift/SS -0.006808 ns, to scan_out[13]
   clocks    slew/TT 115.62 ps (at most 60), 80 of 7970 clock pins over
   electrical slew/SS 393 pins over 0.32 ns, worst 0.416 ns at bank write-word registers
   record    runs/signoff.csv has no row for rfe_channel (run without --record)

Main figures of the run:

==============================  ====================
Figure                          Value
==============================  ====================
Setup slack (worst of modes)    -55.3 ps (shift, SS)
Setup slack, func at SS         -48.1 ps
Hold slack (worst)              -1.1 ps at FF
Clock latency at SS             285.7 ps
Clock skew                      60.8 ps
Clock slew at TT                115.6 ps
Power (TT)                      105.9 mW, of it 91.4 mW in the SRAMs
IR drop, static                 0.81% (5.65 mV)
Utilization                     56.5%
Placed cells                    46,693
Wire length                     470,583 um, 498,003 vias
Router violations               8
DRC violations                  0 (115 of 572 windows)
Bench read-out cycles           16,826
==============================  ====================

The SRAM views are typical only, so paths through the macros and the power
and IR figures are estimates, as the run notes.

2 Partition, run R1 again, recorded
===================================

The same layout was judged again with ``--record`` (``signoff run
signoff/rfe_channel.toml -j 3 --record``), on three cores beside the top's
detailed route, in 1 h 53 min. Every figure above came out the same, and the
open items matched their pending rows, so the run ended::

   SIGNOFF FAIL rfe_channel (not signed off): 22 passed; failed: record;
   open: routing, ir, slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, goals, faults

The record check wrote the run's 14 figures to ``runs/signoff.csv`` and
failed only because the pending list still held a row for the missing
record::

   fail pending/*: nothing fails under the pending row rfe_channel:record: remove the row

That row was removed.

3 Top, run 10 (not finished)
============================

The first full run on top run 10 (``signoff run signoff/rfe_top.toml -j 8``)
passed lock, size, design, structure, bench, equiv, coverage, rtl,
placement, gatesim, crossings, mutants, grid and macros, and wrote the
netlist and parasitics that flat timing later read
(``runs/own_checks_pd.rst``, section 8). Its drc check samples 1,082 of the
die's 5,355 windows of 10 um; each window took about 20 minutes of one core,
and 53 to 56 were done after about 40 minutes, which puts the check at
about 14 hours on eight cores. The run was stopped there. A second run
without the drc check (``--only function,logic,timing,layout,project,lvs``)
had passed mutants and grid when the machine stopped, and left no report.
Neither run gave a verdict.

4 Partition, run R2
===================

``signoff run signoff/rfe_channel.toml -j 3`` on partition run R2
(``runs/partition_route.rst``, section 9), on three cores beside the top's
detailed route and sign-off, in 2 h 20 min. Verdict::

   SIGNOFF OPEN rfe_channel (not signed off): 23 passed; open: routing, ir,
   slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults

Every failing item stands in ``signoff/pending``, whose rows now give R2's
figures. The record check compared the run with R1's row of
``runs/signoff.csv`` and passed all 16 items. The drc check ran the deck on
115 of the die's 572 windows and found no violation; the mutants check
caught 30 of 30 and 18 of 20 (survivors 99 and 106, see
``runs/mutants.rst``). The failing items::

   routing   rules/Metal_Spacing/M4: 8, where two banks of a column abut
   ir        drop/VDD 0.81257 % (at most 0.5), 5.69 mV at clkbuf_leaf_7_bank_channel3_clock
             drop/VSS 0.644 % (at most 0.5), 4.51 mV at clkbuf_leaf_4_bank_channel2_clock
   slack     setup/func/SS -0.046381 ns, u_ct_buffer.g_group[3].g_bank[3].u_bank.u_ram/rd_out[57]
             to u_window.input_im_q[9]; 16 of 18302 endpoints miss, by 0.2354 ns in all
             hold/func/SS and hold/shift/SS -0.00357 ns, scan_in[6] to
             u_engine.u_stage4.line_im[0][78]/SI
             setup/shift/SS -0.03672 ns, scan_in[20] to a bank write-word register's SI
             output_setup/shift/SS -0.057127 ns, to scan_out[13]
   clocks    slew/TT 116.49 ps (at most 60), 75 of 7970 clock pins over
   electrical slew/SS 437 pins over 0.32 ns, worst 0.4099 ns at bank write-word registers

==============================  ====================  ====================
Figure                          R1                    R2
==============================  ====================  ====================
Setup slack (worst of modes)    -55.3 ps (shift, SS)  -57.1 ps (shift, SS)
Setup slack, func at SS         -48.1 ps              -46.4 ps
Hold slack (worst)              -1.1 ps at FF         -3.6 ps at SS
Clock latency at SS             285.7 ps              284.0 ps
Clock skew                      60.8 ps               61.1 ps
Clock slew at TT                115.6 ps              116.5 ps
Power (TT)                      105.9 mW              105.9 mW
IR drop, static                 0.81% (5.65 mV)       0.81% (5.69 mV)
Utilization                     56.5%                 56.5%
Placed cells                    46,693                46,691
Wire length                     470,583 um            470,001 um
Router violations               8                     8
DRC violations                  0 (115 of 572)        0 (115 of 572)
==============================  ====================  ====================

5 Top, run 12 (without the drc check)
=====================================

The top's run was split in two, each with its own output folder. The checks
that read only the RTL ran first, while the partition was placed
(``signoff run signoff/rfe_top.toml --only lock,design,bench,coverage,mutants
-j 4``, on a422fcc, in about 15 minutes)::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed (the runs took 52 s in all)
   PASS  coverage     3 of 3 items passed (lines 99.81%, branches 99.80%)
   PASS  mutants      2 of 2 items passed (29 of 30, 20 of 20; survivor 17,
                      the spine read request stuck at 1, see runs/mutants.rst)

The rest of the run, on the routed top of run 12 with the views and GDS of
partition R2 (``--only gatesim,logic,timing,layout,lvs,project -j 12
--record``), started once the top's GDS was merged.
It had reported these checks when the session had to end, about 1 h 40 min in::

   PASS  lock, size, structure, equiv, rtl, gatesim, grid, placement, macros
   FAIL  lvs    6 of 7 items passed, 4299 s
         fail shorts: 272 shorts: VDD to VSS to center_mag_value[152] to
         center_mag_value[45], fanout_leaf_net_976 to fanout_leaf_net_982 ...
         note: asap7 has no LVS deck: the GDS's metal and vias were traced
         to the cells' pins, and no device was extracted

The shorts are those that the two bounded route passes left (756
violations of kind Short after pass 1, section 11 of
``runs/top_route.rst``). The timing checks (corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions), routing, power, ir,
crossings and the project checks had not reported. A session's runs end
with it, so this run gives no verdict and writes no record row; the top
still has no complete sign-off report. Its figures in the README come from
the flow's final stage and from flat timing until such a run is made.

6 Top, run 12, split into parallel runs (without the drc check)
================================================================

The sign-off command's own process works mostly on one core, and the run
of section 5 had not ended after 1 h 40 min. The top's checks were
therefore run again on the same layout (top run 12 with the views and GDS
of partition R2, unchanged since section 5) as several ``signoff run
signoff/rfe_top.toml --only GROUPS --record`` runs side by side, each with
its own ``--out`` folder, on 8d33807 and its successors named below. Every
check of the configuration ran in one of them except drc (section 3). The
runs were started together on a machine of 15 cores and 47 GB; two of the
first six were killed by the kernel for want of memory (the lvs run's
own process at 19 GB, and one strip of the routing check at 11 GB) and
were run again, alone or beside fewer runs. A killed run is not counted
below.

=======================================================  ============  ==========
``--only``                                               commit        time
=======================================================  ============  ==========
design, coverage, mutants, gatesim, size, equiv, rtl,    8d33807       1 h 00 min
structure, placement, macros, grid
bench, project                                           8d33807       4 min
power, ir                                                8d33807       1 h 15 min
lvs (second run, ``-j 1``)                               8d33807       31 min
routing (second run, ``-j 1``)                           8d33807       2 h 01 min
timing (fourth run)                                      52a684f       1 h 09 min
crossings (fifth run)                                    52a684f       6 min      
=======================================================  ============  ==========

The timing and crossings checks were run again after fixes to the
constraints and the configuration that their first runs called for; the
layout stayed that of top run 12 throughout:

- The first timing run (8d33807) missed shift setup by 4.97 ns from
  scan_in[25] and output setup by 4.40 ns at scan_out[29]: the SDCs timed
  every scan port against clk, while the top's chains 25 to 30 hold lane
  clock flops, so those ports fell under the one-cycle bound between clk
  and the lane clocks; in the functional mode the constrained check found
  no bound on them. d8dca95 and 0d15aab time each of those ports against
  its chain's clock.
- The second (0d15aab) passed shift setup at the scan inputs and still
  missed output setup by 4.40 ns at scan_out[207]: each partition's last
  chain holds its ring_clk flops. 0826252 times those eight chains' ports
  against ring_clk. That commit was made while the second run was still
  going, and the run's exceptions check, which reads the SDC files at its
  end, then failed 7 reasons and 20 paths at shifted line numbers; its
  exceptions result is void. A third run on 0826252 was stopped. Writing
  the delays as plain commands instead (every scan port on clk, then the
  other chains' ports again) does not serve: a delay from
  at_mean_arrival has a reference pin, which OpenSTA cannot replace, and
  a crossings run on that form stopped at the second delay on
  scan_in[25]. The form of 0826252 stands.
- The third crossings run (0826252) failed the configuration's static
  entry from any clock into scan_out, which no longer matched a crossing;
  52a684f removed the entry, and the fourth and fifth runs passed.

Together they give one verdict line for each check::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed (read-out 16,826 cycles)
   PASS  coverage     3 of 3 items passed (lines 99.81%, branches 99.80%)
   PASS  mutants      2 of 2 items passed (29 of 30, 20 of 20; survivor 17)
   PASS  gatesim      18 of 18 items passed
   PASS  size         2 of 2 items passed (37,515 cells at synthesis)
   PASS  equiv        6 of 6 items passed (compared with scan_en = 0)
   PASS  rtl          6 of 6 items passed (compared with scan_en = 0)
   PASS  structure    6 of 6 items passed
   PASS  crossings    13 of 13 items passed (2,513 crossings)
   PASS  placement    4 of 4 items passed (50,101 cells placed)
   PASS  macros       7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  power        6 of 6 items passed (859.7 mW at TT, 847.2 mW of it
                      the eight partitions at their own run's 105.9 mW)
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 6.8989 % (at most 1.5), 48.3 mV at u_channel4
         fail drop/VSS: 7.4457 % (at most 1.5), 52.1 mV at u_channel7
   OPEN  lvs          6 of 7 items passed (272 shorts, pending rfe_top:lvs)
   FAIL  routing      4 of 31 items passed (below)
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   FAIL  slack        20 of 30 items passed (below)
   OPEN  electrical   7 of 13 items passed (290 pins over the 320 ps
                      slew at SS, 131 at TT, 130 at FF, worst 530.4 ps)
   OPEN  clocks       26 of 28 items passed (clock slew at TT)
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed (44 exceptions)
   PASS  sdc          25 of 25 items passed
   OPEN  levels       0 of 1 items passed (the partition's run is OPEN)
   PASS  goals        1 of 1 items passed
   N/A   rebuilt, faults, frozen, antenna
   NOT RUN  drc (section 3)

Static drop at the top. The ir check feeds the grid at the 1,680 source
points of ``signoff/rfe_top_bumps.toml`` and counts each partition with
the 105.9 mW of its own run (151 mA at 0.7 V). Its average drop on VDD is
0.76 mV; the worst nodes are the eight partitions themselves, 35 to 48 mV
down, the four of the south row the worst. The worst top cell, 11.5 mV
down (1.6%), is a filler at the west edge of u_channel3 beside that
partition's centre row. The current file that the check wrote
(``ir/VDD.current.csv``) shows where the partition's current goes: within
u_channel4 all 151 mA passes the 920 vias between the top's M6 straps and
the partition's M5 pin straps, and then runs along each of the 46 M5 pin
straps, 2 to 3 mA a strap, to the one row through the partition's centre
(y = 115.56 um), where the solver takes it out. Inside the partition the
same current is drawn by cells over its whole area, and its own run reads
0.81%. The top's figure is thus mostly the resistance of 0.12 um M5 pin
strap (about 3.9 ohm/um) between the nearest M6 strap and that row, a
model of the partition that the check does not let the project change.
The item stands in ``signoff/pending`` with a reason that starts with
``tool:``. The own check ``make top_ir_spread`` stands in for it
(``runs/own_checks_pd.rst``, section 10): with the partitions' straps
uncut it reads 47.8 mV on VDD, as the ir check does, and with the current
spread along them 4.11 mV (0.59%) on VDD and 4.10 mV on VSS.

Routing at the top. The routing check read 0 opens among 51,306 signal
nets, nothing above M7, and 5,121 rule markers with 686 shorted net pairs,
all but four in the spine between the partition rows (y = 222 to 285 um)
and the other four at the north edge by the ports, where the two bounded
route passes stopped (section 11 of ``runs/top_route.rst``)::

   Lef58EolKeepOut        M2 1,705   M3 434   M4 401   M5 60
   Metal_Spacing          M1 20   M2 115   M3 610   M4 94   M5 12
   Short                  M2 397   M3 212   M4 114   M5 11
   Lef58SpacingEndOfLine  M2 406   M3 134   M4 78   M5 12
   Lef58CutSpacingTable   V3 144   V4 69   V5 4
   Cut_Short              V2 19   V3 3   V4 1
   Rect_Only              M3 30   M4 6   M5 30

The lvs check traced the same 272 shorts as in section 5.

Timing at the top (fourth run, on 52a684f). In the functional mode the
window table's read misses setup by 80.0 ps at SS (36 endpoints, TNS
-813.6 ps), as in the final stage's report; TT and FF meet setup. Hold
misses by 14.3 ps at SS (3 endpoints), 2.8 ps at TT (3) and 10.4 ps at FF
(33), all into the scan inputs of flops, in both modes. In the shift mode
every scan input now meets setup; the eight partitions' chain 13, whose
357 flops are all falling-edge bank registers, launches its scan output
half a cycle early, and the output misses setup by 851.6 ps at SS against
the specification's 4.5 ns budget (8 of 484 endpoints). The slow-corner
clock arrival is 497.7 ps mean on clk, and the clocks check's port skew
89.7 ps, within its bar; 41 of
11,710 clock pins miss the 60 ps clock slew at TT, the worst 76.4 ps at
the lane A core-reset synchronizer.

The rows rfe_top:routing, rfe_top:ir, rfe_top:clocks, rfe_top:electrical
and rfe_top:slack were written into ``signoff/pending`` during these runs;
each run judged the list as it stood when it ended, so the routing, ir
and slack items read FAIL in their runs and would read OPEN now.
Together the split runs hold every check but drc, and every failing item
now has a pending row. Each ``--only`` run ends SIGNOFF PARTIAL or FAIL by
its nature; no run without ``--only`` was made, since drc would not end
within a session, so the top has no single verdict line.
The record rows of ``runs/signoff.csv`` for rfe_top were written by these
runs (``--record``), each with the figures of its own checks; the record
item of the first crossings run and of the lvs run, which give no figure,
read ERROR ("the checks that ran gave no figure"), as ``--record`` there
had nothing to write.
