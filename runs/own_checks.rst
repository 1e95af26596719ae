.. ---------------------------------------------------------------------------
.. own_checks.rst  Scan shift and four-state reset runs
.. ---------------------------------------------------------------------------

=========================================================
Run record: scan shift and four-state reset simulations
=========================================================

1 Scan shift simulation
=======================

``make scan_shift_channel`` and ``make scan_shift_top`` write the level's
netlist from its database with OpenROAD and trace every chain from
``scan_in[i]`` through buffers, inverters and the SI-to-QN path of each scan
flop to ``scan_out[i]``. The trace gives each chain its length, its polarity
and the clock root and edge of its flops. The netlist is then simulated in
Icarus with cell models that Yosys builds from the kit's SS Liberty. The
script writes the clock gate models itself, ties the SRAM outputs to 0 and
replaces each hardened partition by a stand-in whose chain k is k + 1 flops
long. With ``scan_en`` high and every clock on one 100 MHz waveform, all
chains shift the same pattern: alternating bits for 400 shifts, then a
walking one whose gaps grow by one each time, 832 shifts in all.

A chain passes when its ``scan_out`` shows the pattern after exactly its
traced length, with its traced polarity. The check also fails on a trace
that does not end at its own ``scan_out``, on a chain of more than 400 flops,
on a chain with more than one clock or with a falling-edge flop after a
rising-edge one (section 1.4), on a scan flop that is on no
chain, and at the top on a partition chain that is not wired to the port that
the RTL gives it. It fails when it cannot run: a missing database or netlist,
a missing tool, no ``scan_in`` port or no scan flop.

1.1 Partition
-------------

The partition was checked on its placed database (``5_place.odb``, 50,116
instances with 6,624 taps), which has 22 stitched chains. Every chain passed::

   rfe_channel: 22 chains, 7964 scan flops, clocks clk, ring_clk
   chain  length  polarity  clock                     result
      14     376  direct    clk rising                pass
      15     384  direct    clk falling               pass
      21      34  direct    ring_clk rising           pass
   SCAN SHIFT PASS: 22 chains, 7964 scan flops, 174 s

The chains are summarized below. Each SDFH and SDFL stage inverts, and the
polarity of every chain follows the parity of its length.

=======  ======  =========  ==================  ======
Chains   Flops   Polarity   Clock               Result
=======  ======  =========  ==================  ======
0-13     375     inverted   clk, rising         pass
14       376     direct     clk, rising         pass
15-20    384     direct     clk, falling        pass
21       34      direct     ring_clk, rising    pass
=======  ======  =========  ==================  ======

1.2 Broken chains
-----------------

To show that the check fails, three copies of the partition netlist were
edited by a script in the build folder and checked with the same command.
The edits were made on chain 5. The results are listed below.

===============================================  ============================================  ====
Netlist                                          Result                                        Exit
===============================================  ============================================  ====
as placed                                        all 22 chains pass                            0
SI of stage 200 left open                        chain 5 reaches no scan input after 200       1
                                                 flops, 175 flops on no chain, simulation
                                                 matches no shift count
SI nets of stages 100 and 250 exchanged          chain 5 shortened to 225 flops, 150 flops     1
                                                 in a loop on no chain
SE of stage 300 tied low                         trace passes, simulation of chain 5           1
                                                 matches no shift count
===============================================  ============================================  ====

The third case is found by simulation alone, because the trace follows SI
and QN only.

1.3 Top
-------

The first top databases that were checked predated the 22-chain partition
or the top's own chain stitching, and the check failed on them as it should.
With views of the wrong chain count it stops before tracing::

   SCAN SHIFT FAIL: netlist and Liberty views disagree: u_channel0: 20 nets on scan_in, 22 bits

On a placement without the top's stitching, the 176 partition chains passed
their port map, and the top's 32 ports failed::

       0       0  direct    -   scan_in[0] reaches no scan input; simulation matches no shift count
   11001 scan flops are on no chain, for example g_spine[0].u_spine_cmd/cmd_chirp_q[0]$_DFF_P_
   SCAN SHIFT FAIL: 33 problems, 67 s

Top placement run 6 (1f74802, ``runs/top_placement.rst``) stitches the top's
chains. On its database, with the partition views it was placed with, all
208 chains pass in 162 s::

     207      22  direct    -                         pass, through u_channel7 scan_in[21]
   SCAN SHIFT PASS: 208 chains, 11542 scan flops, 162 s

1.4 Routed partition, run R1
----------------------------

The placed databases above predate the present stitch, which puts each
chain's falling-edge flops at its head (``runs/partition_route.rst``,
section 2). On the databases of run R1 the check, as it stood, failed 13 of
the 22 chains, the same way on the placed and on the routed database::

    1     390  direct    clk falling, clk rising   mixed clocks: clk falling, clk rising; simulation matches 389 shifts direct
   SCAN SHIFT FAIL: 13 problems, 234 s

It counted the two edges of ``clk`` as two domains, and expected a chain's
shift count to equal its flop count. A bit crosses the one boundary from a
falling-edge flop to a rising-edge flop in half a cycle, so such a chain
shifts out one cycle early, which is what the simulation showed on all 13
(``N - 1`` shifts for ``N`` flops). Giving the flops 50 ps of clock-to-output
delay changed nothing, so no race between tree branches was involved. The
check now keys a chain's domain by its clock root only, fails a falling-edge
flop that follows a rising-edge one, and expects one shift fewer for a chain
with the boundary. The cell models also got that 50 ps delay, so that a
deeper branch of a routed tree cannot race its neighbour. On the routed
partition (``final.odb`` of R1)::

    1     390  direct    clk rising/falling        pass
   13     357  inverted  clk falling               pass
   SCAN SHIFT PASS: 22 chains, 7964 scan flops, 207 s

The revised check was seen to fail on a copy of the routed netlist with the
SI pin of ``cmd_chirp_q[0]`` (chain 7) tied low::

    7     142  direct    clk rising   u_engine.u_twiddle2.im_sum_q[34]$_DFF_P_ reaches no scan input; simulation matches no shift count
   248 scan flops are on no chain, for example cmd_chirp_q[0]$_DFF_P_
   SCAN SHIFT FAIL: 2 problems, 195 s

The new rule on edge order has not been seen failing, since no stitched
database has a falling-edge flop after a rising-edge one.

1.5 Routed top, run 10
----------------------

``make scan_shift_top SCAN_TOP_DB=build/rfe_top/final.odb`` on the routed
top of run 10 (``runs/top_route.rst``, section 9), with the routed
partition's slow view standing in for the eight partitions. All 208 chains
pass: the top's 32 (25 on ``clk``, three on each lane clock, one on
``ring_clk``) and the 176 partition chains through their port map::

    0     370  direct    clk rising                pass
  207      22  direct    -                         pass, through u_channel7 scan_in[21]
   SCAN SHIFT PASS: 208 chains, 11542 scan flops, 285 s

1.6 Routed top, run 12
----------------------

The same command on the routed top of run 12 (``runs/top_route.rst``,
section 11), with the slow view of partition R2 standing in for the eight
partitions, on one thread beside the sign-off runs. All 208 chains pass::

   SCAN SHIFT PASS: 208 chains, 11542 scan flops, 504 s

2 Four-state reset simulation
=============================

``make xprop`` simulates the RTL of both levels in Icarus with every register
and memory word starting at X. The SRAMs use the behavioural models in
``macros/`` and the clock gate uses the kit's RVT behavioural model. The
inputs stay quiet (no lane valid, no ring shift or update, ``scan_en`` low,
``out_ready`` high), and the outputs are sampled at every falling ``clk``
edge for 400 cycles after the last reset is released.

At the top, all four resets fall together at 0 ns with the clocks running
at unrelated phases (``clk`` 1 GHz, lane clocks 200 MHz, ``ring_clk``
100 MHz). The lane resets rise at 20 ns, and ``rst_n`` and ``ring_rst_n`` at
40 ns, the minimum pulses of the interface. The partition has no minimum
pulse of its own, so ``rst`` is held for 40 ``clk`` cycles and ``ring_rst``
for four ``ring_clk`` cycles, about the shortest that the top produces.

The outputs checked and their results are listed below.

============  ===================  =====================================================
Level         Output               Result
============  ===================  =====================================================
rfe_channel   ``mag_valid``        known
rfe_channel   ``ring_out``         known
rfe_channel   ``mag_value``        known (defined as 0 after ``rst``)
rfe_channel   ``rd_data``          known (defined as 0 after ``rst``)
rfe_top       ``out_valid``        known, and low from the third ``clk`` edge after
                                   ``rst_n`` falls
rfe_top       ``out_last``         X in all 400 cycles in the first run, known after
                                   the fix below
rfe_top       ``ring_out``         known
============  ===================  =====================================================

The top fails on ``out_last``::

   rfe_top outputs sampled at 400 clk cycles after the resets rose:
     out_last X or Z in 400 cycles, first at 40.2 ns
   FATAL: tb/xprop/xprop_top_tb.sv:198: XPROP FAIL: rfe_top, 1 of 4 checks

The word register of ``rfe_east_port`` has no reset and loads whenever
``out_valid`` is low, taking the tag of the output FIFO head, which is X
until a word is written. ``out_last`` is therefore X whenever ``out_valid``
is low. The fix belongs in ``rfe_east_port.sv``, either a reset on
``out_last`` or ``out_last`` loaded only with a valid word. The flag now has its own
register with a reset, loaded with a valid word only, and ``make xprop``
passes on both levels. The testbench gives 15 of 15 items with it.

To show that the check fails on a bad input, the runs below were made with
one reset held inactive (``+no_reset=PORT``) or with a copy of
``rfe_magnitude.sv`` in the build folder.

=================================================  ===================================================  ====
Run                                                Result                                               Exit
=================================================  ===================================================  ====
rfe_top, ``rst_n`` never asserted                  ``out_valid`` and ``out_last`` X from 40.2 ns,       1
                                                   ``out_valid`` not low in 437 cycles
rfe_channel, ``ring_rst`` never asserted           ``ring_out`` X in all 400 cycles                     1
rfe_channel, ``rst`` never asserted                ``mag_value`` and ``rd_data`` X in all 400 cycles    1
rfe_channel, ``mag_value`` reset removed           ``mag_value`` X in all 400 cycles                    1
=================================================  ===================================================  ====

Without ``rst``, ``mag_valid`` still becomes known, because its pipeline is
fed every cycle from the registered ``cmd_valid``.

3 Runtimes and tools
====================

The runtimes on one core are listed below.

======================================  =======
Run                                     Time
======================================  =======
``scan_shift_channel``                  175 s
each broken partition netlist           170-190 s
``scan_shift_top``                      67 s
``xprop``, both levels                  4 s
======================================  =======

Most of the scan time is the Icarus run of 832 shifts with all logic
toggling. The runs used OpenROAD 26Q2, Yosys 0.69 and Icarus 13.0. The
Debian package ``iverilog`` (Icarus 12.0) builds and runs both checks as
well.

4 Not checked
=============

* The routed partition and top netlists, which did not exist at the time of
  these runs. ``SCAN_CHANNEL_DB`` and ``SCAN_TOP_DB`` select them.
* The partitions' chains inside the top. The top run treats them as opaque
  stand-ins and checks only their port map.
* Shift timing. The simulation has no delays, and shift-mode hold is left to
  sign-off timing.
* The four-state run on netlists, and resets of one domain alone, which the
  testbench covers.
