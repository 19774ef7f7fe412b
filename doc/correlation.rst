Correlation and detection
=========================

Two units turn the stored spectra into reports. ``prach_zc`` multiplies each
spectrum by the conjugate spectrum of a Zadoff-Chu root on its way into the
transform engine, so that the inverse transform gives the cyclic correlation
of the occasion with the root. ``prach_detector`` takes the inverse-transform
outputs, adds their power over the eight streams into the profile memory,
scans the profile window by window and sends one report packet a root. The
bit-accurate models are ``model/zc.py`` and ``model/detector.py``, and the
unit tests in ``tests/unit/correlation`` hold the RTL to them bit for bit.

Root spectra
------------

The root sequence of root u and length N (839 for LTE with a 1,024-point
transform, 139 for NR with a 256-point transform) is

.. math::

   x_u(n) = \exp(-j \pi u n (n + 1) / N)

Its N-point DFT is :math:`X_u(m) = X_u(0)\,\overline{x_u(v m)}`, where v is
the inverse of u modulo N. The phase of :math:`\overline{x_u(v m)}` is
:math:`2 \pi \phi(m) / N` with the integer

.. math::

   \phi(m) = u (v m)(v m + 1) / 2 \bmod N

which follows a second-order recurrence modulo N:
:math:`\phi(m+1) = \phi(m) + d(m)` and :math:`d(m+1) = d(m) + v`, with
:math:`d(0) = (v + 1) / 2`, the halving being multiplication by the inverse
of 2 modulo N. Both the recurrence and the closed form depend on m only
modulo N. The model checks them against a direct DFT of :math:`x_u` for
seven roots of each length, 1 and N - 1 among them, and that check is the
test of the review finding on roots other than 1.

Subcarrier m of the allocation sits at transform bin
:math:`k = (m - (N-1)/2) \bmod N_{fft}`, because the mixer puts subcarrier
(N - 1) / 2 at DC. Bins that carry no subcarrier are zero. Read in natural
bin order, the allocation starts at bin 0 with subcarrier (N - 1) / 2, runs
up to subcarrier N - 1 at bin (N - 1) / 2, skips the empty bins and goes on
from subcarrier 0 at bin :math:`N_{fft} - (N-1)/2`. The recurrence therefore
starts each pass at :math:`m_0 = (N-1)/2` with

.. math::

   \phi(m_0) = (v - 2) / 8 \bmod N, \qquad d(m_0) = (N + 1) / 2

steps once for every allocated bin and holds over the empty ones.

.. list-table:: Allocation in natural bin order
   :header-rows: 1

   * - Transform
     - N
     - Allocated bins
     - Empty bins
   * - 1,024 points
     - 839
     - 0 to 419 and 605 to 1,023
     - 420 to 604
   * - 256 points
     - 139
     - 0 to 69 and 187 to 255
     - 70 to 186

Root preparation
----------------

A root enters through ``root_load`` and ``root_accept``, a valid and ready
handshake. ``root_accept`` is high while the pending slot is empty, and the
scheduler must hold ``root_u`` and ``root_size`` with ``root_load`` until the
cycle in which both are high. The unit then searches for v by stepping
:math:`w` from 1 and :math:`u w \bmod N` by additions, stopping where the
product is 1 or :math:`w = N - 1`, and halves :math:`(v - 2) \bmod N` three
times. ``root_prepared`` rises at most N + 3 cycles after the load (842 for
LTE, 142 for NR). The pending root becomes active at the first point of the
next inverse pass with ``first_stream`` set, which empties the pending slot,
so the next root can be loaded while the active one runs. The root must be
from 1 to N - 1. A root of 0 or N and above gives a wrong spectrum but does
not stop the unit.

Correlation
-----------

For every point of an inverse pass (``tag.inverse`` = 1) the unit forms

.. math::

   C(k) = Y(k)\,\exp(-j 2 \pi \phi / N)

with Y the stored point from ``read_data`` (I in bits 15:0). The constant
phase of :math:`X_u(0)` is dropped, because only power is detected. The
phase becomes a binary angle of 1,024 steps a turn,
:math:`a = \mathrm{round}(1024 \phi / N) \bmod 1024`, computed as
:math:`(\phi M + 2^{16}) \gg 17` with M = 159,973 for N = 839 and 965,595
for N = 139. This is exact for every :math:`\phi` below N and has no ties.
The cosine and sine come from a table of 129 entries for the first octant,
:math:`\mathrm{round}(32768 \cos(2 \pi i / 1024))` and the same for the sine,
i from 0 to 128, which the other octants use by symmetry. The largest phase
error is :math:`\pi / 1024` from the angle and half a step of :math:`2^{-15}`
from the table.

.. list-table:: Octant use of the table (o = a / 128, r = a mod 128)
   :header-rows: 1

   * - Octant o
     - Table entry
     - Cosine
     - Sine
   * - 0, 3, 4, 7
     - r (o even) or 128 - r (o odd)
     - cosine entry
     - sine entry
   * - 1, 2, 5, 6
     - r (o even) or 128 - r (o odd)
     - sine entry
     - cosine entry
   * - 2, 3, 4, 5
     -
     - negated
     -
   * - 4, 5, 6, 7
     -
     -
     - negated

The product uses 17-bit signed coefficients in which 1.0 is 32,768:

.. math::

   C_I = \lfloor (Y_I c + Y_Q s + 2^{14}) / 2^{15} \rfloor, \qquad
   C_Q = \lfloor (Y_Q c - Y_I s + 2^{14}) / 2^{15} \rfloor

that is, rounded half up, and each is saturated to -32,768 to 32,767.
Saturation needs :math:`|Y|` above 32,767, which a strong narrow-band
signal gives the spectrum and no full-scale preamble does (:doc:`transform`,
Scaling and rounding). Bins outside the allocation use c = s = 0 and give
zero. Forward passes (``tag.inverse`` = 0) use c = 32,768 and s = 0, so the
time samples pass unchanged.

Every point reaches ``transform_in_*`` exactly 7 cycles after it is on
``read_*``, with its ``first``, size and tag. ``read_last`` is not used,
because passes are contiguous and the first point restarts the recurrence.

Peak position and windows
-------------------------

A preamble of cyclic shift :math:`C_v` (in sequence samples) at delay
:math:`\tau` (in transform points of the capture grid) peaks at the
inverse-transform position :math:`p = (\tau - C_v N_{fft} / N) \bmod N_{fft}`.
The window spacing W is LTE_WINDOW or NR_WINDOW bits 17:0, in transform
points with 8 fraction bits (the spacing :math:`N_{CS} N_{fft} / N`), and the
window count S is bits 30:24. With

.. math::

   R(v) = \lfloor v W + 1/2 \rfloor = (v W_{reg} + 128) \gg 8

the windows are:

.. list-table:: Window rule
   :header-rows: 1

   * - Window
     - First position
     - Positions
     - DELAY of position p
   * - 0
     - 0
     - 0 to R(1) - 1
     - p
   * - v from 1 to S - 1
     - :math:`N_{fft} - R(v)`
     - :math:`N_{fft} - R(v)` to :math:`N_{fft} - R(v-1) - 1`
     - :math:`(p + R(v)) \bmod N_{fft}`

A preamble of shift :math:`v N_{CS}` therefore lands in window v with a DELAY
within half a point of :math:`\tau`. The positions from R(1) to
:math:`N_{fft} - R(S-1) - 1`, if any, belong to no window. The setting must
keep W at 2.0 or more (bits 17:0 at least 512) and
:math:`R(1) + R(S-1) \le N_{fft}`, so that the windows do not overlap and
each is at least two positions long. Other settings give undefined results.

Power and the 16-bit format
---------------------------

The power of an inverse-transform output is :math:`I^2 + Q^2`, an integer of
at most :math:`2^{31}`, converted to the 16-bit floating-point format of the
interface (exponent bias 15, 10 fraction bits) by rounding to 11 significant
bits, half up. Zero is the code 0. Every stream's power is added to the
profile with the same rounding, so every profile value is an integer below
:math:`2^{35}` (exponent at most 49).

.. list-table:: Adder of the 16-bit format
   :header-rows: 1

   * - Step
     - Operation
   * - Align
     - The operand with the smaller exponent is shifted right by the
       difference, keeping one guard bit. A shift of 12 or more leaves
       nothing. An exponent of 0 counts as a significand of 0
   * - Add
     - The 11-bit significands are added
   * - Round
     - The exact sum is rounded half up to 11 significant bits, which needs
       only the first bit below the last kept one. A carry out of the
       rounding raises the exponent

The result equals the exact sum of the two values rounded half up to 11
significant bits, which the unit test checks against exact arithmetic on
20,000 pairs.

Profile memory
--------------

The profile is one ``prach_sram_256x128``. Each word holds two root slots,
slot 0 in bits 63:0 and slot 1 in bits 127:64, and each slot four 16-bit
lanes, lane l in bits 16 l + 15 to 16 l of its slot.

.. list-table:: Profile layout
   :header-rows: 1

   * - Transform
     - Delay d in word
     - Lane
     - Words used
   * - 1,024 points
     - d mod 256
     - d / 256
     - 0 to 255
   * - 256 points
     - d mod 64
     - d / 64
     - 0 to 63

Output positions 4g to 4g + 3 have the delays
:math:`\mathrm{bitrev}(g) + Q \cdot \mathrm{bitrev_2}(j)`, j = 0 to 3, Q being
256 or 64, so they fill lanes 0, 2, 1 and 3 of one word. The detector gathers
the four powers and adds them to the root's slot by one read and one write,
keeping the other slot's half. The first stream of a root
(``tag.first_stream``) adds to zero, which writes its power unchanged.
Outputs of forward passes are ignored.

The port follows a four-cycle rhythm that starts at reset: the add read may
use phase 0, the add write phase 2, and a scan read takes any cycle that
neither uses. A scan therefore runs at half rate or faster while the next
root accumulates, and at full rate alone. The word read in phase 0 is
written back in phase 2 of the next period, six cycles later. Gaps inside a
group of four outputs are allowed.

Scan
----

A root's scan starts once the write of the last group of its last stream
(``tag.last_stream``) is done and the previous scan has ended. Root slots
alternate from slot 0 after reset, matching the scheduler's ``tag.slot``.
Before reading, the scan walks R(v) for v from 1 to S - 1 (S - 1 cycles) to
find the window at the first position of each quarter. It then reads words 0
to Q - 1 of the slot, and four lanes walk the four quarters of the delay axis
in increasing position. Each lane keeps, for its current window, the peak
code, the peak position (the lowest position among equal peaks), the sum of
the integer parts of the values and the count of positions. Windows that lie
inside a quarter go to detection when they end. A window cut by a quarter
edge is kept in pieces, and after the last word the pieces are joined from
the bottom quarter up, a window through a whole quarter included.

The noise floor of a window with n positions, peak P and integer sum T is

.. math::

   \mathit{NOISE} = \mathrm{fp16}\!\left(\frac{\mathrm{trunc}_{16}(T - \lfloor P \rfloor)}{n - 1}\right)

where :math:`\mathrm{trunc}_{16}` keeps the 16 most significant bits of the
integer and drops the rest, the division is exact and fp16 rounds half up to
11 significant bits. The noise floor is 0 when :math:`T = \lfloor P \rfloor`.
The divider is a pipelined restoring divider of 13 quotient bits.

A window is detected when its peak is above 0 and

.. math::

   \mathit{PEAK} \ge \mathit{THRESHOLD} \times \mathit{NOISE}

on the exact values of the three codes, the product being formed with its
full 22-bit significand. A window with no power (PEAK 0, and so NOISE 0)
holds no preamble and is not detected. Zero or quiet input gives such
windows, because the roundings of the chain take small values to 0. A
threshold of 0 is the exception and reports every window, those with no
power included. A window that is not detected gives no beat.

Reports
-------

Each root gives one packet: the header beat, built from
``root_info.header`` as the interface specifies, then one detection beat for
each detected window, with ``report_tlast`` on the last beat. A detection
beat carries PREAMBLE :math:`(r S + v) \bmod 64`, r being the header's
ROOT_INDEX, WINDOW v, DELAY, PEAK and NOISE. The model lists detections by
window, and the RTL sends them in the order in which the windows complete,
so a testbench compares a packet as its header and a set of detection beats.

The newest beat of a packet waits in a holding register until the next beat
or the end of the packet shows whether it is the last. Behind it is a queue
of four beats and the port register. The scan issues a window to detection
only while the queue, the holding register and the windows in the 9-stage
detection pipeline leave room for it, so backpressure on
``report_tready`` stalls the scan, and with it the root accumulating behind
it once the root queue is full. A beat on the port never changes while it
waits. After reset the first beat is the abort beat. ``scan_done`` pulses for
one cycle when a root's last beat enters the queue.

The port register of ``report_tvalid`` is cleared by the synchronous reset
one edge after the reset is asserted, so the port output is also gated by
``reset``. A beat that waits when the reset comes is therefore withdrawn at
once and never taken in reset.

The detector holds two roots: ``root_info_ready`` is low while one root is
being scanned and the next is accumulating, and a root's information must
arrive before its first inverse pass.

Clock gates
-----------

The ``prach_zc`` pipeline, stages 1 to 7 with the octant table, is behind
one gate. A flag on the free clock is set exactly when a valid point is in
one of the stages, and the gate is open in reset, with ``read_valid`` and
while the flag is set. The data registers load only with a point, and
``transform_in_valid`` falls in the cycle after the last point because the
flag covers that cycle. Root preparation stays on the free clock.

The detector has two gates.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Gate
     - Registers behind it
     - Open
   * - Accumulate
     - The power pipeline, its group registers and the read-add-write
       registers of the profile (stage registers, adders, write word)
     - In reset, with ``transform_out_valid`` and for 31 cycles after it
   * - Scan
     - The window walk, the word queue, the four lanes, the merge
       registers, the noise and detection pipeline, and the report queue
       entries with the held beat
     - In reset, and while the scan is out of IDLE or leaves it in this
       cycle

An inverse output point reaches the profile write within 15 cycles of
leaving the transform. That bound is the power pipeline (4 cycles), the wait
for phase 0 of the profile rhythm (at most 4), the read and add (4) and the
wait for phase 2 (2). The accumulate gate is open for 31. The group valid,
the profile phase, the read and write flags and the read data register stay
on the free clock, because scan reads use them at any time.

Every register behind the scan gate changes only between the scan leaving
IDLE and its return. The lanes take words only in RUN, which ends only with
every lane's output taken, and FINISH waits for the noise pipeline to
empty, so the last detection and the closing beat enter the report queue
before IDLE. The root queue, the slot flags, the state and the report port
stay on the free clock.

Ports
-----

.. list-table:: prach_zc
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``reset``
     - in
     - 1, 1
     - Clock and synchronous reset
   * - ``scan_en``
     - in
     - 1
     - Scan enable, which opens the clock gates
   * - ``read_valid``, ``read_first``, ``read_last``, ``read_index``,
       ``read_size``, ``read_tag``, ``read_data``
     - in
     - 1, 1, 1, 10, 1, ``pass_tag_t``, 32
     - Points from ``prach_store``
   * - ``root_load``, ``root_accept``, ``root_u``, ``root_size``,
       ``root_prepared``
     - in, out, in, in, out
     - 1, 1, 10, 1, 1
     - Root handshake
   * - ``transform_in_valid``, ``transform_in_first``,
       ``transform_in_size``, ``transform_in_tag``, ``transform_in_data``
     - out
     - 1, 1, 1, ``pass_tag_t``, 32
     - Points to ``prach_transform``, 7 cycles after ``read_*``

.. list-table:: prach_detector
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``reset``
     - in
     - 1, 1
     - Clock and synchronous reset
   * - ``scan_en``
     - in
     - 1
     - Scan enable, which opens the clock gates
   * - ``transform_out_valid``, ``transform_out_first``,
       ``transform_out_size``, ``transform_out_tag``,
       ``transform_out_index``, ``transform_out_data``
     - in
     - 1, 1, 1, ``pass_tag_t``, 10, 32
     - Inverse-transform outputs. ``transform_out_first``, the tag's
       source and stream are not used
   * - ``root_info_valid``, ``root_info_ready``, ``root_info``
     - in, out, in
     - 1, 1, ``root_info_t``
     - Root information, once a root
   * - ``scan_done``
     - out
     - 1
     - A root's last beat has entered the queue
   * - ``report_tdata``, ``report_tvalid``, ``report_tready``,
       ``report_tlast``
     - out, out, in, out
     - 64, 1, 1, 1
     - Report port, driven from registers. ``report_tvalid`` is also
       gated by ``reset``

Unit tests
----------

``tests/unit/correlation/run.py`` runs the model checks, lints both units,
and runs the ``prach_zc`` testbench on 23 passes of roots 1, 2, 129 and 838
(LTE) and 1, 138, 5, 2 and 70 (NR) against ``model/zc.py``, and the
``prach_detector`` testbench on nine settings (LTE with spacing 15.87 and
64 windows, one window of 1,024 points, two windows of 419.5, 16 points with
no gap, NR with spacing 2.0 and 64 windows, spacing 23.94 with 10 windows,
three windows of 69.5 with one window all zero and threshold 0, every
window reported, and spacing 23.94 at threshold 10 with one root all zero
and one window of the next root all zero), each with ``report_tready``
always high, low 60% of the time with gaps in the outputs, and low 95% of
the time. After the packets
of a setting, the testbench repeats root 0 with ``report_tready`` low and
asserts reset while its first beat waits, which checks that
``report_tvalid`` is low in every reset cycle and that the abort beat comes
first after it. The script ends with a line
of the form ``N passed, N failed`` and exits non-zero on a failure.
