.. ---------------------------------------------------------------------------
.. mutants.rst  Mutant runs on the top-level testbench
.. ---------------------------------------------------------------------------

=============================
Run record: mutants
=============================

``signoff run signoff/rfe_top.toml --only mutants`` draws 30 mutants over
all modules and 20 in control logic, and needs 26 and 14 of them caught.

The first run (testbench of 01e6f70) caught 25 of 30 and failed. Its
survivors were a carry constant in the second twiddle multiplier of
channel 5, the acknowledge synchronizer of channel 1's ring node, the reset
value of one bank's enable register, the reset value of the output FIFO's
full flags, and a stuck read request in channel 1's spine stage::

   fail all: 83.333 % (at least 85), 25 of 30 caught

The testbench of c8fd4c5 answers two of them. The lanes are rotated across
the case channels, so the rare twiddle carry (a c + b s = 0x1FFF modulo 2^14
with equal bit 1 of c and s) is reached in the back-pressure run. The ring
run slows ``clk`` to 250 MHz while no lane streams, so an acknowledge that
arrives early returns stale data. Any ``out_valid`` outside a frame now
fails too.

==========  ============  ================  ====================
Testbench   All modules   Control logic     Verdict
==========  ============  ================  ====================
01e6f70     25 of 30      passed            FAIL
c8fd4c5     27 of 30      20 of 20          PASS
==========  ============  ================  ====================

The three survivors have no effect at the ports. A bank's enable register
only reads during reset, and every corner-turn word is rewritten before it
is read again. The full flag of output FIFO slot 9 can only be popped early
before an even-numbered word, and slot 9 always holds odd-numbered ones. A
stuck read request repeats a read of the same address, whose data the top
takes in the same cycle either way. The bank enable survivor no longer
exists in bb452a1, where the bank input registers have no reset.

The CI command (``make -j4 ci`` through ``.ci/run`` in a clean clone of
1be1785 with an empty HOME, 17 min 46 s in all) then ran the check at both
levels on the RTL of 93571a1. Both passed.

===========  ============================  ==========================================
Level        Verdict                       Survivors
===========  ============================  ==========================================
rfe_top      PASS, 2 of 2 items, 709 s     17: spine read request stuck at 1
rfe_channel  PASS, 2 of 2 items, 614 s     20: a Booth digit of the second twiddle
                                           multiplier's sine factor; 99: the reorder
                                           buffer's read_pending_q stuck at 1; 106:
                                           the reorder write enable's reset lost
===========  ============================  ==========================================

Survivor 20 changes the result only when (im c - re s + 2^13) modulo 2^14 is
0x3FFF at a sine factor with bit 1 set, which no channel of the three cases
reached. With the noise seed of ``config_b`` at 8023 instead of 23, its case
channel 3 reaches it, and the check on that case (``--only bench,mutants``)
caught it: 29 of 30 and 18 of 20, with 99 and 106 left. Neither can be seen at
a top port. A stuck ``read_pending_q`` reloads ``rd_data`` in cycles that
carry no requested word, and the top stores ``rd_data`` only in the cycle of
its own request. A lost reset of the reorder write enable adds one write in
the first reset cycle, and every address of a half is written again before it
is read. A partition-level testbench driving ``rd_`` directly would see the
first.
