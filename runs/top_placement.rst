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
