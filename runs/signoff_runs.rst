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
