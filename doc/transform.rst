Transform engine
================

``prach_transform`` computes 1,024-point and 256-point discrete Fourier
transforms and their inverses at one point a cycle. It is a radix-2\
:sup:`2` single-path delay feedback pipeline of ten butterfly stages, of which
a 256-point frame uses the last eight. Points are complex, with 16-bit signed
I and Q parts. A frame enters in natural order and leaves in bit-reversed
order, so output position p carries bin (or delay) k = bitrev(p) over 10 bits
for 1,024 points and over 8 bits for 256 points.

The forward transform is

.. math::

   X[k] = \frac{1}{64} \sum_{n=0}^{N-1} x[n] \, e^{-j 2 \pi n k / N}

and the inverse has the + sign and the factor 1/N in place of 1/64. Both
run on the same hardware. An inverse frame has I and Q swapped at the input
and again at the output, which turns the forward transform into the inverse
one, so the twiddles and the -j rotations never change with the direction.

The ports are those of the Transform section of the Microarchitecture
chapter, with ``clk``, the synchronous active-high ``reset`` and the scan
enable ``scan_en``. The direction of a frame is the ``inverse`` field of its
tag.

Stages
------

Each stage pair of block size M holds a first butterfly (delay M/2), a second
butterfly (delay M/4) that turns the later operand by -j in the second half of
the block, and a twiddle multiplier by W_M. The 256-point path enters at the
merge register ahead of stage 3.

.. list-table:: Stages in pipeline order
   :header-rows: 1

   * - Stage
     - Operation
     - Delay line
     - Storage
     - Halves (forward)
     - Halves (inverse)
     - Cycles
   * - Input
     - Register, I and Q swap for an inverse frame
     -
     -
     -
     -
     - 1
   * - 1
     - First butterfly
     - 512
     - 256x64 SRAM
     - yes
     - yes
     - 513
   * - 2
     - Second butterfly
     - 256
     - 128x64 SRAM
     - yes
     - yes
     - 257
   * - W1024
     - Twiddles of the 1,024-point block
     -
     -
     -
     -
     - 6
   * - Merge
     - Long path or 256-point bypass
     -
     -
     -
     -
     - 1
   * - 3
     - First butterfly
     - 128
     - 64x64 register file
     - yes
     - yes
     - 129
   * - 4
     - Second butterfly
     - 64
     - Flip-flops
     - yes
     - yes
     - 65
   * - W256
     - Twiddles of the 256-point block
     -
     -
     -
     -
     - 6
   * - 5, 6
     - Butterflies
     - 32, 16
     - Flip-flops
     - yes
     - yes
     - 33, 17
   * - W64
     - Twiddles of the 64-point block
     -
     -
     -
     -
     - 6
   * - 7, 8
     - Butterflies
     - 8, 4
     - Flip-flops
     - 256 points only
     - yes
     - 9, 5
   * - W16
     - Twiddles of the 16-point block
     -
     -
     -
     -
     - 6
   * - 9, 10
     - Butterflies
     - 2, 1
     - Flip-flops
     - no
     - yes
     - 3, 2
   * - Output
     - Register, I and Q swap back, position count
     -
     -
     -
     -
     - 1

A butterfly stage of delay D runs a phase counter that restarts at 0 with the
first point of a frame and otherwise counts every cycle. In phases 0 to D-1
the new point goes into the delay line and the delay line's point goes out.
In phases D to 2D-1 the stage sends out the sum of the delayed and the new
point and puts their difference into the delay line, from which it leaves in
the next D cycles. The output is registered, so each stage adds D + 1 cycles.
Because the pipeline runs every cycle, the differences of one frame leave a
stage while the next frame, or idle cycles, come in.

The twiddle after a pair multiplies position n of each block of M by
W_M^(n2 f), where n2 = n mod M/4 and f is 0, 2, 1 or 3 in the four quarters
of the block (the bit reverse of the quarter number). The W256, W64 and W16
multipliers serve both sizes, because the sub-blocks of a 1,024-point frame
after the first pair are 256-point transforms of their own.

Delay lines in memories
-----------------------

The three longest delay lines keep two points in each 64-bit word, the older
point in bits 31:0. Writes and reads alternate, each every second cycle, over
a ring of D/2 words. The word written at ring address P is read when the
write pointer has reached P + D/2 - 2. Two registers gather a word's points
before the write, the read data is registered as it leaves the macro, and a
third register hands out the two points in turn. With these registers the
line delays every point by exactly D cycles, whatever the phase of the frame,
and the butterfly sees only registered data from the memory. The single-port
macros are enabled in every cycle in which the engine's clock gate is open.
The register file reads only in read cycles with the gate open and never
reads the word being written.

The flip-flop delay lines are shift registers with no reset.

Scaling and rounding
--------------------

.. list-table:: Scaling schedule
   :header-rows: 1

   * - Mode
     - Stages that halve
     - Gain
   * - 1,024 forward
     - 1 to 6
     - 1/64
   * - 256 forward
     - 3 to 8
     - 1/64
   * - 1,024 inverse
     - 1 to 10
     - 1/1,024
   * - 256 inverse
     - 3 to 10
     - 1/256

A forward frame halves in the first six stages that it passes, and an
inverse frame in every stage. Each butterfly stage holds the size and the
direction of the frame that it is processing, so stages 7 and 8 halve for a
256-point frame and not for a 1,024-point one.

The forward transform takes time samples of up to full scale, a Zadoff-Chu
preamble plus noise, whose energy spreads over the 839 (or 139) allocated
bins. A preamble alone gives every allocated bin about the same magnitude,
N / (64 sqrt(L)) times the rms of its samples (L is 839 or 139), that is
0.55 times at 1,024 points and 0.34 times at 256 points. A frequency offset
off the subcarrier grid gathers part of that energy into fewer bins, up to
about twice that magnitude. A halving stage never gives a part more than
one step larger than the larger of its two inputs, so values grow only in
the twiddle multipliers, by up to sqrt(2), and in the stages that do not
halve.

No stage, twiddle product or output saturates for a preamble whose time
samples reach full scale (every part from -32,768 to 32,767), whatever its
root, cyclic shift, delay and frequency offset. The table gives the largest
part that a stage that does not halve, a twiddle multiplier or the output
formed over 10,000 frames of each kind and size, each scaled so that its
largest part is at full scale, as
``python3 tests/unit/transform/run.py --ranges 10000`` prints it.

.. list-table:: Largest part for full-scale inputs
   :header-rows: 1

   * - Input
     - 1,024 points
     - 256 points
   * - Preambles on the subcarrier grid
     - 29,037
     - 28,852
   * - Preambles off the grid by up to three subcarriers
     - 28,184
     - 29,166
   * - Gaussian noise on the allocated bins
     - 30,987
     - 27,690

A preamble's largest values are formed by the twiddle multiplier after the
first pair (W1024, or W256 for a 256-point frame), whose inputs have been
halved twice, and stay at least 11% below full scale. Noise has no such
bound, since its bins spread as a Gaussian, and its largest value, at the
output of a 1,024-point frame, came within 5.4% of full scale. A strong
narrow-band signal can saturate the spectrum. A complex
tone of amplitude A gives its bin a magnitude of N A / 64, which saturates
from about A = 2,048 at 1,024 points and A = 8,192 at 256 points.

The inverse takes a spectrum times a unit-magnitude root spectrum, zero
outside the occupied bins. A matching preamble adds up coherently, so the
correlation peak is at most L/N of the largest bin magnitude, below full
scale for any spectrum that the forward transform gives, while noise adds
up in power to sqrt(L)/N of its rms per bin. A preamble whose time samples
reach full scale has an rms near 20,000, and its correlation peak is
sqrt(L) / 64 times that rms, about 9,100 at 1,024 points and 3,800 at 256
points when the peak falls on a delay position. The rounding noise of the
inverse is about 0.7 LSB rms, which leaves the detector 82 dB (1,024
points) and 75 dB (256 points) between the two.

Every halving adds 1 and then shifts right by one bit, which rounds half up.
Every stage output and every twiddle product saturates to the 16-bit range,
-32,768 to 32,767. A halving stage can overflow only by one step (for example
32,767 minus -32,768), and an unhalved stage or a twiddle product by up to a
factor of two.

Round half up biases every halving by +1/4 LSB on average. In a forward
transform the bias gathers in bin 0 and the bins next to it, with a mean
offset of up to about 34 LSB at 1,024 points and 9 LSB at 256 points. In an
inverse transform it gathers at delay 0 and its neighbours, with up to about
3 LSB. Both are far below the level of an occupied bin or of the correlation
noise.

Twiddles
--------

A table holds round(32767 cos(2 pi r / 1,024)) and round(32767 sin(2 pi r /
1,024)) for r from 0 to 128, rounded half up, as 15-bit unsigned values. A
twiddle of W_M^e is found by folding the angle into its octant: the octant
o = e / (M/8) and the remainder r give the table address (r, or M/8 - r in odd
octants) times 1,024/M, and the octant sets which of the two values is the
real part and which signs they take. Exponents reach at most 3M/4 - 3, so
octants 6 and 7 never occur.

.. list-table:: Twiddle c + jd = cos - j sin by octant
   :header-rows: 1

   * - Octant
     - c
     - d
   * - 0
     - cos r
     - -sin r
   * - 1
     - sin r'
     - -cos r'
   * - 2
     - -sin r
     - -cos r
   * - 3
     - -cos r'
     - -sin r'
   * - 4
     - -cos r
     - sin r
   * - 5
     - -sin r'
     - cos r'

Here r' is M/8 - r, and cos r stands for the table value at address r.

The product (a + jb)(c + jd) is formed from three products, k1 = c (a + b),
k2 = a (d - c) and k3 = b (c + d), with the real part k1 - k3 and the
imaginary part k1 + k2. The result equals ac - bd + j(ad + bc) exactly.
Each product multiplies a signed factor by a magnitude, so the signs of the
table are applied to a + b, a and b, and each magnitude is cut into slices of
6, 5 and 5 bits to keep the partial products short. The sum has 2^14 added
and is shifted right by 15 bits, which rounds half up, and then saturates.

.. list-table:: Twiddle multiplier pipeline
   :header-rows: 1

   * - Cycle
     - Twiddle path
     - Point path
   * - 1
     - Exponent, octant and table address
     - Point registered
   * - 2
     - Table read
     - a + b formed
   * - 3
     - Magnitudes of c, c + d and d - c
     - Signs applied
   * - 4
     - Three slices of each of the three products
     -
   * - 5
     - Sums, rounding constant, shift
     -
   * - 6
     - Saturation
     -

Frames and the first-point mark
-------------------------------

A frame's points enter on consecutive cycles. ``transform_in_first`` counts
only with ``transform_in_valid``, and ``transform_in_size`` and
``transform_in_tag`` are taken with the first point alone. The first-point
mark, the size and the tag travel with the data. Each stage restarts its
phase counter with the mark and stores the size and the tag. It sends the mark
on D cycles later, when its first output point leaves, and the next stage
takes the size and the tag from it then. Every frame is at least twice as
long as the delay of any stage it passes, so a stage never holds two marks at
once.

Because no stage depends on a frame's predecessor, frames may follow one
another with any gap, zero included, as long as the size switch rule below
holds. The output counts positions from 0 at ``transform_out_first`` and
keeps ``transform_out_valid`` high for N cycles, with the frame's size and
tag on every point.

A reset clears every phase counter, every mark and the output, so frames
that are in the pipeline when ``reset`` is asserted give no further output
points, including the rest of a frame that has begun to come out. One cycle
of reset is enough. A frame can start in the first cycle after reset.

Switching sizes
---------------

A 256-point frame bypasses stages 1 and 2 and the W1024 multiplier, and the
merge register takes it in ahead of stage 3. The merge selects the bypass
from the first point of a 256-point frame until the first point of a
1,024-point frame arrives on the long path, and the long path otherwise.

The long path takes 776 more cycles than the bypass to reach the merge, so a
256-point frame may start only after the last point of a 1,024-point frame
has reached the merge.

.. list-table:: Frame spacing at the input
   :header-rows: 1

   * - Sequence
     - Rule
   * - 1,024 then 1,024, or 256 then 256
     - Any gap, zero included
   * - 256 then 1,024
     - Any gap, zero included
   * - 1,024 then 256
     - The first point of the 256-point frame comes at least 777 cycles
       after the last point of the 1,024-point frame, that is with at least
       776 idle cycles between them

A shorter distance corrupts the end of the 1,024-point frame, because the
first point of the 256-point frame takes the merge before the last point of
the 1,024-point frame has passed it. ``SWITCH_GAP_CYCLES`` (800) in the
package meets the rule.

Latency
-------

Latency is counted from the cycle in which a frame's first point is on the
input ports to the cycle in which ``transform_out_first`` is high.

.. list-table::
   :header-rows: 1

   * - Size
     - Latency (cycles)
     - Made up of
   * - 1,024
     - 1,060
     - Input 1, stages 1 and 2 770, W1024 6, merge 1, shared stages and
       multipliers 281, output 1
   * - 256
     - 284
     - Input 1, merge 1, shared stages and multipliers 281, output 1

The last point of a frame leaves N - 1 cycles after its first, so the engine
drains a 1,024-point frame 1,060 cycles after its last input point and a
256-point frame 284 cycles after it.

Clock gate
----------

Every register of the engine, the flip-flop delay lines included, is
clocked through one gate. A counter on the free clock is loaded with 1,100
at every input point and counts down to 0, and the gate is open in reset,
in every cycle with ``transform_in_valid`` and while the counter is not 0.
The last point of a 1,024-point frame leaves 1,060 cycles after it enters,
so the gate closes only once the pipeline holds no frame. With the engine
idle the pipeline then stops with whatever idle data it holds, and a new
frame restarts every phase counter with its first point, as after any gap.

The three delay-line macros stay on the free clock, and their enables are
the gate's enable, so a macro is accessed only while the gate is open. While
the ring registers are stopped the macros are idle, and the read data that
an idle macro gives belongs to no frame. A stopped engine behaves as if the stopped cycles had not happened,
and the 1,100 idle cycles that it runs before stopping meet the size
switching rule above.

Model and unit test
-------------------

The bit-accurate model (``model/transform.py``) computes the same
butterflies, rotations, twiddle products, roundings and saturations as the
RTL, on whole frames. ``transform(data, size, inverse)`` takes N complex
points with integer parts in natural order and returns the N outputs in
natural bin order. ``output_order(size)`` gives the bin of each output
position, and ``transform_positions`` returns the outputs in the engine's
own order. Given a list as ``ranges``, ``transform_positions`` appends the
label and the lowest and highest part of every stage and twiddle multiplier
before saturation. The model also writes the table module
(``python3 model/transform.py --table rtl/prach_transform_twiddle_table.sv``).

Against the ideal transform, with Gaussian input of 2,000 LSB rms in each
part, the model's error is within these limits, which the unit test checks:

.. list-table::
   :header-rows: 1

   * - Mode
     - Rms error (LSB)
     - Largest error (LSB)
   * - Forward
     - 3.5
     - 36
   * - Inverse
     - 1
     - 6

The unit test also sends 48 full-scale frames of each size through the
model: preambles of random root, cyclic shift, delay, phase and frequency
offset (up to three subcarriers, off the grid), and every fourth frame
Gaussian noise on the allocated bins. It fails if any stage or twiddle
multiplier saturates, or if the error against the ideal transform exceeds
the forward limits above.

You run the unit test with ``python3 tests/unit/transform/run.py``. It checks
the model against the ideal transform and for headroom, lints the RTL, and
then compares the RTL with the model bit for bit in Verilator. With
``--simulator COMMAND`` it runs another simulator instead, where COMMAND
names the file list as ``{files}``, and with ``--ranges COUNT`` it prints
only the table of largest parts above, over COUNT frames of each kind. Each case is a timeline of input cycles with
random data, first-point marks, sizes and tags in the idle cycles.

.. list-table:: Unit test cases
   :header-rows: 1

   * - Case
     - Contents
   * - forward, inverse
     - Full-scale random frames of both sizes, Gaussian frames, and inverse
       frames built as a preamble spectrum times its root
   * - back_to_back
     - Frames of each size with no gap, both directions mixed
   * - gaps
     - Gaps of 1 to 1,100 cycles around the delays of the stages
   * - switch
     - 1,024 then 256 at the least distance, 256 then 1,024 with no gap
   * - saturation
     - Constant, alternating and full-scale tone frames
   * - headroom
     - Four full-scale preambles and two frames of full-scale allocation
       noise of each size, forward
   * - reset
     - Resets in the middle of frames, just before and during the output of a
       frame, and frames that start in the first cycle after reset
   * - switch_too_close
     - 1,024 then 256 one cycle closer than the rule allows, which must fail

Every case also checks the latency of every frame.
