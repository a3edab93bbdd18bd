Fixed-point study
=================

This is a short study of the word widths of the PUCCH detector. It compares
the bit-exact model of the specification with a floating-point version of the
same steps on simulated users. It is small, a few hundred decisions per
point, so it can show a gross loss from the widths but not a fraction of a
decibel.

What was run
------------

``model/study.py`` runs in about 25 seconds with ``python3 model/study.py``.
It uses the signal generator of the model with one path per antenna and
independent Rayleigh fading on the four antennas. The SNR is per RE and per
user, before the despreading gain. Three chains see the same received slots.

.. list-table::
   :header-rows: 1

   * - Chain
     - What it does
   * - float
     - The steps of the specification with exact phases, no rounding, no
       saturation and no input quantization, with the same scale factors
   * - fixed, in_shift 4
     - The bit-exact model with the levels of the test cases, a user at about
       20 LSB of the derotated value
   * - fixed, in_shift 6
     - The bit-exact model with the input four times coarser, a user at about
       5 LSB, with f1_shift 0, soft_shift 7 and thr_f2 at a quarter

Each format 1 point has 30 slots with 36 format 1b positions in one PRB at
delta-shift 1, half of them sending and half DTX, so 540 sent and 540 silent
decisions, with thr_f1 at 40. Each format 2 point has 12 subframes with 12
users at A = 13 in one PRB, so 144 blocks, with thr_f2 at 128.

Figures
-------

.. list-table:: Format 1b, rates per sent or silent position
   :header-rows: 1

   * - SNR (dB)
     - Chain
     - Missed
     - False alarm
     - Wrong bits
   * - -12
     - float
     - 0.348
     - 0.022
     - 0.013
   * - -12
     - fixed, in_shift 4
     - 0.348
     - 0.022
     - 0.013
   * - -12
     - fixed, in_shift 6
     - 0.348
     - 0.022
     - 0.015
   * - -9
     - float
     - 0.128
     - 0.017
     - 0.007
   * - -9
     - fixed, in_shift 4
     - 0.124
     - 0.017
     - 0.006
   * - -9
     - fixed, in_shift 6
     - 0.126
     - 0.019
     - 0.007
   * - -6
     - float
     - 0.017
     - 0.022
     - 0
   * - -6
     - fixed, in_shift 4
     - 0.017
     - 0.024
     - 0
   * - -6
     - fixed, in_shift 6
     - 0.017
     - 0.024
     - 0

.. list-table:: Format 2, A = 13, 144 blocks per point
   :header-rows: 1

   * - SNR (dB)
     - Chain
     - Block errors
     - Missed
   * - -9
     - float
     - 0.118
     - 0
   * - -9
     - fixed, in_shift 4
     - 0.118
     - 0
   * - -9
     - fixed, in_shift 6
     - 0.111
     - 0
   * - -6
     - float
     - 0.014
     - 0
   * - -6
     - fixed, in_shift 4
     - 0.014
     - 0
   * - -6
     - fixed, in_shift 6
     - 0.014
     - 0
   * - -3
     - all three
     - 0
     - 0

Wrong bits counts the detected users whose 1b decision differs from the sent
bits. At these sample sizes the fixed-point chains differ from the float
chain by one or two decisions per point, which is within the noise of the
study. The 10-bit derotated value, the 12-bit transform, window and store
values and the 8-bit soft bits cost nothing measurable at either input level.

Levels of the test cases
------------------------

The test cases use a user amplitude of 320 per RE at the input, in_shift 4,
f1_shift 1, f2_shift 0, soft_shift 11 (9 after the apply in ``apply_race``,
where some soft bits saturate), thr_f1 256, thr_f2 768 and noise_floor 56, at
6 dB SNR with fixed channel power. Over those runs the detected format 1
users reach at least 2.4 times the threshold and the DTX positions at most
0.4 times, so every decision has a clear margin. The run ``f1_shifts`` also
uses in_shift 3, 5 and 6 with levels scaled to match, drives one PRB into
saturation of the derotated values, and decides some 1a and 1b resources on
noise alone with thr_f1 at 0. Its schedule says which decisions are not held
to the transmitted bits.
