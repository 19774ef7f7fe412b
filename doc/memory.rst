Occasion memories
=================

Two units hold the captured occasions. ``prach_store`` contains the eight
store banks, which hold one LTE occasion, and the read select that serves the
engine from all ten banks. ``prach_accumulator`` contains the two accumulator
banks, which hold the sum of the repetitions of one NR occasion. Every bank
is a ``prach_sram_256x128`` (the fakeram_256x128 macro), a single-port SRAM
of 256 words of 128 bits with a registered read and no write mask, so every
write is a whole word.

A word holds four points in lanes 0 to 3. Lane l is bits 32l + 31 to 32l,
and a point has I in its bits 15:0 and Q in bits 31:16, both two's
complement. The Python model of the memories (``model/memory.py``) gives the
layouts, the accumulation and the packing. The chain model uses it, and the
unit tests check the RTL against it.

Layouts
-------

Bank s of the store holds stream s. Bank a of the accumulator holds streams
4a to 4a + 3, with 64 words for each stream starting at word 64 (s mod 4).
A stream holds its time samples until its forward pass, and from its
write-back on it holds its spectrum in place.

.. list-table::
   :header-rows: 1

   * - Memory
     - Bank
     - Time sample t
     - Spectrum bin k
   * - Store
     - s
     - Word t / 4, lane t mod 4
     - Word k mod 256, lane k / 256
   * - Accumulator
     - s / 4
     - Word 64 (s mod 4) + t / 4, lane t mod 4
     - Word 64 (s mod 4) + k mod 64, lane k / 64

Divisions are integer divisions. The time layout lets capture fill a word
from four consecutive samples, and the spectrum layout lets the write-back
fill a word from four consecutive transform outputs.

LTE capture
-----------

The store takes the samples of an LTE occasion after ``capture_start`` (bit 0
of the scheduler's ``capture_start``). Capture begins with the first LTE
sample of index 0 after it, and from then on the store takes every sample
with ``fe_tech`` LTE and ``fe_index`` from 0 to 1,023 and ignores all others.
Samples 0 to 2 of a word are kept in a register for their stream (eight
streams of three points). Sample 3 completes the word, which is written to
the stream's bank in the next cycle. The store never reads during capture,
and it takes one sample in every cycle at any rate.

``capture_done`` (bit 0) is high for one cycle, the cycle in which the last
word of the occasion is written, that is the eighth word 255. The macro
completes that write at the end of the cycle, so a pass that the scheduler
starts after it reads the new data. Capture then stops until the next
``capture_start``.

The samples before index 0 are ignored even when their index is in range.
The scheduler raises ``capture_start`` at the align beat, but the
interpolator can still be sending the end of an earlier grid at that time,
for example an NR occasion that overran and whose own align had waited for
the occasion before it. Taken into the new occasion, those samples would fill
words with old data and could raise ``capture_done`` early. The accumulator
keeps the same rule.

NR capture and accumulation
---------------------------

The accumulator takes the samples of an NR occasion after ``capture_start``
(bit 1), with R given by ``capture_repetitions``. Capture begins with the
first NR sample of index 0 after ``capture_start``, and from then on the
accumulator takes every sample with ``fe_tech`` NR and ``fe_index`` from 0 to
256 R - 1. Index i belongs to repetition i / 256 and is time sample t = i mod
256.

Each sample is a read-add-write of its word through the accumulator's own
read tap. A queue of eight samples feeds a four-cycle sequence that handles
one sample at a time:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - The sample leaves the queue, and the address register takes the read
       of its word
   * - 1
     - The macro reads the word, and the sample is shifted by s
   * - 2
     - The read tap takes the word and the lane of the sample
   * - 3
     - The scaled sample is added to the lane, which is written into the tap,
       and the address register takes the write
   * - 4
     - The macro writes the word. The next sample may leave the queue

Because the next read follows the write, no sample ever reads a word that an
earlier sample has yet to write, and no hazard needs a bypass. In the first
repetition the lane is replaced instead of added, because the word still
holds the previous occasion. The other lanes are written back as they were
read, so the first repetition also reads each word.

The sequence takes one sample every four cycles, eight samples in 32 cycles.
The queue holds eight, so no sample is lost while the front end sends at
most eight NR samples in any 32 consecutive cycles. At 3.84 Msps the front
end sends eight NR samples every 288 cycles.

``capture_done`` (bit 1) is high for one cycle, the cycle in which the macro
writes the last of the eight samples with index 256 R - 1.

Scaling
~~~~~~~

Every repetition is scaled by 2^-s with s = ceil(log2 R), so that the sum of
R full-scale repetitions never wraps (design-review finding R6). The shift is
arithmetic and rounds half up. With x a 16-bit component, the scaled value
is (x + 2^(s-1)) >> s for s of 1 or more, and x for s = 0.

.. list-table::
   :header-rows: 1

   * - R
     - 1
     - 2
     - 3, 4
     - 5 to 8
     - 9 to 15
   * - s
     - 0
     - 1
     - 2
     - 3
     - 4

R must be 1 to 15, and the registers allow 1 to 12. Rounding half up lifts
+32,767 to 2^(15-s). So when R is exactly 2^s and every repetition is at
positive full scale, the sum reaches +32,768. The adder clips the sum at
+32,767. The sum of at most 2^s scaled values never goes below -32,768, so
the negative side needs no clip. The clip can act only on the last
repetition, which makes clipping each partial sum the same as clipping the
total, and the model does the latter.

.. list-table:: Full-scale results for one component
   :header-rows: 1

   * - R
     - s
     - Every sample +32,767
     - Every sample -32,768
   * - 1
     - 0
     - +32,767
     - -32,768
   * - 2
     - 1
     - +32,767 (clipped)
     - -32,768
   * - 4
     - 2
     - +32,767 (clipped)
     - -32,768
   * - 12
     - 4
     - +24,576
     - -24,576

Engine passes
-------------

The scheduler requests a pass with ``pass_valid`` and ``pass_tag``.
``prach_store`` takes it in a cycle in which ``pass_ready`` is high and reads
its N points at one point a cycle. ``pass_ready`` is high while no pass is
being read and in the cycle that issues a pass's last point. A pass that you
offer back to back is therefore taken with its first point in the cycle after
the last point of the pass before, and the points flow with no gap.

``pass_size`` gives N, 1,024 (``SIZE_1024``) or 256 (``SIZE_256``).
``pass_tag.source`` selects the store (0) or the accumulator (1). The store
holds LTE and is read with size 1,024, and the accumulator holds NR and is
read with size 256. A forward pass (``pass_tag.inverse`` 0) reads the time
samples t = 0 to N - 1. An inverse pass reads the spectrum in natural bin
order k = 0 to N - 1.

Read latency
~~~~~~~~~~~~

A read has a fixed latency of three cycles, whatever the bank and lane.
Cycle a below is the cycle in which ``pass_valid`` and ``pass_ready`` are
both high, and point n of the pass follows n cycles later than point 0.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - a
     - The pass is taken, and point 0's bank, word and lane are formed
   * - a + 1
     - The address register drives the macro, which reads at the end of the
       cycle
   * - a + 2
     - The macro output passes the bank and lane select into the data
       register
   * - a + 3
     - The point is on ``read_data`` with ``read_valid``, ``read_first``,
       ``read_index`` 0, ``read_size`` and ``read_tag``

``read_last`` marks point N - 1, and ``pass_read_done`` is high in the same
cycle. ``read_data`` is zero in every cycle in which ``read_valid`` is low,
from the third cycle of reset on.

The select is one AND-OR over 43 one-hot terms for each of the 32 bits: ten
banks of four lanes, and the three upper lanes of the word register
described below. The select terms are decoded a cycle ahead and registered,
so only the macro outputs are late in the select cycle.

Accumulator forward passes
~~~~~~~~~~~~~~~~~~~~~~~~~~

A forward pass of the accumulator reads its macro only for lane 0 of each
word. The three upper lanes go into a word register at the same time, and
points 4g + 1 to 4g + 3 are taken from it. The point still comes three
cycles after it is issued. The pass thus reads its bank in one cycle of
every four, which leaves the other three for the write-back of the stream
before it (two streams of one forward run share a bank). Every other pass
reads its bank in every cycle.

Write-back
----------

The transform output of each pass with ``transform_out_tag.inverse`` 0 is
written back to its stream in place, in the memory that
``transform_out_tag.source`` names. The transform emits position p, whose bin
is the bit reverse of p over 10 bits (1,024 points) or 8 bits (256 points).
Positions 4g to 4g + 3 fill one word:

.. list-table::
   :header-rows: 1

   * - Memory
     - Word
     - Lane of position 4g + r
   * - Store
     - bitrev8(g)
     - bitrev2(r)
   * - Accumulator
     - 64 (s mod 4) + bitrev6(g)
     - bitrev2(r)

The first three points of a group are kept, and position 4g + 3 completes the
word, which then waits to be written. The transform may leave gaps between
its outputs. Output with ``transform_out_tag.inverse`` 1 is ignored.

Slot rule
~~~~~~~~~

A waiting word is written to its bank in the first cycle in which no read
takes that bank. Reads always come first, so a read is never delayed.

In the store, a forward pass of stream s reads bank s while the spectrum of
stream s - 1 goes to bank s - 1, so the word is written in the cycle after
it completes. In the accumulator, a forward pass reads its bank in one cycle
of four, so a word waits at most one cycle. The next word completes at least
four cycles later, because the transform gives at most one point a cycle, so
a single waiting word never overflows. The unit tests run the write-back at
all four phases against the reads.

What the scheduler must keep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memories rely on these rules of the scheduler and of the transform.
Breaking one of them corrupts data, and nothing flags it.

.. list-table::
   :header-rows: 1

   * - Rule
     - Why it holds
   * - A capture starts only while its memory is free, and the engine uses
       only a captured memory
     - The scheduler holds each memory from capture to its last inverse read
   * - An inverse pass never reads a bank while a write-back to it is
       waiting
     - The last forward pass of a job is stream 7. Its words go to
       accumulator bank 1 during the 1,024 cycles of the inverse passes of
       streams 0 to 3, or to store bank 7, which is read last
   * - A stream is not read by a forward pass after its write-back has begun
     - Each stream has one forward pass a job
   * - The pass size matches the memory (1,024 for the store, 256 for the
       accumulator)
     - LTE jobs use the store and NR jobs the accumulator

Capture of one memory runs while the engine uses the other, and neither
disturbs the other (design-review finding R5). The store's capture writes
only store banks, and the accumulator's read-add-write has its own read tap,
address register and write data. The engine reaches the accumulator banks
through the accumulator's engine port, which takes a bank whenever it is
enabled.

Clock gates
-----------

Three gates stop the data registers of capture, accumulation and write-back
between samples. Their enables come from the front-end and transform output
registers and from the accumulator's own queue pointers and stage flags.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Gate
     - Registers behind it
     - Open
   * - Store capture
     - The LTE gather registers of the eight streams, the capture word, its
       stream and its address
     - With ``fe_valid`` and ``fe_tech`` LTE
   * - Store write-back
     - The write-back gather registers, the write-back word, its source,
       stream and address
     - With ``transform_out_valid`` in a forward pass
   * - Accumulator work
     - The sample queue, the read-add-write registers and the capture
       address
     - With ``fe_valid`` and ``fe_tech`` NR, while the queue holds a sample,
       and while a sample is in stages 1 to 3

The front end gives an LTE sample once every 108 cycles and an NR sample
once every 36, and forward-pass points come only in the FFT phase of a job.
These registers are therefore clocked in a small fraction of cycles. None of them has a
reset value, and the capture and queue control, the read path and the
waiting write-back flag stay on the free clock, as do the macros.

Ports
-----

Both units use ``clk``, the synchronous reset ``reset`` and the scan enable
``scan_en``, which opens the clock gates. Reset clears
capture, the pass in progress, the waiting write-back word and the sample
queue. The memories keep their contents.

.. list-table:: prach_store
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``fe_valid``, ``fe_tech``, ``fe_stream``, ``fe_index``, ``fe_data``
     - in
     - 1, 1, 3, 12, 32
     - Front-end samples
   * - ``capture_start``
     - in
     - 1
     - Bit 0 (LTE) of the scheduler's ``capture_start``
   * - ``capture_done``
     - out
     - 1
     - Bit 0 of ``capture_done``
   * - ``pass_valid``, ``pass_ready``
     - in, out
     - 1, 1
     - Pass handshake
   * - ``pass_size``, ``pass_tag``
     - in
     - 1, ``pass_tag_t``
     - Size and tag of the pass
   * - ``pass_read_done``
     - out
     - 1
     - With the last point of a pass on ``read_data``
   * - ``read_valid``, ``read_first``, ``read_last``, ``read_index``,
       ``read_size``, ``read_tag``, ``read_data``
     - out
     - 1, 1, 1, 10, 1, ``pass_tag_t``, 32
     - Points to ``prach_zc``
   * - ``transform_out_valid``, ``transform_out_tag``,
       ``transform_out_index``, ``transform_out_data``
     - in
     - 1, ``pass_tag_t``, 10, 32
     - Transform output for write-back
   * - ``accumulator_enable``, ``accumulator_write``
     - out
     - 2, 2
     - Engine access to accumulator bank a, for each bank
   * - ``accumulator_address``
     - out
     - 2 x 8
     - Word address for each accumulator bank
   * - ``accumulator_write_data``
     - out
     - 128
     - Write data for both accumulator banks
   * - ``accumulator_read_data``
     - in
     - 2 x 128
     - Macro outputs of the two accumulator banks

``transform_out_first`` and ``transform_out_size`` are not needed and are not
ports of ``prach_store``.

.. list-table:: prach_accumulator
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``fe_valid``, ``fe_tech``, ``fe_stream``, ``fe_index``, ``fe_data``
     - in
     - 1, 1, 3, 12, 32
     - Front-end samples
   * - ``capture_start``, ``capture_repetitions``
     - in
     - 1, 4
     - Bit 1 (NR) of the scheduler's ``capture_start``, and R
   * - ``capture_done``
     - out
     - 1
     - Bit 1 of ``capture_done``
   * - ``engine_enable``, ``engine_write``
     - in
     - 2, 2
     - From ``accumulator_enable`` and ``accumulator_write``
   * - ``engine_address``
     - in
     - 2 x 8
     - From ``accumulator_address``
   * - ``engine_write_data``
     - in
     - 128
     - From ``accumulator_write_data``
   * - ``bank_read_data``
     - out
     - 2 x 128
     - To ``accumulator_read_data``

The engine port acts in the cycle in which it is driven, like the macro pins
behind it. The store drives it from its address registers, so a bank sees an
engine read in cycle a + 1 of the table above and returns the word in cycle
a + 2. Where ``engine_enable`` of a bank is high, the engine's access takes
the bank, else the capture sequence has it.

Timing
------

The read path starts at the macro clock and ends at the data register. The
fakeram Liberty gives a clock-to-output of 218 ps at every corner, and the
plan leaves about 530 ps for wires and the select. The macro inputs come
from registers through a select of a few gates. The write-back slot is
decided in that select from registers alone, and the accumulator's engine
port carries the store's register outputs through it, so no path from a
unit input or from the pass handshake reaches a macro pin.

A trial synthesis of the two units at the slow corner (SS, 0.63 V, 100 C,
LVT cells, 904.22 ps with 27 ps of uncertainty, no scan, wires estimated
from area) gave:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Read path, macro clock to ``read_data`` register
     - 218 ps macro and 156 ps in four gates, slack 496 ps
   * - ``prach_store``
     - 5,628 cells with the eight macros, 1,409 registers
   * - ``prach_accumulator``
     - 2,727 cells with the two macros, 624 registers
   * - Both units
     - 8,330 cells, 2,033 registers, 14,967 um2 of which 13,759 um2 are
       macros

The 496 ps of slack must cover the wires from the macro row to the select
and the clock derates of the layout. The latest path is the accumulator's
lane add into the read tap. Synthesis builds it as a ripple adder because its
layout estimate meets the clock by 1 ps. A build for speed meets it with
375 ps to spare for 425 more cells, so the layout's repair must be left free
to resize it. The gather registers of the store (768 bits) and the sample
queue of the accumulator (360 bits) are most of the registers, which is why
both units are above the plan's 3,000 and 1,500 cells.

Rebank against the old plan
---------------------------

The memory release withdraws the 256x256 macro. The old plan held the store
in four 256x256 banks and the accumulator in one. The rebank holds them in
ten 256x128 banks. The sizes below are from the LEF of each macro
(fakeram7_256x256 and fakeram_256x128) and the delay is from its Liberty.

.. list-table::
   :header-rows: 1

   * - Item
     - Old plan
     - Rebank
   * - Store macros
     - 4 x 256x256
     - 8 x 256x128
   * - Accumulator macros
     - 1 x 256x256
     - 2 x 256x128
   * - Macro count
     - 5
     - 10
   * - Macro size
     - 33.25 x 84.00 um
     - 16.72 x 84.00 um
   * - Macro area
     - 5 x 2,793.0 = 13,965.0 um2
     - 10 x 1,404.5 = 14,044.8 um2 (+0.6%)
   * - Width in the north row
     - 166.3 um
     - 167.2 um
   * - Read data wires into the select
     - 5 x 256 = 1,280
     - 10 x 128 = 1,280
   * - Points a word
     - 8
     - 4
   * - Select inputs for each bit
     - 40 (5 banks x 8 lanes)
     - 43 (10 banks x 4 lanes and 3 word-register lanes)
   * - Macro clock-to-output
     - 218 ps
     - 218 ps
   * - Read latency
     - 3 cycles
     - 3 cycles

The rebank keeps the bits, the row width, the number of read data wires and
the select depth nearly as they were. It costs 80 um2 of macro area, five
more macros with their halos, clock pins and pin channels, and three more
select inputs. The read path has the same three cycles and the same macro
delay, but its wires now gather from ten macros spread over the row instead
of five. The specification's read latency and both report bounds are
unchanged.

Tests
-----

The unit tests in ``tests/unit/memory`` drive both units together with
samples and expected sums that the model writes, and with a stand-in for
the transform that emits the bit-reversed positions of each forward pass
N + 21 to N + 24 cycles after its input. Every point of every pass is
checked for its data, index, flags and three-cycle latency. Every capture
except the one in ``both_captures`` starts with the last two samples of an
earlier grid, whose indexes are in range and which must not be taken. The
runs are:

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``store``
     - LTE capture at random rates, forward passes with write-back, inverse
       passes back to back and with gaps
   * - ``accumulator_r1``, ``_r2``, ``_r4``, ``_r12``
     - Full-scale, rounding-tie and random NR samples at the highest rate,
       then forward and inverse passes
   * - ``accumulator_r2`` with three other delays
     - The write-back at every phase against the accumulator reads
   * - ``lte_capture_during_nr_engine``, ``nr_capture_during_lte_engine``
     - Capture of one memory while the engine reads and writes the other
   * - ``both_captures``
     - Both captures at once, then random inverse passes over both memories
   * - ``reset``
     - Reset in mid-capture and mid-pass, then a new capture and its passes

Run ``tests/unit/memory/run.sh`` from the repository root. It writes the
cases, builds the testbench with Verilator and prints a line for each run and
a final count.
