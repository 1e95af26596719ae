.. ---------------------------------------------------------------------------
.. interface.rst  Ports, registers and transfer rules
.. ---------------------------------------------------------------------------

==========================
Fujieda-RFE interface
==========================

Fujieda-RFE has two levels. ``rfe_top`` is the block that chip integration
sees. ``rfe_channel`` is the hardened partition that is placed eight times
inside it as ``u_channel0`` to ``u_channel7``, channel *c* on lane *c*. This
document gives every port and register of both levels, the number formats,
the order of the output words, and the outcome wherever two requests can meet
on one address or resource. The function behind it is described in the
specification.

1 Clocks and resets
===================

The block has four clocks, which are asynchronous to each other. The table
gives each clock with its frequency in the functional mode (``func``). In the
scan shift mode (``shift``) every clock runs at 100 MHz. The lane FIFOs, the
deskew and the sequencer take up to one sample group per ``clk`` cycle, so
the lane clocks may run at up to 400 MHz in test. Timing is closed at
200 MHz.

======================  ===========  =====================================
Clock                   Frequency    Reaches
======================  ===========  =====================================
``clk``                 1.0 GHz      top core logic, all partitions, all SRAMs
``lane_a_clk``          200 MHz      write side of the lane FIFOs 0 to 3
``lane_b_clk``          200 MHz      write side of the lane FIFOs 4 to 7
``ring_clk``            100 MHz      the shift registers of the nine ring nodes
======================  ===========  =====================================

Every flip-flop has a synchronous reset, so the clocks must run while a reset
is asserted. Each reset input is asynchronous and goes through a two-stage
synchronizer into its own domain and into every domain with which that domain
shares a crossing. The table below gives the minimum pulse width, what each
reset clears, and the first rising edge after the reset input rises (is
released) at which the port behind it accepts a transfer.

=================  ===========  ==========================================  =====================================
Reset              Min. pulse   Clears                                      First accepted transfer
=================  ===========  ==========================================  =====================================
``rst_n``          40 ns        all ``clk`` logic and configuration, both   lane samples at the 4th rising edge of
                                sides of every lane FIFO, both halves of    their lane clock, ring shift at the
                                every ring handshake                        4th rising edge of ``ring_clk``
``lane_a_rst_n``   20 ns        both sides of lane FIFOs 0 to 3, a capture  lane A samples at the 4th rising edge
                                in progress (all channels)                  of ``lane_a_clk``
``lane_b_rst_n``   20 ns        both sides of lane FIFOs 4 to 7, a capture  lane B samples at the 4th rising edge
                                in progress (all channels)                  of ``lane_b_clk``
``ring_rst_n``     40 ns        ring shift registers, both halves of every  ring shift at the 4th rising edge of
                                ring handshake; the configuration is kept   ``ring_clk``
=================  ===========  ==========================================  =====================================

A lane reset alone leaves a Doppler pass and its read-out in progress
untouched. A capture that it aborts produces no output words and sets
``STATUS.capture_abort``. No transfer is accepted on a port while the logic
behind it is in reset. A lane sample with its valid bit high before its first
accepted edge is dropped without a flag. ``out_valid`` and ``out_last`` are low from the third
``clk`` edge after ``rst_n`` falls, because the raw reset reaches the logic
only through its synchronizer.

2 Top-level ports
=================

The ports of ``rfe_top`` are listed below by edge. Every port is synchronous
to the clock named in its row. The direction is seen from the block.

================================  =====  ===  ==============  =============================================
Port                              Width  Dir  Clock           Function
================================  =====  ===  ==============  =============================================
``clk``                           1      in                   core clock (north edge, center)
``rst_n``                         1      in   async           core reset, low active
``ring_clk``                      1      in                   configuration ring clock
``ring_rst_n``                    1      in   async           ring reset, low active
``ring_shift``                    1      in   ``ring_clk``    shift the ring by one bit
``ring_update``                   1      in   ``ring_clk``    execute the command in every ring node
``ring_in``                       1      in   ``ring_clk``    serial input, into the top node
``ring_out``                      1      out  ``ring_clk``    serial output, from ``u_channel7``'s node
``scan_en``                       1      in   all             scan enable, 0 in ``func``
``scan_in``                       S      in   all             scan chain inputs
``scan_out``                      S      out  all             scan chain outputs
``lane_a_clk``                    1      in                   PHY A word clock (west edge)
``lane_a_rst_n``                  1      in   async           PHY A reset, low active
``lane_a_data``                   128    in   ``lane_a_clk``  lanes 0 to 3, lane *k* in bits [32k+31:32k]
``lane_a_valid``                  4      in   ``lane_a_clk``  bit *k* qualifies lane *k*
``lane_a_chirp``                  4      in   ``lane_a_clk``  bit *k* marks the first sample of a chirp
``lane_a_frame``                  4      in   ``lane_a_clk``  bit *k* marks the first chirp of a frame
``lane_b_*``                                  ``lane_b_clk``  the same for lanes 4 to 7
``out_data``                      256    out  ``clk``         channel *c* in bits [32c+31:32c] (east edge)
``out_range``                     7      out  ``clk``         range bin of the word
``out_doppler``                   7      out  ``clk``         Doppler bin tag, 16 r + j
``out_tx``                        3      out  ``clk``         transmitter 0 to 5
``out_last``                      1      out  ``clk``         last word of a frame
``out_valid``                     1      out  ``clk``         a word is offered
``out_ready``                     1      in   ``clk``         the word is taken on an edge with both high
================================  =====  ===  ==============  =============================================

S is ``TOP_SCAN_PORTS`` in ``rfe_pkg``. Chains 0 to ``TOP_SCAN_CHAINS`` - 1
are the top's own, and each partition's chains follow, channel 0 first. The
RTL ties ``scan_out`` low. The chains are stitched in the layout. While
``scan_en`` is low, ``scan_in`` is ignored and ``scan_out`` has no defined
value.

3 Capture lanes
===============

A sample is a 32-bit word with Q in bits [31:16] and I in bits [15:0], each a
16-bit two's complement number. On a rising edge of its lane clock, lane *k*
delivers a sample when its valid bit is high. The chirp marker is high with
the first of the 128 samples of a chirp, and the frame marker is high with the
chirp marker of chirp 0 of a frame. A marker without the valid bit is
ignored. The PHY cannot be stalled: a sample that finds its FIFO full is lost
and sets ``STATUS.lane_a_overflow`` or ``STATUS.lane_b_overflow``.

The lanes of one chirp may arrive up to two samples apart, at any phase of the
two PHY clocks. The deskew holds each lane at its chirp marker until all eight
show one, and then releases them together. If some lane holds a marker for
``MARKER_WAIT`` (24) ``clk`` cycles and another still shows none, the held
samples are discarded, ``STATUS.marker_timeout`` is set, and every lane
searches again from its next marker. After the release, the eight lanes are
read in lockstep. A chirp marker on any lane at a sample other than the first
of a chirp, or a missing marker on any lane at the first sample, aborts the
capture in progress, sets ``STATUS.marker_error`` and starts a new search.
All eight held samples are dropped with the failed group, so that the search
moves on to the next markers. While either PHY is in reset, the deskew drops
the heads of all eight lanes without a flag. The first marker timeout after any reset is not
flagged, because the lanes leave reset at different times and a marker pair
can straddle the releases.

A capture starts only when all eight aligned heads carry the frame marker and
``CONTROL.enable`` is set. Clearing ``CONTROL.enable`` during a capture does
not stop it. A capture takes ``CHIRPS`` (128) chirps. A frame marker inside a
capture counts as a marker error. Every abort of a capture, whatever its
cause, sets ``STATUS.capture_abort``. A frame that starts before
the previous frame's read-out has ended is dropped whole (all its chirps) and
sets ``STATUS.frame_drop``. Chirps that arrive with no capture in progress are
discarded.

4 Output words
==============

The output is a valid/ready stream of 256-bit words. A word moves on a rising
``clk`` edge with ``out_valid`` and ``out_ready`` both high. Once
``out_valid`` is high, it and the word stay unchanged until they move. A frame
gives 128 range bins times 16 Doppler bin positions times 6 transmitters, that
is 12,288 words, in the order below.

* Range bin *b* from 0 to 127.
* Within it, bin position *j* = bitrev4(*m*) for *m* from 0 to 15, the order
  in which the band decisions complete.
* Within it, transmitter *t* from 0 to 5.

For each (*b*, *j*), the rotation *r* is the one chosen by the band decision
(section 5). The word holds, for every channel *c*, the Doppler output
``D_c[b][16 ((k_t + r) mod 8) + j]`` as {Q, I}, with ``out_range`` = *b*,
``out_doppler`` = 16 *r* + *j* and ``out_tx`` = *t*. ``out_last`` is high on
the word (127, 15, 5). Here *k_t* is the band of transmitter *t* in
``CODE``.

5 Band decision
===============

The Doppler code gives transmitter *t* the band *k_t* and leaves bands *e1*
and *e2* empty (``CODE`` and ``EMPTY``). For range bin *b* and bin position
*j*, the band power is the sum over the eight channels of the magnitudes in
that band,

::

   P[q] = sum over c of  I^2 + Q^2  of  D_c[b][16 q + j],   q = 0 .. 7   (35 bits)
   cost(r) = P[(e1 + r) mod 8] + P[(e2 + r) mod 8],          r = 0 .. 7   (36 bits)

and *r* is the rotation of least cost, the lowest *r* on a tie. When *e1* and
*e2* are four bands apart, cost(*r*) equals cost(*r* + 4), so *r* is always 0
to 3 and a rotation by four bands cannot be told apart. The block then works
on as usual and ``STATUS.code_ambiguous`` reads 1. When *e1* equals *e2*, the
cost is twice one band's power and the same rule applies.

6 Number formats
================

The table gives every number format on the data path. ``>>`` is an arithmetic
shift to the right (toward minus infinity) and ``sat16`` limits a value to
-32,768 to 32,767 and sets the pass's saturation flag when it does.

======================  ==================================================================
Quantity                Format and rule
======================  ==================================================================
lane sample             16-bit I and Q, two's complement
window coefficient      unsigned 16 bits, value w / 32,768 (0x8000 is 1.0)
windowed sample         ``sat16((x * w + 2^14) >> 15)``, for I and Q separately
engine data             24-bit two's complement I and Q; no overflow is possible
twiddle factor          ``c_e = floor(16384 cos(2 pi e / 128) + 0.5)``,
                        ``s_e = floor(16384 sin(2 pi e / 128) + 0.5)``, e = 0 .. 127
twiddle product         ``re = (a c_e + b s_e + 2^13) >> 14``,
                        ``im = (b c_e - a s_e + 2^13) >> 14``, for the input a + jb
pass output             ``sat16((v + 2^(s-1)) >> s)`` for a shift s of 1 to 15,
                        ``sat16(v)`` for s = 0
corner-turn entry       range output {Q, I}, 16 bits each
Doppler output          {Q, I}, 16 bits each, after the Doppler shift
magnitude               I^2 + Q^2 of the Doppler output, unsigned 32 bits
channel sum             35 bits unsigned
======================  ==================================================================

The transform is the 128-point radix-2^2 decimation-in-frequency FFT given
below. It is exact except at the twiddle products, which round as stated, so
the recursion fixes every result bit. ``x`` is a block of ``n`` inputs in
natural order and the result is in the engine's output order.

::

   stage(x, n):                      # n = 128, 32, 8; then 2
     if n == 2: return [x[0] + x[1], x[0] - x[1]]
     for k1 in 0..1, k2 in 0..1, i in 0..n/4-1:
       a = x[i]       + (-1)^k1 x[i + n/2]
       b = x[i + n/4] + (-1)^k1 x[i + 3n/4]
       h = a + (-j)^k1 (-1)^k2 b
       y[n/2 k1 + n/4 k2 + i] = twiddle(h, (128/n) i (k1 + 2 k2))
     return concatenation of stage(y[m n/4 .. m n/4 + n/4 - 1], n/4) for m = 0..3

The output at position *T* (0 to 127) of a block is the frequency bin
bitrev7(*T*). ``twiddle(h, 0)`` returns *h* unchanged, as the rounding rule
gives.

7 Configuration ring
====================

The nine ring nodes form one shift register of 9 x 32 bits, in the order
``ring_in``, top node, ``u_channel0`` to ``u_channel7``, ``ring_out``. Each
node holds a 32-bit command register. On a rising ``ring_clk`` edge with
``ring_shift`` high, every node shifts its register left by one bit, taking
its input into bit 0 and passing bit 31 on. ``ring_out`` is bit 31 of the last
node. The last node's command is therefore shifted in first.

On a rising edge with ``ring_update`` high and ``ring_shift`` low, every node
whose command has the access bit set executes it in the ``clk`` domain.
``ring_update`` with ``ring_shift`` high is ignored. The command and its
response have the format below.

=========  ========  ==========================================================
Bits       Field     Meaning
=========  ========  ==========================================================
31         write     1 writes ``data`` to the register, 0 reads it
30         access    1 executes the command, 0 leaves the node untouched
29:22      address   register address in the node
21:0       data      write data; in the response, the register's value
=========  ========  ==========================================================

The response replaces the command in the node's register within four
``ring_clk`` cycles after the update edge. It holds the access bit, the address
and the register's value after the command, with the write bit cleared. A
register without a field in a bit reads 0 there, and an address that holds no
register reads 0 and ignores writes. The host must leave at least six
``ring_clk`` cycles without ``ring_shift`` or ``ring_update`` after an update
edge. A shift inside that time leaves the node's register undefined. An
update before the response is loaded is ignored, and one after it is
executed. The handshake meets these times for any ``clk`` period up to
4.5 ns.

Both the top and the partition registers are in the ``clk`` domain, and a
command and a ``clk``-side write (a status flag being set) that meet in one
cycle are resolved as each register's row states.

7.1 Top registers
-----------------

The top node's registers are listed below with their reset values.

==========  ===============  ======  =======  ==================================================
Address     Name             Access  Reset    Fields
==========  ===============  ======  =======  ==================================================
0x00        ``ID``           R       0x2f0e1  block identifier
0x01        ``CONTROL``      RW      0x1      [0] enable: frames are captured
0x02        ``CODE``         RW      0x2c688  [3t+2:3t] band k_t of transmitter t, t = 0..5
0x03        ``EMPTY``        RW      0x3e     [2:0] e1, [5:3] e2
0x04        ``STATUS``       RW1C    0        [0] frame_drop, [1] marker_timeout,
                                              [2] marker_error, [3] lane_a_overflow,
                                              [4] lane_b_overflow, [5] capture_abort,
                                              [6] code_ambiguous (read only, from ``EMPTY``)
0x05        ``FRAMES``       R       0        [15:0] frames read out completely, wraps
0x80-0xff   ``WINDOW[i]``    RW      0x8000   [15:0] coefficient of sample or chirp i
==========  ===============  ======  =======  ==================================================

A ``STATUS`` flag set by the hardware in the same cycle as a write of 1 to it
stays set. ``CODE`` and ``EMPTY`` take effect at the next band decision, and a
change during a frame leaves that frame's rotations undefined. A ``WINDOW``
write during a capture or a Doppler pass changes the coefficient from the next
command that uses it.

7.2 Partition registers
-----------------------

Each partition's node has the registers below.

==========  ===============  ======  =======  ==================================================
Address     Name             Access  Reset    Fields
==========  ===============  ======  =======  ==================================================
0x00        ``ID``           R       0x2f0c1  partition identifier
0x01        ``SHIFT``        RW      0x17     [3:0] range shift, [7:4] Doppler shift
0x02        ``STATUS``       RW1C    0        [0] range saturation, [1] Doppler saturation
0x03        ``SCRATCH``      RW      0        [21:0] free
==========  ===============  ======  =======  ==================================================

A saturation flag set in the same cycle as a write of 1 to it stays set. A
``SHIFT`` change takes effect on the next engine output.

8 Partition ports
=================

The ports of ``rfe_channel`` all sit on the edge that faces the spine. The
``cmd_``, ``smp_``, ``mag_`` and ``rd_`` ports are registered at the pins. The
ring and scan ports are not.

=================  =====  ===  ============  ===================================================
Port               Width  Dir  Clock         Function
=================  =====  ===  ============  ===================================================
``clk``            1      in                 core clock
``rst``            1      in   ``clk``       reset, high active, synchronous, from the top
``ring_clk``       1      in                 ring clock
``ring_rst``       1      in   ``ring_clk``  ring reset, high active, synchronous, from the top
``cmd_valid``      1      in   ``clk``       advance the engine by one sample
``cmd_pass``       1      in   ``clk``       0 range pass, 1 Doppler pass
``cmd_flush``      1      in   ``clk``       the sample is zero and its block is discarded
``cmd_chirp``      7      in   ``clk``       chirp number
``cmd_index``      7      in   ``clk``       sample number (range) or range bin (Doppler)
``cmd_coef``       16     in   ``clk``       window coefficient for this sample
``smp_data``       32     in   ``clk``       lane sample {Q, I}, range pass only
``mag_valid``      1      out  ``clk``       a Doppler output's magnitude is on ``mag_value``
``mag_value``      32     out  ``clk``       I^2 + Q^2 of that output
``rd_valid``       1      in   ``clk``       read-out request
``rd_addr``        7      in   ``clk``       Doppler bin to read
``rd_half``        1      in   ``clk``       range bin parity to read
``rd_data``        32     out  ``clk``       {Q, I}, in the third cycle after the request
``ring_shift``     1      in   ``ring_clk``  as at the top
``ring_update``    1      in   ``ring_clk``  as at the top
``ring_in``        1      in   ``ring_clk``  from the previous node
``ring_out``       1      out  ``ring_clk``  to the next node
``scan_en``        1      in   all           scan enable
``scan_in``        P      in   all           scan chain inputs
``scan_out``       P      out  all           scan chain outputs, tied low in the RTL
=================  =====  ===  ============  ===================================================

P is ``PART_SCAN_CHAINS`` in ``rfe_pkg``.

8.1 Command stream
------------------

The top drives the same command to all eight partitions in the same cycle,
so they compute in lockstep. In each command the position of the sample
within its 128-sample block is ``cmd_index`` in the range pass and
``cmd_chirp`` in the Doppler pass. The positions of consecutive commands with
``cmd_valid`` high always count up by one, modulo 128, and a block always
starts at position 0.

* Range pass: ``cmd_chirp`` is the chirp *c*, ``cmd_index`` the sample *n*,
  ``cmd_coef`` = ``WINDOW[n]`` and ``smp_data`` the lane's sample.
* Doppler pass: ``cmd_chirp`` is the chirp *c*, ``cmd_index`` the range bin
  *b*, ``cmd_coef`` = ``WINDOW[c]``, and the sample is read from the
  corner-turn buffer.
* Flush: ``cmd_flush`` is high, the engine takes a zero sample, and the
  outputs of every block that started with a flush command are discarded. The
  top sends ``FLUSH_ADVANCES`` (256) flush commands after the last block of
  each pass.

The engine advances only on a command. Its output is valid only in the cycle
after an advance, so a stopped command stream stops ``mag_valid`` and the
corner-turn writes. Block *B*'s first output leaves the engine
``ENGINE_LATENCY`` advances after block *B*'s first input.

8.2 Range write and Doppler read
--------------------------------

In the range pass the outputs at positions 4m to 4m+3 of chirp *c*'s block are
range bins *b*, *b* + 64, *b* + 32 and *b* + 96, with *b* = bitrev5(m). They
are written as one word to bank *c*[6:3] at address {*c*[2:0], *b*[4:0]}, with
the output at position 4m + *l* in lane *l* (bits [32l+31:32l]). In the
Doppler pass the command for chirp *c* of range bin *b* reads bank *c*[6:3] at
address {*c*[2:0], *b*[4:0]} and takes lane {*b*[5], *b*[6]}.

8.3 Doppler output and read-out
-------------------------------

A Doppler output at position *T* of range bin *b*'s block is Doppler bin
*k* = bitrev7(*T*). It is written to the reorder buffer at address *k*, in the
half *b*[0] (bits [32 b[0] + 31 : 32 b[0]]), and its magnitude is sent on
``mag_value`` with ``mag_valid`` high. The eight partitions' ``mag_valid``
pulses are aligned cycle for cycle.

A request with ``rd_valid`` high reads address ``rd_addr`` in half
``rd_half``, and ``rd_data`` holds the word in the third cycle after the
request cycle. Between requests ``rd_data`` holds the last word read, and
``mag_value`` the last magnitude; both are 0 after ``rst``. A request and a
write to the same address in one cycle return the word as it was before the
write. The top never reads a half while the
engine writes the same half: it holds the Doppler pass so that the block of
range bin *b* + 2 does not start to leave the engine before the last request
for range bin *b*.
