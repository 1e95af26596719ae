.. ---------------------------------------------------------------------------
.. first_synthesis.rst  Cell counts of the first syntheses
.. ---------------------------------------------------------------------------

=====================================
Run record: cell counts at synthesis
=====================================

The partition was synthesized with OpenROAD-flow-scripts at 1.0 GHz
(``make channel_synth``: CORNER WC, empty ADDER_MAP_FILE, ``-noabc``, LVT
then RVT and SLVT), and the top with ``rfe_channel`` as a black box
(``make top_synth``). The counts are taken from each run's
``synth_stat.txt`` and include every flop, clock gate and buffer.

The table compares them with the estimates of the requirements.

===============  ========  ===========  =========  ==========================
Level            Commit    Cells        Estimate   Note
===============  ========  ===========  =========  ==========================
``rfe_channel``  559013c   41,552       29,000     first full RTL
``rfe_channel``  2d456a8   43,462       29,000     write stage per bank group
``rfe_channel``  bb452a1   42,571       29,000     read stage, 22 scan chains
``rfe_top``      94136d3   36,750       17,000     partitions as black boxes
===============  ========  ===========  =========  ==========================

Both levels are well above the estimates, at about 1.5 and 2.2 times. The
partition's FFT engine alone is about 21,000 cells (three Booth-coded
24 x 16 complex multipliers and 63 complex words of delay), and its sixteen
bank wrappers hold about 2,200 falling-edge input registers. At the top, the
band decision (8,900 cells), the lane FIFOs and deskew (8,600), the window
table (6,800) and the output FIFO (4,900) are storage and wide adders that
the function needs. Nothing was cut or padded.

The planned sizes in the specification are corrected to about 43,000 cells
per partition and 37,000 at the top, about 381,000 for the whole block.
Both stay under the sign-off size bar, which allows 1.5 times the locked
ceilings (87,000 and 51,000 cells).

The top count of 94136d3 was made with a stand-in abstract of the partition
and before the later RTL changes. It has not been repeated on the current
RTL.
