Front end
=========

The front end turns the sample beats into the decimated, resampled samples
that capture writes into the occasion memories. It has four units in a chain:
``prach_ingress`` registers the beats, ``prach_mixer`` moves each
technology's allocation to DC, ``prach_decimator`` filters and decimates to
3.84 Msps (NR) or 1.28 Msps (LTE), and ``prach_farrow`` interpolates onto the
occasion's output grid. The two technologies share the hardware but never
their data, so you can treat LTE and NR as two independent chains.

Every unit runs on ``clk`` and resets its control state on ``reset``. The
decimator takes the parameter ``DECIM_MULTIPLIERS`` (6 to 12, default 6),
which sets its number of multiply-accumulate lanes and the filter lengths.
The throughput and the arithmetic rules do not change with it. The reference
model is ``frontend()`` in the model folder, and the RTL equals it bit for bit
for the same ``decim_multipliers``.

Signals between the units
-------------------------

The beat signals, ``arm``, ``arm_config``, ``align`` and the ``fe_`` outputs
are those of the microarchitecture. The signals below are internal to the
front end.

.. list-table:: Mixer to decimator
   :header-rows: 1
   :widths: 20 10 70

   * - Signal
     - Width
     - Meaning
   * - ``mix_valid``
     - 1
     - One mixed real sample
   * - ``mix_slot``
     - 5
     - Slot s of the beat: technology s[4], stream s[3:1], Q when s[0] is 1.
       The 32 slots of a beat come on 32 consecutive cycles
   * - ``mix_data``
     - 17
     - The sample, two's complement
   * - ``mix_arm``, ``mix_align``
     - 2, 2
     - The beat's ``arm`` and ``align``, valid with slot 0

.. list-table:: Decimator to interpolator
   :header-rows: 1
   :widths: 20 10 70

   * - Signal
     - Width
     - Meaning
   * - ``dec_valid``
     - 1
     - One decimated real sample
   * - ``dec_tech``, ``dec_stream``, ``dec_part``
     - 1, 3, 1
     - Its technology, stream, and 1 for Q
   * - ``dec_data``
     - 16
     - The sample, two's complement
   * - ``dec_arm``, ``dec_align``
     - 2, 2
     - One-cycle marks of a beat's ``arm`` and ``align``, after the last
       sample that the beat produced
   * - ``dec_lte_phase``, ``dec_nr_phase``
     - 5, 3
     - Beat b of the mark since the technology's arm, as b mod 24 and
       b mod 8, valid with ``dec_align``

The mixer also takes ``beat_valid``, ``beat_data``, ``arm``, ``arm_config``
and ``align``. The interpolator takes ``beat_valid``, ``arm`` and
``arm_config`` to pick up the ratio and the repetition count at the arm.
Both qualify ``arm`` with ``beat_valid``.

Beat schedule
-------------

The ingress drives ``sample_tready`` from the synchronized reset, so it is
high whenever the ``clk`` domain is out of reset. A strobe marks the first
beat that is taken in its cycle or later.

The mixer queues each beat with its marks in a queue of four beats, and
serves one beat every 36 cycles. In the first four cycles of a beat it reads
the cosine and sine of each technology from the table. In the next 32 cycles
it sends the beat's 32 slots, LTE first. The decimator's lanes spend those 32
cycles on the first stage and the four cycles that follow on the LTE second
stage, so the lanes finish each beat's work for all 16 channels within its
36 cycles.

Because the service time equals the mean beat spacing, the queue absorbs
beats that come early. You can deliver beats up to 48 cycles before or after
their place on an exact 36-cycle grid. A beat that would find the queue full
is lost, and the port does not report it.

Oscillator and mixer
--------------------

Each technology has a 32-bit phase. Beat 0 of an armed subframe or slot has
phase 0, and each later beat adds ``nco_step`` from the configuration taken
at the arm. Sample x of stream s is multiplied by exp(-j 2 pi phase / 2^32),
which moves the allocation at +``nco_step`` / 2^32 x 30.72 MHz to DC.

.. list-table:: Oscillator table
   :header-rows: 1

   * - Item
     - Value
   * - Phase index
     - The top 10 bits of the phase, truncated
   * - Angle of index q
     - 2 pi (q + 0.5) / 1,024
   * - Table
     - 256 entries of one quarter wave, unsigned 15 bits,
       round(32,767 sin(2 pi (k + 0.5) / 1,024))
   * - Cosine and sine
     - Signed 16 bits, from the quarter wave by symmetry
   * - Worst spur of the phase truncation
     - About -60 dBc

The half-step offset makes the mean phase error of the truncation zero and
lets the quarter wave hold no zero and no peak entry. The mixer output is

  I' = floor((I cos + Q sin + 2^14) / 2^15)

  Q' = floor((Q cos - I sin + 2^14) / 2^15)

in 17 bits, which hold the largest value of a full-scale input (46,341) without
saturation. One pair of pipelined multipliers serves both products of a slot,
so the complex multiply is time-shared over the 16 channels.

Decimation filters
------------------

Both technologies pass a first stage that decimates by 8 from 30.72 to
3.84 Msps. LTE then passes a channel filter that decimates by 3 to 1.28 Msps.
Both filters are symmetric, so each delays every frequency by the same time.

.. list-table:: Filter bands
   :header-rows: 1

   * - Stage
     - Rate in
     - Passband
     - Stopband
     - Required
   * - 1, decimation by 8
     - 30.72 Msps
     - 0 to 1.08 MHz
     - from 2.8 MHz
     - ripple at most 0.2 dB, stopband at most -54 dB
   * - 2, LTE, decimation by 3
     - 3.84 Msps
     - 0 to 0.525 MHz
     - from 0.755 MHz
     - ripple at most 1.0 dB, stopband at most -54 dB

The first stage has 8 x ``DECIM_MULTIPLIERS`` taps, which take the lanes 32
cycles a beat, and the second has 6 x ``DECIM_MULTIPLIERS`` taps, which take
the remaining 4. The generator designs both for every setting by iteratively
reweighted least squares, a minimax fit, and raises the stopband weight
until the quantized filter meets 56 dB (stage 1) or 55 dB (stage 2). The
ripple and stopband columns below are those of the quantized coefficients,
peak to peak and worst case.

.. list-table:: Filters for each lane count
   :header-rows: 1

   * - Lanes
     - Stage 1 taps
     - Ripple (dB)
     - Stopband (dB)
     - Stage 2 taps
     - Ripple (dB)
     - Stopband (dB)
   * - 6
     - 48
     - 0.117
     - -56.5
     - 36
     - 0.794
     - -55.5
   * - 7
     - 56
     - 0.047
     - -56.6
     - 42
     - 0.258
     - -55.2
   * - 8
     - 64
     - 0.013
     - -61.8
     - 48
     - 0.065
     - -56.7
   * - 9
     - 72
     - 0.006
     - -66.4
     - 54
     - 0.023
     - -56.6
   * - 10
     - 80
     - 0.003
     - -74.4
     - 60
     - 0.014
     - -60.2
   * - 11
     - 88
     - 0.002
     - -77.6
     - 66
     - 0.008
     - -66.1
   * - 12
     - 96
     - 0.001
     - -81.4
     - 72
     - 0.005
     - -70.4

Coefficients are signed 16-bit integers H, scaled by 2^17 in stage 1 and 2^16
in stage 2. The generator trims the centre pair so that the integers sum to
exactly the scale, so the DC gain is exactly 1.

Filter arithmetic
~~~~~~~~~~~~~~~~~

Output j of a stage with taps H(0) to H(N - 1) and decimation D is

  A(j) = S + sum over k of floor(x(D j - k) H(k) / 2^13)

  y(j) = saturate(floor(A(j) / 16))

where x is the mixer output in stage 1 and twice the stage-1 output in
stage 2. The products keep 4 bits below the output LSB. The start value
S = 8 + N / 2 rounds the sum to nearest and makes up the mean loss of the
truncated products. Saturation is to the 16-bit range. The 22-bit
accumulators hold the largest sum of a full-scale input, whose bound the
unit tests check for every setting, so a full-scale input never wraps.

The arm of a technology starts its decimation at beat 0 of the armed subframe
or slot and treats every earlier sample as zero. Stage-1 output j uses beats
up to 8 j, and stage-2 output i uses stage-1 outputs up to 3 i, so input
sample i of the interpolator belongs to beat 8 i (NR) or 24 i (LTE).

Time sharing
~~~~~~~~~~~~

The filters are computed in transposed polyphase form. Each open output has
an accumulator, and each lane adds one product a slot to one accumulator.
Lane l applies taps 8 l to 8 l + 7 of stage 1, one a beat. Every eighth beat
each lane hands its accumulator to the lane below, lane 0 sends the finished
output, and the top lane starts a new one from S. Stage 2 works the same way
with two accumulators a lane (taps 3 l to 3 l + 2 and 3 (l + L) to
3 (l + L) + 2) and a hand-over every third stage-1 output. The accumulators of
a lane stand in two rings of 32 registers, one for each stage, which rotate
once a slot, so no accumulator is read through a multiplexer.

.. list-table:: Storage of the decimator
   :header-rows: 1

   * - Item
     - Bits
   * - Stage-1 accumulators, each lane
     - 32 x 22
   * - Stage-2 accumulators, each lane
     - 32 x 22
   * - LTE stage-1 outputs waiting for stage 2
     - 16 x 16

Alias rejection
~~~~~~~~~~~~~~~

A tone from 0.755 MHz above or below the LTE allocation is attenuated by the
stage-2 stopband before the decimation by 3 folds it into the 839 PRACH bins.
At every setting the rejection of such a tone is at least 50 dB, with the
stopband margin above it for the oscillator spurs and the interpolator. The
rejection is measured as the power that falls into the 839 bins of a
1,024-point transform of the captured occasion, against the power of the
tone. For the tone at +0.85 MHz beside an allocation at +1.5 MHz, captured
3,181 beats after the arm, the model gives 60.9 dB at 6 lanes and 79.0 dB at
8. The RTL, with other tone phases, gives 60.9 dB and 78.8 dB.

Interpolator
------------

Each technology has a cubic interpolator with the Catmull-Rom weights. For
input samples x(k - 1) to x(k + 2) and mu in [0, 1) the output is

  y = x(k) + mu (c1 + mu (c2 + mu c3))

with 2 c3 = 3 (x(k) - x(k + 1)) + x(k + 2) - x(k - 1),
2 c2 = 2 x(k - 1) - 5 x(k) + 4 x(k + 1) - x(k + 2) and
2 c1 = x(k + 1) - x(k - 1). The hardware evaluates this by Horner's rule in
three passes of one multiplier.

.. list-table:: Interpolator arithmetic
   :header-rows: 1

   * - Item
     - Value
   * - mu
     - Bits 29 to 14 of the grid fraction, truncated
   * - Terms
     - Twice the weights above, with 3 fraction bits, 24 bits
   * - Each pass
     - s = floor(s mu / 2^16) + next term
   * - Output
     - saturate(floor((s + 8) / 16)), 16 bits

At mu = 0 the output is exactly x(k), so a grid that lies on the input
samples passes the filtered signal unchanged.

Output grid
~~~~~~~~~~~

``align[t]`` starts a grid at beat b of the arm. Output n is the interpolated
signal at b / D + n x ratio input samples, with D = 24 (LTE) or 8 (NR) and
ratio the register value over 2^30. The grid holds the position in 30
fraction bits. Its start fraction is (b mod D) / D, rounded to nearest for
LTE and exact for NR. Each output adds the ratio, and the whole part of the
sum tells how many new input samples the next output needs. That add and the
decision to start the next output form one single-cycle loop.

An output of all eight streams is computed once x(k + 2) of stream 7 has
arrived. The interpolator computes one output at a time, NR first when both
are due, and each takes 53 cycles. Output n of all eight streams leaves
before any of n + 1, I and Q of one stream together, and at most one sample a
cycle. ``fe_index`` counts outputs from 0 at the grid's start.

The grid goes on after the occasion's length (1,024 for LTE, 256 R for NR).
An align that comes before the grid has started its last sample of the
occasion waits until that sample has started, so the occasion before it is
always complete, even when the next follows with no gap. An arm stops the
grid, and an align after the occasion's length restarts it at once. In both
cases an output of the technology in progress is not sent.

Limits of the interpolator
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
   * - Ratio
     - From 0.5 (0x2000_0000) to below 4.0. Below 0.5 the outputs of one input
       sample may not finish before the next sample arrives
   * - Occasions of one technology
     - Each must end before the next align of its technology, which holds
       for back-to-back occasions at a ratio of 1.0 or below

The cubic is exact at mu = 0 but loses gain near the Nyquist frequency. The
LTE allocation reaches 0.41 of the 1.28 Msps rate, where the response at
mu = 0.5 is 4.5 dB low. Set ``LTE_START`` to a multiple of 24 beats and
``NR_START`` and ``NR_PERIOD`` to multiples of 8, with a ratio of 1.0, to keep
mu at 0.

Delay and look-ahead
--------------------

The front end does not compensate the delay of its filters. A preamble
therefore appears later in the captured window by g output samples at a
ratio of 1.0, where g is half the length of each filter, less one sample, in
output samples. The interpolator adds no delay.

.. list-table:: Delay g in output samples
   :header-rows: 1

   * - Lanes
     - LTE (1.28 Msps)
     - NR (3.84 Msps)
   * - 6
     - 6.812
     - 2.938
   * - 7
     - 7.979
     - 3.438
   * - 8
     - 9.146
     - 3.938
   * - 9
     - 10.312
     - 4.438
   * - 10
     - 11.479
     - 4.938
   * - 11
     - 12.646
     - 5.438
   * - 12
     - 13.812
     - 5.938

The look-ahead is the time from taking the beat that carries the occasion's
last sample to the ``fe_valid`` of the occasion's last sample (index 1,023
for LTE, 256 R - 1 for NR, stream 7). Since the filters are causal and not
compensated, only the interpolator looks ahead, by up to two input samples,
and the look-ahead does not depend on the lane count. The model's
``lookahead_cycles()`` gives it for beats 36 cycles apart. It is largest for
a grid that starts on a beat k D, at a ratio of 1.0:

.. list-table:: Look-ahead at a ratio of 1.0
   :header-rows: 1

   * - Technology
     - Largest
     - Measured in the RTL, 6 and 8 lanes
     - Budget
   * - LTE
     - 1,636
     - 1,582
     - 4,000
   * - NR
     - 517
     - 463
     - 2,000

The largest figures include 54 cycles that an output can wait for the other
technology's interpolation. A ratio above 1.0 moves the last output later by
(count - 1)(ratio - 1) input samples, which is 24 x 36 cycles each for LTE
and 8 x 36 for NR.

Verification
------------

The unit tests in the front end's test folder run the filter band checks and
model cases, lint the four units with Verilator, and run the chain of the
four units in Verilator against the model, at 8 and at 6 lanes.

.. list-table:: Unit test cases
   :header-rows: 1
   :widths: 25 75

   * - Case
     - What it checks
   * - Bands
     - Tap counts, exact DC gain, ripple and stopband of every setting, and
       the accumulator range
   * - Model tones
     - Passband gain, the +0.85 MHz tone at every setting, and an NR tone at
       +2.9 MHz
   * - Model full scale
     - Square waves at full scale saturate and never wrap
   * - Random
     - Random beats with jitter of up to 17 cycles, LTE from an unaligned
       start, back-to-back NR occasions, a second NR arm with a new ratio and
       repetition count
   * - Spaced
     - Three NR occasions of one arm, 700 beats apart at a ratio of
       1 + 2^-14, so that each align comes after the grid has passed the
       previous occasion's length
   * - Aligned
     - Exact 36-cycle beats, and the look-ahead against the model
   * - Full scale
     - Square waves and extreme values, ratios of 1 +- 2 x 10^-5
   * - Tone
     - The +0.85 MHz tone, bit exact and with its rejection measured on the
       RTL output

Trial synthesis
---------------

The front end alone was synthesized with the slow-corner (SS) LVT libraries
at 904.22 ps with 27 ps uncertainty, without scan. The slack is the
synthesis estimate with an estimate of the layout, after synthesis has traded
spare time for area.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Registers
     - Area (um2)
     - Worst slack (ps)
   * - 6
     - 40,005
     - 13,858
     - 6,390
     - +9
   * - 8
     - 47,521
     - 16,821
     - 7,681
     - +3
   * - 12
     - 62,037
     - 22,715
     - 10,193
     - +1

Each lane adds about 3,600 cells, of which 1,480 are registers. The figures
are above the plan's estimate for the front end, mainly because of the
accumulator rings, the beat queue and the interpolator windows.
