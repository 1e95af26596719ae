.. ---------------------------------------------------------------------------
.. design_review.rst  Findings of the plan reviews and their closure
.. ---------------------------------------------------------------------------

===========================
Fujieda-RFE design review
===========================

1 Findings
==========

The architecture plan was reviewed before design work by readers who had only
the requirements and the plan, and a second review of the plan followed. The
table below lists each fault that they showed with a concrete case, the fix
taken into the plan and the specification, and the run that must show it
closed.

.. list-table::
   :header-rows: 1
   :widths: 6 8 38 30 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - Bit-reversed output gives range bins b, b+64, b+32, b+96 in four
       consecutive outputs. With a lane select of bin[6:5], range bin 48
       reads the lane of bin 80, so bins 32 to 95 are swapped in every frame.
       The band order within a run of eight has the same fault.
     - Lane {bin[5], bin[6]}, band of output q {q[0], q[1], q[2]}
       (interface sections 8.2 and 8.3).
     - ``test=workload`` with targets in range bins 32 to 95 and in several
       bands, word by word against the model.
   * - DR-2
     - serious
     - A 16-bit power spans 48 dB. A target at -55 dBFS gives zero power in
       every band, all rotations tie at r = 0, and its transmitters are read
       from the wrong bands with the wrong Doppler tag.
     - Full 32-bit I^2 + Q^2 on ``mag_value`` and a 35-bit channel sum.
     - ``test=workload`` with a strong (-6 dBFS) and a weak (-55 dBFS)
       target in one frame.
   * - DR-3
     - serious
     - The engine clock gate opened only on a valid command, so no engine
       register saw reset. A core reset in mid-Doppler-pass left about 40
       valid tokens that appeared as ``mag_valid`` pulses and reorder writes
       in the next range pass. Gate-level runs from all ones failed alike.
     - The gate also opens during reset. Its test enable is ``scan_en``.
     - ``test=reset_core``, gate-level runs from all ones, four-state reset
       simulation.
   * - DR-4
     - serious
     - A reset cleared only one side of each crossing. A lane B reset
       with write pointer 13 and read pointer 11 changes three Gray bits at
       once, and the core pops phantom entries and merges two chirps. A short
       core pulse could be missed by the 5 ns lane clock. A ring reset left
       the ``clk`` half of every handshake running.
     - Every reset is synchronized into each domain that shares a crossing,
       both halves are reset together, and the minimum pulse and first
       accepted transfer are stated (specification section 5).
     - ``test=reset_core``, ``test=reset_lane``,
       ``test=reset_ring``.
   * - DR-5
     - serious
     - A 40 ps SRAM clock lead made of buffers shrinks to about 21 ps at FF,
       and bank input hold fails by about 13 ps. Set at FF, it grows to about
       75 ps at SS and the skew passes 100 ps. The skew sum also left out the
       18 SRAM clock pins, and hold buffers on about 2,500 SRAM inputs would
       take most of the 10% limit.
     - No clock lead. Every SRAM input is registered on the falling edge at
       the macro, and SRAM clock pins are balanced with the flops inside the
       80 ps skew budget.
     - Partition clock tree run (FF hold on every SRAM pin, no hold
       buffers), hold-buffer area script, flat skew script with SRAM pins.
   * - DR-6
     - moderate
     - A gated engine output stayed valid while the engine was stopped. With
       ``out_ready`` low for 50 cycles inside a run of eight, the top adds one
       power 50 times, and at the lane rate the range packer sees each output
       five times.
     - An engine output is valid only in the cycle after an advance. The
       decision and the packer count outputs.
     - ``test=reset_core``, whose second frame runs under back-pressure.
   * - DR-7
     - moderate
     - Pin registers on every partition port shift partition k's ring
       command by 2k bits and put ``scan_en`` on a chain.
     - Only ``cmd_``, ``smp_``, ``mag_`` and ``rd_`` are registered at the
       pins. Ring and scan ports are timed directly.
     - ``test=ring`` over all nine nodes, scan shift simulation.
   * - DR-8
     - moderate
     - A depth-8 lane FIFO holds four samples of skew with one entry spare.
       One more lane period in the pointer loop makes the write side see it
       full and lose a sample, and the PHY cannot be stalled.
     - Accepted skew is two samples at any phase of the PHY clocks, with
       depth 8.
     - ``test=workload`` at two samples and the worst phase, and
       ``test=skew`` beyond it with the stated error.
   * - DR-9
     - moderate
     - With one source point per bump, the bank array (about 1.25 W/mm^2)
       drops about 2.1% at the top against its 1.5% share.
     - Each bump is a set of source points over a 16 um pad on the M9
       straps, one pad of each rail per 50 x 50 um tile.
     - ``signoff run`` ir at both levels, with the sources in the top
       configuration.
   * - DR-10
     - moderate
     - The top storage alone is about 7,100 flops. With a write multiplexer
       on each bit the top reaches about 20,000 cells before control,
       against the 17,000 estimate.
     - Clock-gated writes in the lane FIFOs, window table and output FIFO,
       output FIFO depth from the read round trip, planned size from the
       first synthesis.
     - First synthesis cell count at both levels, recorded in ``runs/``.
   * - DR-11
     - minor
     - The budget limited the engine pipeline to 40 cycles, although it
       allows far more.
     - The limit is derived from the budget. With a flush of 256 advances the
       engine latency may reach 256 advances, and it is 160 (specification
       section 2.2).
     - ``test=workload``, ``FIGURE readout_cycles``.
   * - R2-1
     - serious
     - No FFT scaling or rounding rule was given, so a weak target could
       round to zero and a strong one overflow.
     - 24-bit engine data and a configurable shift with rounding and
       saturation before each 16-bit result (interface section 6,
       ``number_formats.rst``).
     - ``test=workload``, ``test=config_b``, ``model/dynamic_range.py``.
   * - R2-2
     - serious
     - After a lane reset the marker wait was unbounded, so the deskew could
       pair chirp 0 of lanes 4 to 7 with chirp 1 of lanes 0 to 3.
     - ``MARKER_WAIT`` (24 cycles) with discard and a new search, and a
       capture starts only when all eight aligned heads carry the frame
       marker.
     - ``test=reset_lane``, ``test=skew``.
