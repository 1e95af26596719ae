.. ---------------------------------------------------------------------------
.. partition_route.rst  Partition routability, clock tree and routing
.. ---------------------------------------------------------------------------

==================================================
Run record: partition from placement to GDS
==================================================

1 Routability of the placed partition
=====================================

The placed partition of bb452a1 ended global routing with 27,298 overflows
at an average usage of 21%. The congestion report held 10,585 gcells, and
nearly all of them had no horizontal capacity at all::

   violation type: Horizontal congestion
        srcs: net:net7852 net:net7750
        comment: capacity:0 usage:2 overflow:2
        bbox = (85.5000, 83.7900) - (86.0700, 84.3600) on Layer -

These gcells lie over the bank columns, where M1 to M4 are blocked and
only M5 runs north to south. A picture of the placement with the overflow
gcells drawn over it showed them in horizontal stripes across the inner
six bank columns, between the channels. The nets named in them joined
registers of two or three channels with no pin in the band, for example::

   net7852  u_ct_buffer.g_group[1].write_word_q[40]   channel 1  ( 97.7, 100.6)
            u_ct_buffer.g_group[0].write_word_q[40]   channel 0  ( 36.1, 100.3)
            place7853 (BUFx3, timing-driven placer)   channel 2  (152.4, 100.0)

The placer had put the range packer's output logic and its own buffers in
channel 2, halfway up the bank rows, because the write word reaches all
four groups. Such a net can only leave a channel through its mouth, so the
router had to cross the bank columns or detour far outside the net's box.

The fix was made in five steps, each judged at global route. Each channel
above the band is now an exclusive region that holds only its bank group.
The group is found from the register names and then grown over the
unnamed logic whose loads, or whose drivers, all lie in the group (about
1,720 cells and 331 um^2 per channel). The buffers that the timing-driven
placer keeps are removed again after it. A net that still reaches more than
one channel (the write word, the addresses, ``rst`` and ``scan_en`` among
others) gets one buffer under each channel mouth, 618 in all. Repair and
clock buffers that land above the band join the channel that their nets
reach, or move down into the band. Finally, the two register files moved
from the middle of the band to its corners, because they blocked M1 to M4
over three quarters of its height, and the scan input pins moved east of
the delay line. The runs are compared below. Spanning nets are nets with
pins in more than one channel above the band.

=====  ======================================  ========  ======  =====  ========  ========  ========  =========
Run    Change                                  Overflow  M2      M4     Spanning  WNS (ps)  TNS (ps)  Hold (ps)
=====  ======================================  ========  ======  =====  ========  ========  ========  =========
P0     bb452a1 as committed                    27,298    18,586  8,016  -         0.0       0.0       -0.05
P1     exclusive channel regions               16,271    10,269  5,959  -         0.0       0.0       +1.05
P2     placer keeps no buffers                 -         -       -      -         -         -         -
P3     placer buffers removed, mouth buffers   4,609     2,785   1,750  43        -6.9      -44.9     +1.05
P4     register files in the band corners      60        0       60     6         -6.7      -41.9     +0.41
P5     buffers join channels by their nets     0         0       0      0         -31.3     -73.2     +0.41
=====  ======================================  ========  ======  =====  ========  ========  ========  =========

Run P2 stopped in global placement with GPL-0307 (divergence at an overflow
of 0.74), so its buffers are taken out after placement instead. Timing is at SS with ideal clocks and placement parasitics. The worst path of
P5 is a corner-turn select, from ``u_ct_buffer.g_group[2].bank_select_q[3]``
through the 128 first-level select gates of channel 2 and the final select
into ``u_window.input_re_q[13]``. The corner-turn read from a macro met by
60.3 ps and the half-cycle SRAM inputs by 32.2 ps. The core stayed at
248.94 x 216 um and 54.0% starting utilization, and
``flow/scripts/check_floorplan.tcl`` passed on the floorplan and the placed
database of P5. Each place run took about 15 minutes on four threads.

2 Scan chains
=============

The chains are stitched after global placement within the band or within
one channel, in a serpentine of 10 um strips in the band and up one half
and down the other of each channel. In each chain the falling-edge flops
come first. The place stage prints each chain and fails on any chain over
400 flops, on a second clock, on a falling-edge flop after a rising-edge
one, on a synchronizer stage, or when a scan flop is left out. The chains
of P5 are summarized below.

==========  ===================  =======  =====================  ========
Chains      Region               Flops    Falling-edge flops     Clock
==========  ===================  =======  =====================  ========
0 to 12     band                 390-391  0 to 46 per chain      clk
13 to 20    channels, two each   357      195 to 357 per chain   clk
21          band                 34       0                      ring_clk
==========  ===================  =======  =====================  ========

The 7,964 scan flops use all 22 chains, and the band chains are 97% full.
The six synchronizer flops of ``u_ring_node`` and ``u_ring_rst_sync`` stay
plain flops off the chains.
