.. ---------------------------------------------------------------------------
.. specification.rst  Function, budgets, floorplan and clocking of Fujieda-RFE
.. ---------------------------------------------------------------------------

==========================
Fujieda-RFE specification
==========================

Fujieda-RFE is the capture front end of a 4D imaging radar processor. It
receives eight channels from two cascaded four-receiver transceivers,
transforms each channel in range and in Doppler, separates the six active
transmitters by their Doppler-division code and delivers the 48 virtual
channels to the detection engine as 256-bit words. It is built in ASAP7 at
1.0 GHz. One hardened partition, ``rfe_channel``, processes one receive
channel and is placed eight times under ``rfe_top``. The ports, registers,
number formats and transfer rules of both levels are given in
``interface.rst``, which is cited below as "interface section N". The dynamic
range and the choice of shifts are derived in ``number_formats.rst``.

1 Operation
===========

The frame sizes are given below.

=============================  ==========================================
Quantity                       Value
=============================  ==========================================
Chirps per frame (``CHIRPS``)  128 (a power of two from 64 to 128 is
                               accepted, the design is built at 128)
Samples per chirp              128, 16-bit I and Q
Receive channels               8
Transmitters                   6, in 8 Doppler bands of 16 bins
Output words per frame         12,288 (128 range bins x 16 x 6)
Corner-turn buffer             16 banks of 256 x 128 bits per channel
=============================  ==========================================

A frame passes through the block as follows. The processing chain is the
usual one of a chirp-sequence radar, a transform along the samples of each
chirp followed by a transform across the chirps of each range bin, as
described in *Optimierte Signalverarbeitung für Chirp-Sequence-modulierte
Kfz-Radarsensoren*, section 2.1.

1. **Capture.** Each PHY delivers four lanes on its 200 MHz word clock.
   Each lane is written into a FIFO and read in the ``clk`` domain. The
   deskew holds each lane at its chirp marker until all eight lanes show one
   and then releases them together. The sequencer pops one sample from each
   lane in the same cycle and sends the eight samples to the partitions with
   one command. A capture starts at the frame marker and takes 128 chirps
   (interface section 3).
2. **Range pass.** Each partition windows the sample with the coefficient
   carried by the command and feeds it to its FFT engine. The engine emits
   the range bins of a chirp in bit-reversed order, and each group of four
   consecutive outputs is packed into one word of the corner-turn buffer
   (interface section 8.2).
3. **Doppler pass.** After the last chirp and the range flush, the sequencer
   issues one command per cycle, range bin by range bin. Each command reads
   one chirp of one range bin from the corner-turn buffer, and the same
   engine transforms the 128 chirps of the range bin. Each Doppler output is
   written into the reorder buffer, and its power is sent to the top on
   ``mag_value``.
4. **Band decision.** The top sums the powers of the eight channels. Each
   run of eight engine outputs completes one band decision, which fixes the
   rotation of one Doppler bin position (section 4).
5. **Read-out.** For each decision the top reads the six transmitter bins
   from the reorder buffers of all partitions and emits them as six words on
   the east port (interface section 4). Read-out trails the Doppler transform by
   about 20 cycles.

2 Frame timing and throughput
=============================

2.1 Frame and chirp timing
--------------------------

A lane delivers at most one sample per lane clock cycle, so a chirp takes at
least 640 ns and a frame of back-to-back chirps at least 81.92 us. The range
pass advances the engine once per sample as samples arrive, and does not limit
the frame rate. Gaps between samples or chirps (valid low) are allowed.

The engine and the corner-turn buffer serve one frame at a time. The Doppler
pass and read-out of a frame begin after its last chirp and must end within
17,000 cycles. The next frame is accepted only after that point (section 2.2).
With back-to-back chirps the shortest frame period is therefore about 99 us.

2.2 Throughput budget
---------------------

The budget counts ``clk`` cycles from the last sample of the last chirp at the
lane pins, with ``out_ready`` held high. It rests on two constants of
``rfe_pkg``. ``ENGINE_LATENCY`` is 140 advances from a block's first input to
its first output. The delay lines of the radix-2^2 engine account for 127 of
them (64 + 32 + 16 + 8 + 4 + 2 + 1), and the pipeline registers of the
window, butterflies, twiddle multipliers and output scale for the rest.
``FLUSH_ADVANCES`` is 256. A flush must be a whole number of 128-advance
blocks, because a block always starts at position 0 (interface section 8.1), and
it must last at least ``ENGINE_LATENCY`` advances to push the last real block
out of the engine. Two blocks are the fewest that cover 140.

The steps are listed below with the cycle at which each ends.

==========================================  ========  ========
Step                                        Cycles    Ends at
==========================================  ========  ========
Lane crossing, deskew and command register  9         9
Range flush (``FLUSH_ADVANCES``)            256       265
Doppler pass, 128 range bins x 128 chirps   16,384    16,649
Last Doppler output (``ENGINE_LATENCY``)    140       16,789
Magnitude, gather, decision, read, east     37        16,826
End of the Doppler flush                    256       16,905
==========================================  ========  ========

The last row overlaps the two before it, since the Doppler flush follows the
last Doppler command. The last word is accepted at cycle 16,826, which is
the figure that the workload run prints as ``FIGURE readout_cycles`` (the
37 cycles of the fifth row are taken from that run). The
sequencer treats a frame as finished only when its last word has been
accepted and its Doppler flush has ended, because the next range pass cannot
start inside a flush and the lane FIFOs cannot hold the first samples of a
new frame for the remaining 79 cycles. A frame that starts before that point
is dropped (interface section 3). With ``out_ready`` high the flush ends
last, at cycle 16,905, which leaves 95 cycles against the 17,000.

Each cycle in which the Doppler pass is held adds to both figures. The budget
therefore holds only while read-out keeps up with the engine. Read-out needs
96 words per range bin against 128 engine outputs, and the reorder buffer
holds two range bins, which lets read-out keep up whenever ``out_ready`` stays
high. The engine latency may grow to 256 advances without a longer flush,
which moves the last word to cycle 16,942. Beyond 256 the flush needs a third
block and the budget fails (8 + 384 + 16,384 + 384 = 17,160 cycles).

3 Architecture
==============

3.1 Partition
-------------

The partition pipeline is listed below in data-flow order. The engine
advances only on a command, so the eight partitions stay aligned cycle for
cycle.

=====================  ======================================================
Unit                   Function
=====================  ======================================================
Input registers        ``cmd_`` and ``smp_`` registered at the pins
Window                 one multiplier each for I and Q, rounded and
                       saturated to 16 bits (interface section 6)
FFT engine             radix-2^2 single-path delay feedback, 128 points,
                       seven butterfly stages, delay lines of 64 (two-port
                       RAM) and 32 to 1 (flip-flops), three twiddle
                       multipliers, 24-bit data, output in bit-reversed order
Engine clock gate      opened by a valid command or by reset, test enable on
                       ``scan_en``
Output scale           pass shift with rounding and saturation to 16 bits,
                       range or Doppler shift from ``SHIFT``
Range packer           four outputs into one corner-turn word
Corner-turn buffer     sixteen banks, read into the engine input register in
                       one cycle
Reorder buffer         Doppler outputs at their bin, one range bin in each
                       32-bit half
Magnitude              I^2 + Q^2 of each Doppler output, 32 bits, registered
                       on ``mag_``
Read port              ``rd_`` requests, data in the third cycle
Ring node              32-bit command register in ``ring_clk`` with a handshake
                       into ``clk``
=====================  ======================================================

The planned size is 43,000 cells per partition, from the first syntheses
(42,571 cells at 1.0 GHz, recorded in ``runs/``), against an estimate of
29,000. The FFT engine takes about 21,000 of them. The sign-off ceiling of
58,000 cells, twice the estimate, still holds.

3.2 Top
-------

The top units are listed below.

=====================  ======================================================
Unit                   Function
=====================  ======================================================
Reset control          the synchronizers and reset drivers of section 5
Lane FIFOs (8)         asynchronous, depth 8, Gray pointers, written through
                       a clock gate in the lane domain
Deskew                 releases the eight heads together at a chirp marker,
                       with ``MARKER_WAIT`` (24 cycles) as the longest wait
Group stage            one register stage that carries each released group,
                       with the stream break and the lane resets, from the
                       deskew at the west end to the sequencer at the center
Sequencer              frame state, range pass, flushes, Doppler pass and the
                       lockstep ``cmd_`` stream
Window table           128 x 16-bit coefficients, written through a clock
                       gate, indexed by sample or by chirp
Band decision          35-bit channel sum, eight band powers, least-cost
                       rotation for each bin position
Read-out               ``rd_`` requests, with a credit count of the output
                       FIFO
Output FIFO            as deep as the read round trip (11 words),
                       written through a clock gate
East register          256-bit word and tags at the east edge
Ring node              as in the partition, with the top registers
=====================  ======================================================

The planned size is 37,000 cells, from the first synthesis (36,750 cells,
recorded in ``runs/``), against an estimate of 17,000. The lane FIFOs,
window table and output FIFO hold about 7,000 flip-flops, written through
clock gates to avoid a multiplexer on each stored bit, and the band decision
with its 35-bit sums is about 8,900 cells. The whole block is about 381,000
cells. The top's count is above the ceiling of 34,000 cells but within the
sign-off bar of 1.5 times it.

4 Doppler-division code and band decision
=========================================

Each transmitter adds a phase step of 2 pi k_t / 8 from chirp to chirp, which
moves its echoes by 16 k_t Doppler bins. The Doppler spectrum of each range
bin therefore holds eight bands of 16 bins. Six bands carry one transmitter
each, and the bands e1 and e2 carry none. A target at Doppler bin
v = 16 r + j appears for transmitter t at bin 16 ((k_t + r) mod 8) + j and
leaves bands (e1 + r) mod 8 and (e2 + r) mod 8 empty. The separation of
transmitters into a virtual array is described in *Optimierte
Signalverarbeitung für Chirp-Sequence-modulierte Kfz-Radarsensoren*,
section 2.4.

Within one band a target is known only modulo 16 bins, since the bands are
spectral repetitions of one another. The relation between a measured Doppler
bin and its repetition is the one given in the same document, section 4.2.1,
for time-division MIMO. Here the repetition index r is found from the empty
bands instead of the phase across the virtual array. The decision takes the
rotation that puts e1 and e2 at least power, summed over the eight channels
(interface section 5). It then reads each transmitter from its rotated band
and tags the word with the full bin 16 r + j. The unambiguous Doppler range is
therefore all 128 bins.

In bit-reversed order, each run of eight consecutive engine outputs holds the
eight bands of one bin position, and one decision completes per run. The
decision and the range packer count engine outputs, not cycles, because the
engine stops whenever the sequencer holds it. One rotation serves each pair of
range bin and bin position. Two targets in the
same range bin and bin position with different rotations cannot both be read
correctly, and the stronger one sets the rotation.

The reset code (``CODE`` = 0x2c688, ``EMPTY`` = 0x3e) puts transmitter t in
band t and leaves bands 6 and 7 empty, and all rotations can be told apart.
The block does not check ``CODE`` against ``EMPTY``. The table below gives the
result for the two cases in which the decision cannot separate all rotations.

=================  ====================================================  ==============
Case               Result                                                code_ambiguous
=================  ====================================================  ==============
Four bands apart   cost(r) equals cost(r + 4), so r is always 0 to 3.    1
                   A target whose true rotation is 4 to 7 is tagged 64
                   bins low, and each transmitter is read from the band
                   of the transmitter four bands away.
e1 = e2            The decision rests on one band. With six              0
                   transmitters in distinct bands a second band is also
                   unused, so two rotations reach about the same least
                   cost and noise decides between them. The lowest r
                   wins an exact tie.
=================  ====================================================  ==============

In both cases the block works on as usual. ``STATUS.code_ambiguous`` is a
function of ``EMPTY`` alone and flags only the first case.

5 Resets
========

Each reset input passes through a two-stage synchronizer (``rfe_reset_sync``)
into the domain that it belongs to and into each domain that shares a crossing
with that domain. A reset driver register follows each synchronizer, and both
halves of a crossing take the OR of the two resets that reach it. The domains
that each reset reaches are given below, with the two figures that follow from
them.

================  ==========================  ===========  ==========  ================
Reset             Domains reached             Slowest      Min. pulse  First transfer
================  ==========================  ===========  ==========  ================
``rst_n``         ``clk``, both lane clocks,  10 ns        40 ns       4th rising edge
                  ``ring_clk``
``lane_a_rst_n``  ``lane_a_clk``, ``clk``     5 ns         20 ns       4th rising edge
``lane_b_rst_n``  ``lane_b_clk``, ``clk``     5 ns         20 ns       4th rising edge
``ring_rst_n``    ``ring_clk``, ``clk``       10 ns        40 ns       4th rising edge
================  ==========================  ===========  ==========  ================

A reset clears the logic of a domain at the fourth rising edge after the input
falls: two synchronizer stages, the driver register, and the edge at which the
synchronous reset acts. The minimum pulse is therefore four periods of the
slowest clock that the reset reaches. The slow half of each crossing is then
cleared before the fast half can be released, and a Gray pointer cannot change
while the other side samples it. On release the same three registers delay the
slow half by three edges, and its port accepts a transfer at the fourth rising
edge (interface section 1). The ``clk`` half of a crossing is released within
4 ns and is idle when the slow half starts. These counts assume that the input
meets the setup and hold time of the first edge. A release inside that window
can add one edge.

What each reset clears is listed in interface section 1. The partitions do not
synchronize ``rst``. The top drives ``rst`` from its ``clk`` reset driver for
the core reset, and ``ring_rst`` from its ``ring_clk`` driver, which the core
reset and the ring reset both assert. Each partition synchronizes ``ring_rst``
into ``clk`` to clear the ``clk`` half of its ring handshake. A partition's
engine clock gate is open while ``rst`` is asserted. A core reset therefore
clears all engine registers even when no command is valid.

A ring reset that arrives while a command is in flight can find the ``clk``
half already executing it. A write may then take effect although its response
is lost, and the host must read the register back.

6 Clock-domain crossings
========================

The crossings and their schemes are listed below. All synchronizers are
``rfe_sync`` or ``rfe_reset_sync`` instances.

=========================  ===================  ========================================
Crossing                   From, to             Scheme
=========================  ===================  ========================================
Lane FIFO write pointer    lane clock, ``clk``  4-bit Gray code, two stages per bit
Lane FIFO read pointer     ``clk``, lane clock  4-bit Gray code, two stages per bit
Lane FIFO words            lane clock, ``clk``  no synchronizer, read only after the
                                                pointer that covers them has crossed
Lane overflow              lane clock, ``clk``  toggle, two stages, change detected in
                                                ``clk``
Ring request               ``ring_clk``,        toggle, two stages, command held stable
                           ``clk``              until acknowledged
Ring acknowledge           ``clk``,             toggle, two stages, response held stable
                           ``ring_clk``         until taken
Resets                     input, all domains   section 5
Ring reset (partition)     ``ring_clk``,        two stages, reset value 1
                           ``clk``
=========================  ===================  ========================================

Each crossing and asynchronous input is bounded by ``set_max_delay
-ignore_clock_latency`` of 1.0 ns with ``set_false_path -hold``. One
``clk`` period keeps the bits of a Gray pointer or a held command within one
destination cycle of each other.

The lane FIFO depth of 8 covers two samples of skew at any phase of the two
PHY clocks. The pointer loop (write pointer into ``clk``, read pointer back
through two lane clock stages, and the registered deskew decision) holds about
three entries, and two samples of skew leave three entries spare. Four samples
would leave one, which a single extra lane period in the loop consumes.
``MARKER_WAIT`` exceeds the longest wait of aligned lanes, two lane periods of
skew (10 cycles) plus both pointer crossings.

A ring command crosses into ``clk`` in about 3 ns, and its acknowledge returns
through two ``ring_clk`` stages. The node therefore loads the response by the
fourth ``ring_clk`` edge after the update. The six quiet cycles that the host
must leave (interface section 7) give two cycles of margin.

7 Memories
==========

The macros come from the ASAP7 platform and sit behind wrappers. The register
files have simulation models in ``macros/`` written for this design, since the
platform's models have other ports. The kinds are listed below.

============================  ======================  ===  =====  =============  ========  ======
Use                           Macro                   Per  Total  Size (um)      Area      Power
                                                      ch.                        (um^2)    (mW)
============================  ======================  ===  =====  =============  ========  ======
Corner-turn bank              ``fakeram_256x128``     16   128    16.72 x 84.0   1,404.5   2.5
FFT first-stage delay line    ``fakeregfile_64x64``   1    8      8.36 x 28.0    234.1     1.5
Reorder buffer                ``fakeregfile_128x64``  1    8      8.36 x 33.6    280.9     1.5
============================  ======================  ===  =====  =============  ========  ======

The 18 macros of a partition cover 22,990 um^2 and count 43 mW for IR drop,
and the 144 macros of the block count 344 mW. All macro pins are on the west
edge on M4, and the macros block M1 to M4. A partition routes over them on M5
only.

The Liberty views of the macros are typical only, and sign-off derates them by
10%. The 256 x 128 read then takes 0.240 ns instead of 0.218 ns, and setup and
hold at each input rise from 0.050 ns to 0.055 ns. All timing figures that
depend on a macro are estimates for this reason.

8 Floorplan
===========

8.1 Top
-------

The top is a rectangle of 1,050 x 506 um. The partitions stand in two rows of
four beside a horizontal spine of top logic. The north row is placed R0 and
the south row MX, so that the pins of all partitions face the spine. The sizes
are derived below.

=====================  =========================  ==================================
Item                   Value                      Derivation
=====================  =========================  ==================================
Partition              250 x 216 um               section 8.2
Channels               10 um                      between partition columns
Width                  1,050 um                   4 x 250 + 3 x 10 + 2 x 10 margin
Spine                  56.7 um (210 rows)         between the rows
Height                 506 um                     2 x 218 + 56.7 + 2 x 6.5 margin
Partition share        82% of 0.532 mm^2          8 x 54,600 um^2
=====================  =========================  ==================================

The lane FIFOs and deskew sit at the west end of the spine under the lane
pins. The sequencer, window table and band decision sit at its center, and the
output FIFO and east register at its east end under the ``out_`` pins. The
spine height is set by routing and register placement rather than by cell
area. At its center about 430 signal nets cross it (sample buses to the east
columns, magnitudes to the center, read data to the east end, and the command
and request buses). A first spine of 40.5 um held them on paper, with about
1,450 horizontal tracks on M4 and M6, but the global route of the top used
55 to 85% of its M4 tracks between x = 300 and 500 um, and rerouted clock
nets around it over the partitions. At 56.7 um the same netlist routes with a
quarter of the rip-up iterations (``runs/top_route.rst``, section 10). The
margins north and south of the partition rows are 5.4 um, enough for the
clock root buffer and the north group's buffers.

The pins are grouped by edge below. The span assumes a pin pitch of 0.256 um
(four M6 or M7 tracks) and shows the room left on each edge.

===============================  ======  ==========  ===========================
Edge                             Pins    Span (um)   Position
===============================  ======  ==========  ===========================
West (``lane_a_``, ``lane_b_``)  284     73          centered on the spine
East (``out_``)                  276     71          centered on the spine
North (clock, resets, ring,      425     109         centered on the channel
scan)                                                between columns 1 and 2
===============================  ======  ==========  ===========================

The north group holds 208 scan inputs and 208 scan outputs. Its routes cross
the north row on M6 and M7, which the partitions leave free, to reach the
spine.

Rows stand in the spine, in the margins and in the channels. They stop
1.08 um from each partition in x and 1.62 um in y, where the core grid's M5
straps begin beyond their 1 um halo, so that every rail has a via to the
straps. The rows in the center channel carry the buffers of the north
group's nets and of the clock trunk.

8.2 Partition
-------------

Each partition is a rectangle of about 250 x 216 um. In R0 its pins are on
the south edge, with ``clk`` at the center. The engine occupies a band about
44 um high along that edge, with the input registers at the pins. The
delay-line RAM stands at the band's west corner and the reorder RAM at its
east corner, which leaves the band's middle to the nets that run down from
the channels. The sixteen corner-turn banks fill the rest in two rows of
eight. Their columns are paired face to face (MY and R0), so each 14 um
channel serves four banks and holds their address and data registers and the
first level of read select. Each channel is a placement region of its own
bank group, because over the banks only M5 is free and it runs north to
south, so a net that joins two channels above the band cannot be routed. The
final select and the engine input register sit at the center of the band's
north edge. The sizes are derived below.

=====================  ===========================  =====================================
Item                   Value                        Derivation
=====================  ===========================  =====================================
Height                 216 um (400 row pairs)       2 x 84.0 banks + 44 band + 4 halo,
                                                    a multiple of 0.54 um so the MX
                                                    copies keep their rails
Bank array width       190 um                       8 x 16.72 + 4 x 14 channels
Core                   54,000 um^2                  250 x 216
Macro area             22,990 um^2 (42.6%)          section 7
Cell area at 54%       6,170 um^2                   0.54 x 54,000 - 22,990
Cell area per cell     0.14 um^2                    6,046 / 42,571 at synthesis
=====================  ===========================  =====================================

The height is fixed by the bank rows, and the width follows the cell area.
The first synthesis gave 6,046 um^2 of cells, so the core is 248.94 x 216 um
at 54.0%, and the bank array keeps its shape.

The partition has 188 signal pins: 33 ``cmd_``, 32 ``smp_``, 33 ``mag_``,
41 ``rd_``, 6 ring, ``clk``, ``rst`` and 41 scan. At four M5 tracks
(0.192 um) per pin they take 36 um of the 250 um edge, and each group can sit
beside the registers that it serves.

9 Clocking
==========

The ``clk`` pin feeds a trunk of about 250 um down the center channel to the
spine, then an H-tree whose eight leaves are the partition clock pins at
x = 135, 395, 655 and 915 um. Its side branches feed the clusters of top logic.
The longest route to a partition pin is about 660 um, and the tree balances
the inner leaves to it. Inside a partition the flip-flops and the macros have
separate subtrees, balanced to the same arrival, because the tree builder
otherwise clocks macros early. The lane clocks feed only the write sides of
their FIFOs at the west end of the spine, and ``ring_clk`` feeds the nine ring
nodes.

The latency and skew budget of ``clk`` holds at each corner, as given below.

=============================================  ====================  ===========
Item                                           Budget                Requirement
=============================================  ====================  ===========
``clk`` pin to any partition clock pin         260 ps, spread
                                               under 10 ps
Partition clock pin to any flop or SRAM clock  280 ps, spread
pin                                            under 50 ps
Top flip-flops                                 within 20 ps of the
                                               partitions' mean
                                               sink arrival
Insertion delay, any sink                      540 ps (260 + 280)    595 ps
Skew, whole domain                             80 ps (10 + 50 + 20)  100 ps
=============================================  ====================  ===========

Each partition's clock-pin-to-sink latency, minimum and maximum at SS and FF,
is written into its budgets and used by the top tree. The routed partition
of run R1 (``clock_latency.txt``, each corner in a session of its own,
extracted parasitics, derates included) measured:

======  =============  =============  ========  ===================
Corner  Minimum (ps)   Maximum (ps)   Spread    SRAM clock pins
======  =============  =============  ========  ===================
SS      241.6          346.9          105.3     318.1 to 342.9 ps
FF      141.5          226.1          84.6      193.5 to 221.5 ps
======  =============  =============  ========  ===================

The top's tree (``PARTITION_LATENCY_SLOW`` and ``_FAST`` in the Makefile)
balances its registers against the partition pin plus 250 ps at SS and
150 ps at FF, within 8.5 ps of the measured minimum, which belongs to the
engine band's port registers that the top exchanges data with. The maximum
is over the 280 ps budget and the spread over its 50 ps: the bank channels'
trees arrive late (``runs/partition_route.rst``).

Each SRAM input is registered on the falling edge of ``clk`` in its wrapper,
at the macro pins. That is about 2,500 inputs per partition (138 for each
bank, 142 and 144 for the register files). The macro's hold check then sees
half a period of margin at all corners, and no SRAM input needs hold buffers
or a clock lead on the macro. A lead built from buffers would scale about
twofold between SS and FF, and hold buffers on 2,500 inputs would use most of
the hold-buffer limit. The SRAM clock pins are balanced with the flip-flops
and counted in the 50 ps partition spread.

10 Power grid and IR drop
=========================

The static IR drop limit of 2% per rail is shared between the levels as given
below, evaluated at the TT corner (0.70 V).

=========  =====  ==========  =====================================================
Level      Share  Drop        Grid
=========  =====  ==========  =====================================================
Partition  0.5%   3.5 mV      M1 and M2 rails, M5 straps over cells and macros,
                              joined to the macros' M4 stripes, supply pins on M5
Top        1.5%   10.5 mV     M6 and M7 straps to the partitions' M5 pins and the
                              spine rows, M8 and M9 meshes over the whole die
=========  =====  ==========  =====================================================

The top is fed at the chip's bump sites on M9, one pad of each rail in each
50 x 50 um tile, which is 210 pads per rail. Each 16 um pad is a set of source
points on the M9 straps under it. A single point per bump would concentrate
the current of the bank array (about 1.25 W/mm^2) and drop about 2.1% at the
top alone. Each macro counts the power of section 7, and the logic counts the
activity of the workload run.

11 Timing at the boundaries
===========================

The paths below are the ones that carry most risk. All budgets assume a
period of 1,000 ps and a setup uncertainty of 30 ps.

=====================  =========================================================
Path                   Budget
=====================  =========================================================
Corner-turn read       one cycle from the macro clock to the engine input
                       register: 240 ps read (derated), 16-way bank select,
                       4-way lane select and at most about 220 um of wire
SRAM inputs            half-cycle paths from rising-edge logic into the
                       falling-edge wrapper registers, about 370 ps of the
                       500 ps for wire and logic; write and read requests are
                       registered in each bank group's channel one cycle
                       earlier, so these paths stay inside a group
East outputs           350 ps inside the block (1,000 - 650), ``out_`` driven
                       straight from registers within 20 um of the east edge
``out_ready``          350 ps inside, to the load enables of the output stage
                       only: the enables of the word register's nine clock
                       gates, each over at most 32 flops so that its clock
                       pin sits close to their arrival, and the valid flop
Magnitude gather       five cycles of the six allowed: partition ``mag_``
                       register, spine register under the partition, register
                       at the center, three adder levels into the decision
                       register
Broadcast, read-out    equal register stages for all channels
Port registers         within 50 ps of the clock's mean arrival
=====================  =========================================================

The corner-turn read is the tightest full-cycle path in the partition. After
the read, the setup uncertainty and the 50 ps spread between macro and flop
clock pins, about 680 ps remain for six levels of 2:1 select, 220 um of wire
and the register setup, all with the 5% late derate. The gather is set by the
end columns, whose spine register is about 390 um from the center register.
Hold on the gather is set by the middle columns, where the wires are shortest.
The port rule is the larger of 5% of the period and 30 ps, so 50 ps at
1.0 GHz. It also holds the partition pin registers near the mean sink
arrival, which keeps one partition constraint set valid in all eight
placements.

12 Test
=======

The scan structure is given below. Each chain holds at most 400 flip-flops of
one clock domain and is stitched by placement. The RTL ties ``scan_out`` low.

===============  ======  ===================  ==================================  =========
Level            Chains  Scan ports           Domains on chains                   Capacity
===============  ======  ===================  ==================================  =========
``rfe_channel``  22      22 in, 22 out        ``clk``, ``ring_clk``               8,800
``rfe_top``      32      208 in, 208 out      ``clk``, ``lane_a_clk``,            12,800
                                              ``lane_b_clk``, ``ring_clk``
===============  ======  ===================  ==================================  =========

The top ports carry the 32 chains of the top and the 176 partition chains,
which pass through the top unchanged. Each lane domain holds about 1,100
flip-flops and needs three chains. All clock gates have their test enable on
``scan_en``, which lets gated flip-flops shift. Synchronizer stages stay off the
chains. The partition's ring ports, ``scan_en`` and scan ports have no pin
registers and are timed directly at 100 MHz. In the ``shift`` mode all clocks
run at 100 MHz with ``scan_en`` at 1.

In the ``func`` mode the setup of the scan data ports is not timed at either
level, and their hold is. The exception is exact for two reasons. With
``scan_en`` held at 0, the multiplexer of every scan flip-flop selects its
functional input, so ``scan_in`` reaches no state. Sign-off's equivalence
check holds ``scan_en`` at 0 and compares the scan netlist with the RTL, in
which ``scan_in`` has no load and ``scan_out`` is constant. The interface
gives ``scan_out`` no defined value in that mode, so no receiver samples it.
Without the exception, the chains of falling-edge SRAM input registers would
need their scan data within half a cycle of the ports.

13 Verification
===============

The reference model (``model/rfe_model.py``) is bit-accurate to the rules of
interface section 6 and fixes each output word and status flag of a frame.
The word width of each stage is chosen separately and the stages are then
checked together, the practice described in *Bit-accurate model of a digital
MSK transceiver*, section 2.2. The widths are derived in
``number_formats.rst``, and ``model/dynamic_range.py`` checks the joined
chain. ``model/cases.py`` writes the test inputs and expected outputs into
``tests/cases/``.

The self-checking testbench drives ``rfe_top`` with the partitions in place
and compares each word with the model. Its runs are listed below.

======================  ============================================================
Run                     Checks
======================  ============================================================
``test=workload``       sustained frames with two samples of skew at the worst PHY
                        phase, ``FIGURE readout_cycles``, power activity, targets
                        in range bins 32 to 95 and several bands, a strong
                        (-6 dBFS) and a weak (-55 dBFS) target in one frame
``test=reset_core``     core reset in mid-Doppler-pass, transfer at the first
                        accepted edge, then a full frame with ``out_ready`` low in
                        the middle of runs of eight
``test=reset_lane``     lane A reset in one capture and lane B in the next, each
                        with a transfer at the first accepted edge, then both PHYs
                        reset during a Doppler pass, which is left untouched
``test=reset_ring``     ring reset during a command, configuration kept, shift at
                        the first accepted edge
``test=skew``           skew beyond two samples (marker timeout), then recovery
                        at two samples
``test=ring``           write and read back each register of the nine nodes
``test=errors``         marker error, missing marker, lane overflow,
                        ``CONTROL.enable``, window saturation
``test=config_b``       a second code, empty bands, shifts and window
``test=ambiguous``      empty bands four apart, ``STATUS.code_ambiguous``, and a
                        frame dropped during its read-out
======================  ============================================================

``signoff run`` checks the testbench on RTL and netlists, coverage, mutants,
equivalence, crossings, timing, layout and IR drop at both levels. The
project's own scripts cover the rest: a scan shift simulation through each
chain, a four-state reset simulation (Icarus) in which no control output is
unknown after reset, flat timing across both levels, insertion delay, skew,
hold-buffer area, SLVT share, and the floorplan and scan rules.

14 References
=============

* *Optimierte Signalverarbeitung für Chirp-Sequence-modulierte
  Kfz-Radarsensoren*, F. Roos, dissertation, Universität Ulm, 2020.
* *Bit-accurate model of a digital MSK transceiver*, M. Hanrath, diploma
  thesis, 1999.
