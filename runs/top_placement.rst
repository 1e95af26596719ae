.. ---------------------------------------------------------------------------
.. top_placement.rst  Top placed timing
.. ---------------------------------------------------------------------------

=============================
Run record: top placed timing
=============================

The top was synthesized with ``rfe_channel`` as a black box (commit 94136d3
RTL), floorplanned at 1,052.8 x 500.6 um with the partitions in two rows of
four around a 40.5 um spine and 9.9 um channels, and placed with its spine
units fenced: the lane FIFOs and deskew at the west end, the sequencer,
window table and band decision at the center, the output FIFO and east
register at the east end, and each partition's spine stage beside its pins.
All three runs used a stand-in abstract of the partition (250.6 x 218.2 um,
pins on the south edge, M5 supply straps), because the real views did not
exist yet. Timing is at SS with 5% OCV and ideal clocks, before timing
repair.

The global placer misjudged fenced regions next to the fixed partitions
(GPL-0302, then GPL-0304), so the fences are applied at legalization. In
run 1 they were applied after a timing-driven placement, which moved cells
far (+57% wirelength at legalization). Run 2 placed without timing and
rebuilt the buffers, which made it worse. Run 3 added each repair buffer to
the fence it lands in.

=====  ==========  ==============  ==========  ========================
Run    WNS (ps)    TNS (ps)        Hold (ps)   Wirelength at legalizing
=====  ==========  ==============  ==========  ========================
1      -1,576      -1,284,934      not read    +57%
2      -3,258      -3,803,202      not read    +37%
3      -737        -217,550        -2.5        +2%
=====  ==========  ==============  ==========  ========================

The worst paths of run 3 were the top ``scan_in`` ports wired straight to the
partitions' ``scan_in`` pins (about 1.17 ns of unbuffered wire, with no
buffer_ports step), ``out_ready`` into about 550 load enables of the east
port (-309 ps), and the magnitude gather's center to pair-sum stage
(-57 ps). The ``out_`` outputs met setup by 17.7 ps. The east port's word
register now loads through one clock gate (93571a1), so ``out_ready`` has a
handful of loads.

Not done in these runs: timing repair, port buffering, a buffer tree for
``scan_en`` (11,239 pins), a congestion measurement (a global route was
stopped after 35 minutes), and placement of the east registers within 20 um
of the east edge (they sat about 55 um in).

Run 4 used the real partition views of bb452a1 (written at three corners by
``make channel_views``) and the top RTL of 93571a1, in which the east word
register loads through a clock gate. The place stage gained, in this order:
fences for the east port within 20 um of the east edge and for the lane FIFO
write sides at the west end, even spreading of each group over its fence
before detailed placement (legalization fell from over 6 minutes to
seconds), leaf buffers built for every non-clock net of more than 96 loads
(1,088 buffers, for ``scan_en``'s 11,239 pins among others), port buffering
and electrical repair. Its two ``repair_timing`` steps did not finish within
four minutes on 193 endpoints, so run 4 is the stage script run by hand
without them, and its figures are from before timing repair. The stage has
not yet run through ``make top_place`` to the end.

========================================  ================  =================
Item                                      Run 3             Run 4
========================================  ================  =================
Top cells, synthesis and placed           36,750 / 38,400   36,404 / 39,847
WNS / TNS at SS (ps)                      -737 / -217,550   -486.5 / -19,800
Worst hold at SS and FF (ps)              -2.5              +7.1
``out_`` outputs, worst setup (ps)        +17.7             +44.0
``out_ready`` setup (ps)                  -309              +193.9
East port flops from the east edge        about 55 um       19.0 um at most
Gather center to pair sum, setup (ps)     -57               +199.9
========================================  ================  =================

The gather's other stages had +539.7 (spine to center), +231.8 (pair to quad)
and +358.6 ps (quad to channel sum), and the partition pin to spine stage
+71.1 ps of hold. Its setup read +6,216 ps, which cannot be right for a 1 ns
stage and points at the ``mag_`` arcs of the partition's timing view; that is
unresolved.

Two path groups remain. The worst (-486.5 ps) are the scan paths through the
partitions to the top's ``scan_out`` ports in the ``func`` mode, which start
on falling-edge chains and get 500 ps on each side. They carry no function
with ``scan_en`` low and are timed in the ``shift`` mode at 100 MHz; how the
``func`` mode treats them needs a written exception with its proof, which the
constraints do not have yet. The functional worst (-290.4 ps) runs from the
core reset synchronizer through the deskew at the west end into
``u_sequencer.block_q`` at the center in one cycle, about 450 um of wire:
the deskew's release into the sequencer needs a register stage in the RTL.

A global route of run 4 (5 congestion iterations, ``clk`` skipped) ended
with 15,978 overflows in 7,702 gcells, nearly all horizontal and at x below
100 um, where the lane pins converge on the lane FIFO fence. The picture
``rfe_top_placed.png`` is drawn from run 4's database.

After run 4 the deskew's release reaches the sequencer through a register
stage of its own (``rfe_group_stage``), which also carries the stream break
and the lane resets so their order with the groups is kept. The testbench
passes on it (17 of 17 items, readout 16,826 cycles, one more than before).
Run 5 placed that RTL (9928227) with the same hand-run script as
run 4, again without timing repair, and was timed with the same constraints.
Every path through the sequencer now meets setup (worst +7.0 ps, into
``u_window_table.seq_coef``). The scan paths still lead at -486.5 ps, and the
functional worst is now the output FIFO's credit return::

   Endpoint                                   Required  Actual   Slack
   scan_out[207] (output)                       500.00  986.54  -486.54
   u_out_fifo/credit_return (clk)               929.00 1289.97  -360.97
   wns max -486.54   tns max -42846.18   worst slack min 7.06

The credit return carries a freed FIFO entry from the east end back to the
read-out at the center in one cycle, the same kind of spine crossing as the
deskew's release, and is the next RTL fix. The setup TNS grew from -19.8 to
-42.8 ns between the runs; its cause was not analysed.

Run 6: constraints for the scan ports, credit register, full stage
==================================================================

Three changes went into run 6. The top's functional SDC now states the
same exception as the partition's for the scan data ports: their setup is
not timed in the ``func`` mode and their hold is (the reason and its
argument are in section 12 of the specification). The read-out registers
the output FIFO's credit before counting it (a8793e8), with one more FIFO
word for the longer credit loop; the bench gives 17 of 17 items and
readout_cycles 16,826, as before. The place stage stitches the top's own 32
chains by location, one clock domain each, and its repair steps print their
progress. Run 6 is ``make top_place`` to the end, timing repair included,
on the synthesis of a8793e8 (37,500 cells, the eight partitions aside) and the partition's views of
bb452a1.

The chains came out as follows::

   Scan flops: 11542, synchronizer flops kept: 168
   Scan chain  0: clk        370 flops      (chains 0 to 24 hold 370 or 371)
   Scan chain 25: lane_a_clk 373 flops      (chains 25 to 27)
   Scan chain 28: lane_b_clk 373 flops      (chains 28 to 30)
   Scan chain 31: ring_clk    35 flops

Timing repair started from 843 failing endpoints and ended clean after
1,028 iterations, in about six minutes::

   Iter | Removed | Resized | Inserted | Cloned |   WNS    |  Worst endpoint
      0 |       0 |       0 |        0 |      0 | -268.488 |  u_out_fifo/credit_return
   final|      13 |     164 |       11 |      2 |    1.175 |  u_band_decision/min_pair_q[2][4]
   [INFO RSZ-0046] Found 323 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 43 hold buffers.

The first line's worst path is the FIFO's own credit register, fed by the
east port's pop, which resizing fixed. The results after the stage, at SS
with 5% OCV, 30 ps uncertainty and ideal clocks, are below.

======================================  ================  ===============
Item                                    Run 5             Run 6
======================================  ================  ===============
WNS / TNS at SS (ps)                    -486.5 / -42,846  0.0 / 0.0
Worst setup slack (ps)                  -486.5            +1.2
Worst hold at SS and FF (ps)            +7.06             +10.0
``out_`` outputs, worst setup (ps)      not recorded      +123.9
``out_ready`` setup (ps)                not recorded      +195.2
Cells placed (taps and macros aside)    about 39,800      41,250
======================================  ================  ===============

The magnitude gather's stages had +468.3 ps (spine to center), +177.2 ps
(center to pair sum), +224.2 ps (pair to quad) and +352.0 ps (quad to channel
sum) of setup slack. The partition pin to spine stage still reads +6,199 ps,
the implausible ``mag_`` arc of the partition's placed views noted for
run 4.

Two faults were left. The stage failed after writing its database, on
``report_cell_usage`` with a redirection that the command does not take; the
reports now go through ``tee``, and the area and static IR drop were taken
in a separate session on the saved database. That IR estimate (bumps at
50 um, partitions' current left out) gave a worst drop of 168 mV on VDD,
26.7%, in 378 of 40,300 nodes, all in the rows next to the partitions: the
grid's 1 um halo around each partition leaves those rails without vias to
the M5 straps. The electrical report lists 402 slew misses, the worst
1,610 ps, on the nets from the north pins (``ring_``, ``scan_``, ``rst_n``)
down the center channel to the spine, where the taps' 12 um halo had left
no rows for buffers. Run 7 keeps rows in the channels and 1.08 um from
each partition.

Run 7: rows in the channels
===========================

Run 7 placed the synthesis of run 6 (a8793e8) and changed the floorplan
only. The taps' halo around each partition went
from 12 um to 1.08 um, so rows now stand in the 10 um channels and up to
1.08 um from every partition. The nets from the north pins can then be
buffered in the center channel, and the rows beside the partitions sit
outside the grid's 1 um halo. The detailed placer failed at first on 71
long-wire buffers that the electrical repair had put over the partitions::

   [INFO DPL-0034] Detailed placement failed on the following 71 instances:
   [ERROR DPL-0036] Detailed placement failed.

so that step now allows them 200 um of displacement to reach a channel or
the spine (the largest move was 115.4 um). The results are compared below.

======================================  ===============  ===============
Item                                    Run 6            Run 7
======================================  ===============  ===============
WNS / TNS at SS (ps)                    0.0 / 0.0        0.0 / 0.0
Worst setup slack (ps)                  +1.2             +0.2
Worst hold at SS and FF (ps)            +10.0            +10.1
Slew misses, worst (ps over 320)        402, 1,290       157, 252
IR estimate, VDD worst                  26.7%            1.12%
IR estimate, VSS worst                  22.3%            34.0%
======================================  ===============  ===============

The VDD drop fell as expected, but the VSS drop rose, again in the first
spine row over each south partition (214 mV at y = 231.12 um). The core
grid's M5 straps start only at y = 231.64 um, beyond the halo, so the first
row's VSS rail at 231.12 um still has no via. Run 8 starts the rows at
1.62 um from the partitions, on the first rail that the straps reach.

The remaining slew misses are nets from the north pins whose long-wire
buffers were moved to the two ends of a 225 um run over a partition. The
placement estimate uses the platform's average of 32 ohm/um for signal
wire, against 12.5 ohm/um on M7, where such a run is routed, so the misses
are judged again after global routing. These figures rest on the partition's
placed views with ideal clocks, and the IR figures on the placement-stage
analysis, which leaves out the partitions' current.

Run 8: rows on the first strapped rail, present RTL
===================================================

Run 8 is ``make top_place`` from synthesis on the RTL of 68658ca (the east
port's reset of ``out_last``), with the rows starting 1.62 um from each
partition, on the first rail that the core grid's M5 straps reach. Timing
repair started from 1,509 failing endpoints at -22.6 ps and ended clean.

======================================  ===============  ===============
Item                                    Run 7            Run 8
======================================  ===============  ===============
WNS / TNS at SS (ps)                    0.0 / 0.0        0.0 / 0.0
Worst setup slack (ps)                  +0.2             +2.4
Worst hold at SS and FF (ps)            +10.1            +10.1
Slew misses                             157              167
IR estimate, VDD worst                  1.12%            1.10%
IR estimate, VSS worst                  34.0%            0.98%
======================================  ===============  ===============

Both rails are now under the top's 1.5% share in this estimate, which
leaves out the partitions' current. The slew misses are of the kind
described for run 7 and are judged again after global routing. The picture
``rfe_top_placed.png`` is drawn from run 8's database.

Run 9: the lane FIFOs whole in their fence
==========================================

The global routes of run 6 (``runs/top_route.rst``) overflowed at the edge
of the lane-write fence, which every FIFO entry bit crossed on its way to
the read multiplexer beyond it. Run 9 fences each lane FIFO whole, its
multiplexer and read registers included, so that only the selected words
leave it. The fence grew from 50 to 80 um along the spine and holds 8,440
cells. Run 9 starts from run 8's grid, on the same netlist.

======================================  ===============  ===============
Item                                    Run 8            Run 9
======================================  ===============  ===============
WNS / TNS at SS (ps)                    0.0 / 0.0        0.0 / 0.0
Worst setup slack (ps)                  +2.4             +0.1
Worst hold at SS and FF (ps)            +10.1            +10.0
Slew misses                             167              160
IR estimate, VDD / VSS worst            1.10% / 0.98%    1.07% / 0.98%
======================================  ===============  ===============

Its clock tree stage (``make top_cts``, with the partition latency assumed
as in ``runs/top_route.rst``) and a global route are recorded in
``runs/top_route.rst``.

Run 10: the center spread, routed partition pins
================================================

Run 10 is ``make top_place`` on 7e96e13 from synthesis, against the early
views of partition run R1 (``runs/partition_route.rst``, section 7), whose
``clk`` pin now lies on its M5 track. The RTL has the east port's nine
output clock gates of 9e8a57e. The center region is spread at a density of
0.4 instead of 0.5, because a global route of run 9's tree database (two
iterations, congestion allowed) ended with 1,588 overflows, nearly all at
x = 400 to 500 um, at the west end of the center region, and 370 of the 418
gcells that its report names carry nets of ``u_window_table``. The center
region now runs from x = 401.0 to 651.0 um.

======================================  ===============  ===============
Item                                    Run 9            Run 10
======================================  ===============  ===============
WNS / TNS at SS (ps)                    0.0 / 0.0        -4.0 / -4.0
Worst hold at SS and FF (ps)            +10.0            +10.1
IR estimate, VDD / VSS worst            1.07% / 0.98%    1.05% / 0.96%
Cells, taps included                    -                65,513
======================================  ===============  ===============

Its clock tree and routes are recorded in ``runs/top_route.rst``, section 7.
