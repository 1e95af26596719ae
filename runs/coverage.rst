.. ---------------------------------------------------------------------------
.. coverage.rst  Testbench coverage and run time at both levels
.. ---------------------------------------------------------------------------

===================================================
Run record: testbench coverage and run time
===================================================

The top-level testbench serves both levels, and the partition is measured
through it at ``dut.u_channel0`` to ``dut.u_channel7``. Coverage was taken
with ``signoff run signoff/rfe_top.toml --only coverage -j 3`` and the same
for ``rfe_channel``, on the testbench of a8793e8 and on the one of this
record. The bar is 90% of lines and of branches at each level.

1 Coverage
==========

Both levels were above the bar before this change. The table gives the
figures of the sign-off tool. The top's counts grew between the two
measurements because its east port gained the reset of ``out_last`` in
68658ca.

===============  ===========  =======================  ====================
Level            Testbench    Lines                    Branches
===============  ===========  =======================  ====================
``rfe_top``      a8793e8      99.81% (1,056 of 1,058)  99.40% (500 of 503)
``rfe_top``      this record  99.81% (1,062 of 1,064)  99.80% (507 of 508)
``rfe_channel``  a8793e8      100% (632 of 632)        99.36% (309 of 311)
``rfe_channel``  this record  100% (632 of 632)        100% (311 of 311)
===============  ===========  =======================  ====================

Apart from the sequencer line of section 1.1, the branches left open were
the saturating arms of the window's rounding::

   rtl/rfe_window.sv:195  rfe_window  cond_else  assign result_re = fits_re ? ...
   rtl/rfe_window.sv:196  rfe_window  cond_else  assign result_im = fits_im ? ...

No case reaches them, because every case sample times its coefficient fits
16 bits. The window's saturation flag was therefore never tested. The
``errors`` run now writes 0xffff to ``WINDOW[3]`` and ``WINDOW[39]`` and a
range shift of 9 to every partition. It then streams chirps 0 to 6 of the
workload case, with a wrong chirp marker at sample 77 of chirp 6. At those two
positions chirp 5 exceeds half scale in four of the eight channels, in I in
two of them and in Q in the other two. The bench predicts each partition's
range saturation flag from the rule for the windowed sample in the interface
document (section 6), and all eight flags are checked. A shift of 9 keeps
every pass output within 16 bits, so the flag comes from the window alone.

1.1 Unreachable code
--------------------

Lines 151 and 152 of the sequencer cannot be reached from the top's ports::

   rtl/rfe_sequencer.sv:151  rfe_sequencer  case  default: begin

They are the default arm of the frame-state case. The state register is loaded
only by reset and by the six named arms, so its two spare codes never occur.
They are left uncovered, and no exclusion is needed while the bar is met.

2 Run time
==========

2.1 Where the time goes
-----------------------

The bench check builds the bench once and then starts every run, three at a
time. The table compares the two testbenches, measured back to back on the
same machine at a load of about 8 on 15 cores.

=================================  ==========  ===========
Step                               a8793e8     this record
=================================  ==========  ===========
Verilator translation              15.5 s      10.1 s
C++ compile, three jobs            61 s        41 s
Runs, sum of wall times            68.2 s      37.7 s
Whole bench check                  110 s       90 s
=================================  ==========  ===========

The compile waits for the testbench's initial process. Verilator builds it as
a single coroutine, with every task expanded at each call, and compiles it
without optimization because of its length (6.7 MB of C++). The ring exchange
task alone was expanded at about 70 calls. It now runs as a process of its
own, and the shifted-out chain is a module variable instead of a copied
argument, which cuts the coroutine to 2.8 MB.

In the runs, every clock edge costs about the same simulation time whether
the design is busy or idle, because the eight partitions are evaluated on
each step. The run time therefore follows the number of distinct clock
edges. A capture with 400 MHz lanes takes about 41,000 ``clk`` cycles, and
two PHY clocks at different phases add about 80% more steps to it. The
specification accepts frames of 64 chirps, but ``CHIRPS`` is 128 in
``rfe_pkg`` and the bench may not override a parameter, so every capture
stays at 128 chirps.

2.2 Changes
-----------

The testbench was changed as listed below. No check was removed.

* Ring traffic with no frame in flight runs with ``clk`` at 4.5 ns, the
  longest period for which the handshake is specified (it was 4.0 ns), and
  lane clocks that carry no samples run at 200 MHz instead of 400 MHz.
* Runs that do not study the lane crossings (``config_b``, ``ambiguous``,
  ``errors``, ``ring`` and ``reset_ring``) run both PHY clocks in phase, so
  their edges share a step. The workload, skew and reset runs keep their
  phase offsets.
* The workload frame carries the two samples of skew at the worst phase,
  which had a frame of its own in the ``skew`` run. ``FIGURE readout_cycles``
  stays at 16,826. The ``skew`` run keeps the six-sample case and then sends
  four chirps at two samples with captures off, which must pass without a
  flag.
* The frame after the core reset is read out under back-pressure, which
  replaces the ``backpressure`` run.
* ``reset_lane`` replaces ``reset_lane_a`` and ``reset_lane_b``. It aborts one
  capture with a lane A reset and the next with a lane B reset, each followed
  by the second reset over the short frame's marker, and resets both PHYs
  during the Doppler pass of the frame that follows.
* The dropped frame starts during the read-out of the ``ambiguous`` frame,
  and the ``errors`` run has no frame of its own.

A run of the old set captured ten full frames and read out nine, and the new
set captures six and reads out five. The runs before and after are listed
below with their wall times from the measurement of section 2.1.

================  ==============================================  ==========  ===========
Run               Frames                                          a8793e8     this record
================  ==============================================  ==========  ===========
``workload``      one at 200 MHz, with two samples of skew        6.48 s      7.85 s
``config_b``      one                                             10.31 s     5.58 s
``ambiguous``     one, then the dropped frame                     7.16 s      4.16 s
``reset_core``    one lost, then one under back-pressure          9.13 s      8.89 s
``reset_lane``    one, after two aborted captures                 12.28 s     5.10 s
``reset_ring``    none                                            1.24 s      0.85 s
``skew``          none (one at 200 MHz before)                    7.59 s      1.15 s
``ring``          none                                            2.59 s      2.64 s
``errors``        none (one and the dropped frame before)         6.06 s      1.52 s
``backpressure``  (now in ``reset_core``)                         5.36 s      -
Total                                                             68.2 s      37.7 s
================  ==============================================  ==========  ===========

The old ``reset_lane`` figure is the sum of ``reset_lane_a`` and
``reset_lane_b``. The two reports read::

   a8793e8      PASS  bench  17 of 17 items passed, 110 s
                      note: the runs took 68 s in all; over 40 s makes gatesim and mutants slow
   this record  PASS  bench  15 of 15 items passed, 90 s

Wall times follow the machine's load. The same testbench took 42 s in a run
at a load of about 10 and printed the note again, so the 40 s aim holds only
with some headroom on the machine.

3 Mutants
=========

``signoff run ... --only mutants -j 3`` was run once at each level on the
testbench of this record. The table compares it with the last results in
runs/mutants.rst.

===============  ==========================  ==========================  ================================
Level            Before                      This record                 Survivors
===============  ==========================  ==========================  ================================
``rfe_top``      29 of 30, 20 of 20          29 of 30, 20 of 20          17: spine read request stuck at 1
``rfe_channel``  29 of 30, 18 of 20          30 of 30, 18 of 20          99 and 106, as in runs/mutants.rst
===============  ==========================  ==========================  ================================

The survivors are the ones explained in runs/mutants.rst, and none of them
changes a top port.

4 Not run
=========

Gate-level simulation (``gatesim``) was not run with this testbench, and the
unit testbench ``tb/rfe_fft_engine_tb.sv``, which sign-off does not use, was
not run either. The bench, coverage and mutant checks of both levels passed
on the RTL of 68658ca, except the partition's coverage, which was taken just
before that commit's change to the top's east port, outside the partition.
