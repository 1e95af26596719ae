.. ---------------------------------------------------------------------------
.. partition_placement.rst  Partition placed timing, three runs
.. ---------------------------------------------------------------------------

=====================================
Run record: partition placed timing
=====================================

Each run took ``rfe_channel`` through the project's floorplan, grid, scan
swap and timing-driven global placement with repair, and was timed at SS
with 5% OCV, 30 ps setup uncertainty and ideal clocks. Scan flops and the
engine's clock gate are in every run.

The first run (RTL of 559013c) failed by 619 ps over about 1,800
endpoints. The paths were of two kinds::

   1581  u_range_pack lane_q  -> u_ct_buffer.g_group[*] ... write_word_q (falling edge)
     28  rst                  -> u_magnitude.mag_value[*]
   wns max -618.72

The corner-turn write word went from one rising-edge register to the
falling-edge input registers of all sixteen banks, a half-cycle path across
the whole array, and the raw ``rst`` port reached every register in the
same half cycle. In 2d456a8 each bank group takes the write word, address
and bank enables one cycle earlier in its own channel, the bank input
registers lose their reset, and ``rst`` is registered at its pin.

The second run (2d456a8) left 17 endpoints at -48.4 ps, all half-cycle read
requests from the ``cmd_`` pin registers to banks across the array::

   Startpoint: cmd_chirp_q[6]
   Endpoint:   u_ct_buffer.g_group[2].g_bank[2].u_bank.enable_q (falling edge)
   slack (VIOLATED)  -48.4

In bb452a1 the read request is also registered in each group's channel, and
the window's matching delay grows by one cycle. The third run met setup.

The results are listed below.

=====  ========  ==========  ===========  ==========  =========================
Run    Commit    WNS (ps)    TNS (ps)     Hold (ps)   Global-route overflow
=====  ========  ==========  ===========  ==========  =========================
1      559013c   -618.7      -428,102     -0.4        not run
2      2d456a8   -48.4       -335.7       -1.0        29,031
3      bb452a1   0.0         0.0          -0.05       27,298
=====  ========  ==========  ===========  ==========  =========================

The paths that the requirements name were reported in run 3 as follows::

   Startpoint: u_ct_buffer.g_group[0].g_bank[2].u_bank.u_ram
   Endpoint:   u_window.input_im_q[5]
                  119.6   slack (MET)                  corner-turn read
   Startpoint: u_ct_buffer.g_group[0].write_banks_q[3]
   Endpoint:   u_ct_buffer.g_group[0].g_bank[3].u_bank.address_q[7] (falling)
                   72.3   slack (MET)                  SRAM input, half cycle

The corner-turn read runs from a bank's clock through the 0.240 ns read (the
typical view derated by 10%), the group select and the final select into the
engine input register. Its figure rests on the typical-only SRAM view and is
an estimate. The partition's ``mag_`` and ``rd_data`` outputs leave from pin
registers with 750 ps of the cycle given to the top. Hold is shown
before the clock tree and is not yet meaningful.

Open: global routing of run 3 ends with 27,298 overflows, 18,586 of them on
M2 and 8,016 on M4, while the average usage is 21%. They lie in gcells over
and beside the bank columns, where M1 to M4 are blocked and only M5 runs
north to south. That must be solved before detailed routing. Run 3 also
wrote its database before global_connect had joined the repair buffers'
supply pins; the floorplan rule script found 6,672 such pins, and the place
stage now ends with global_connect.
