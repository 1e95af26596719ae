.. ---------------------------------------------------------------------------
.. number_formats.rst  Word widths, shifts and dynamic range
.. ---------------------------------------------------------------------------

=======================================
Fujieda-RFE number formats and shifts
=======================================

Each partition carries a 16-bit complex sample through the window, a
128-point range transform, the corner turn, the window again (by chirp) and a
128-point Doppler transform. Inside the engine the data is 24 bits wide. Each
pass ends with a rounding right shift and a saturation to 16 bits, set by the
``SHIFT`` register of the partition. The magnitudes are full 32-bit powers and
their sum over the eight channels is 35 bits wide. The formats and rounding
rules themselves are given in *Fujieda-RFE interface*, section 6. This
document derives the widths and the choice of shifts.

1 Gain of the passes
====================

A 128-point transform gives a tone on a bin centre an amplitude gain of 128
and white noise an rms gain of sqrt(128). A shift *s* divides both by 2^s.
The table below gives the gains of one pass and of both passes with the
rectangular window (``WINDOW`` = 0x8000). A window of coherent gain *g* (0.5
for Hann) scales the tone gain of each pass by *g*.

=======================  ==============  ==============
Quantity                 One pass        Both passes
=======================  ==============  ==============
Tone gain                42.1 dB         84.3 dB
Noise gain               21.1 dB         42.1 dB
Processing gain          21.1 dB         42.1 dB
Shift                    -6.02 dB/step   -6.02 dB/step
=======================  ==============  ==============

With *S* = range shift + Doppler shift, an on-grid echo of amplitude *A*
(LSB) leaves the Doppler pass with amplitude *A* 2^(14 - S), and input noise of
sigma LSB rms leaves it at sigma 2^(7 - S). The six echoes of one target
share a range bin, so the range pass sees their sum, whose peak is up to six
times the amplitude of one echo. The Doppler pass separates them into six
bins.

2 Word widths
=============

The engine input is the windowed sample, limited to 16 bits. Every value
inside the engine is a partial transform of at most 128 such samples with
twiddle factors of unit magnitude, so each component is bounded by

::

   |Re X| <= sum over n of ( |x_I[n]| |cos| + |x_Q[n]| |sin| ) <= 128 x 32,768 x sqrt(2) = 5,931,642

which is 0.707 of 2^23. The largest value actually reachable puts every
sample on the full-scale corner nearest the bin's phase and gives 0.636 of
2^23 (5.34 million). Rounding of the twiddle products adds at most a few
hundred LSB (section 4). The 24-bit engine data (limit 8,388,607) therefore
cannot overflow, with at least 3 dB of margin, and the engine needs no
saturation of its own.

The other widths follow from the 16-bit pass outputs.

====================  ==========================  =======  =====
Quantity              Largest value               Bits     Sign
====================  ==========================  =======  =====
Magnitude I^2 + Q^2   2 x 32,768^2 = 2^31         32       no
Channel sum           8 x 2^31 = 2^34             35       no
Rotation cost         2 x 2^34 = 2^35             36       no
====================  ==========================  =======  =====

3 Shifts and saturation
=======================

The shifts place the 16-bit output window on the 84 dB of tone gain. The
table below gives the limits of one on-grid target at the reset value of
``SHIFT`` (0x17, section 5) and at 0x44, with input
noise of 4 LSB rms in I and Q and the rectangular window. Target levels are
the peak of the sum of the six echoes, as in the test cases.

===============================================  ===========  ===========
Limit                                            0x44         0x17
===============================================  ===========  ===========
Largest target without range saturation          -18.1 dBFS   0 dBFS
Largest target without Doppler saturation        -20.6 dBFS   -20.6 dBFS
Output noise floor                               2.0 LSB rms  2.0 LSB rms
Range output noise                               2.8 LSB rms  0.35 LSB rms
Weak target loss (measured, section 4)           0.14 dB      1.49 dB
===============================================  ===========  ===========

The two kinds of saturation differ in their effect. Doppler saturation clips
the echo in its own Doppler bin only. That bin still holds the largest power
of its band, so the band decision is unaffected. Range saturation clips the
sum of the six echoes, and the clipped sum has intermodulation products at
bin (v + 16 n) mod 128 for every integer n, so they fall in the empty bands at
the target's bin position. The band powers of that bin position then become
almost equal and the decision is arbitrary. At ``SHIFT`` 0x44 the -6 dBFS
target of the workload test case is decided with rotation 7 instead of 3 for
this reason.

4 Measured accuracy
===================

The engine was checked against a double-precision FFT for 256 blocks of each
kind below (``python3 model/check_model.py``, run time 3.6 s). The bound is
computed for every output from the data. Each twiddle product of the engine
differs from the exact product by at most 0.5 sqrt(2) LSB of rounding (none
when the twiddle index is 0) plus \|h\| \|w_rom - w\| for the ROM error of
the factor. Every output of the following sub-transform collects each such
error at most once. The results are listed below.

==============================  ==================  ==============  ===================
Input blocks                    Largest error       Bound           Largest value
==============================  ==================  ==============  ===================
random 16-bit                   33.7 LSB            97 LSB          0.110 of 2^23
random full-scale corners       55.2 LSB            161 LSB         0.184 of 2^23
noise, 4 LSB rms                8.1 LSB             28 LSB          below 0.001
aligned worst case              146.3 LSB           307 LSB         0.636 of 2^23
full-scale tones, all bins      82.3 LSB            236 LSB         0.500 of 2^23
==============================  ==================  ==============  ===================

The bound column gives the largest bound of any output. The error of a
full-scale block is set mostly by the quantization of the twiddle factors to
steps of 2^-14 (about -90 dB of the signal), not by the product rounding.

The dynamic range of one channel was measured with ``python3
model/dynamic_range.py`` (run time 6.8 s, one noise realization per target).
A target at range bin 40 and Doppler bin 21 sits in 4 LSB rms of Gaussian
noise in I and Q. The fixed-point output is compared with a double-precision
two-dimensional FFT of the same 16-bit input, scaled by 2^-S. The SNR against
this reference is the reference power over the error power across all bins,
and the peak error is the largest complex error of any bin. The target loss
is the change of the noise floor under the target. The best shifts give the
highest SNR against the reference, and among those within 0.5 dB of it, the
smallest total shift. The results are listed below.

==========================  ======  ============  =====  =======  ==========  ==========  ===========
Target                      SHIFT   Setting       Range  Doppler  SNR vs      Peak error  Target loss
                                                  sat.   sat.     float (dB)  (LSB)       (dB)
==========================  ======  ============  =====  =======  ==========  ==========  ===========
0.4 LSB in 4 LSB noise      0x44    other         no     no       14.6        1.4         0.14
0.4 LSB in 4 LSB noise      0x00    best          no     no       29.4        84.2        0.00
0.4 LSB in 4 LSB noise      0x17    reset         no     no       1.4         7.6         1.49
32,000 LSB (-0.2 dBFS)      0x44    other         yes    yes      0.1         2,015,228   -
32,000 LSB (-0.2 dBFS)      0x77    best          no     no       74.8        1.0         -
32,000 LSB (-0.2 dBFS)      0x17    reset         no     yes      0.1         2,015,228   -
==========================  ======  ============  =====  =======  ==========  ==========  ===========

For the weak target the SNR against the reference measures how closely the
output reproduces the noise itself, which the 16-bit rounding cannot do when
the noise is near 1 LSB. The target loss is the figure that matters for
detection. A full-scale target fits the 16-bit output only at a total shift
of 14 with a range shift of at least 7, where the noise floor rounds to zero.

The same script runs the workload scene (eleven targets from -55 to -6 dBFS).
At ``SHIFT`` 0x44, 10 of the 11 targets are decided at their own rotation
and both passes saturate. At 0x17 all 11 are, and only the Doppler pass
saturates.

5 Recommended shifts
====================

``SHIFT`` = 0x17 (range shift 7, Doppler shift 1) is the reset value and is
recommended for operation. No single target within the input range can saturate the range
pass, so the band decision holds up to full scale, and the output noise floor
stays at 2 LSB rms as at 0x44. The cost is 1.5 dB on noise-limited targets.
The value 0x44 loses only 0.14 dB but must be used only where no target
exceeds about -18 dBFS. With the Hann window each pass has 6 dB more
headroom, and the range shift can be one step lower for the same limit.

A full-scale target is reproduced without any saturation only at 0x77. There
the output equals the input amplitude of each echo, the noise floor rounds to
zero, and the weak target of section 4 leaves no output at all.
