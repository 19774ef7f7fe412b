Interface
=========

The ``prach`` block has four interfaces: the sample stream in, the report
stream out, the timing strobes and the register port. Every port except the
register port is timed by ``clk``. The register port is timed by ``reg_clk``,
which is asynchronous to ``clk``. This page gives what you see at the ports
and in the registers, and it is the reference for the testbench.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk``
     - in
     - 
     - Datapath clock, 1,105.92 MHz (36 cycles a sample beat)
   * - ``rst_n``
     - in
     - 
     - Reset of the ``clk`` domain, active low
   * - ``reg_clk``
     - in
     - 
     - Register clock, 100 MHz
   * - ``reg_rst_n``
     - in
     - 
     - Reset of the ``reg_clk`` domain, active low
   * - ``sample_tdata[255:0]``
     - in
     - clk
     - Eight streams of complex samples. Stream s is bits 32s+31 to 32s,
       with I in bits 32s+15 to 32s and Q in bits 32s+31 to 32s+16, both
       two's complement
   * - ``sample_tvalid``
     - in
     - clk
     - A sample beat is offered
   * - ``sample_tready``
     - out
     - clk
     - The block takes the beat. High whenever the ``clk`` domain is out of reset
   * - ``strobe_subframe``
     - in
     - clk
     - One-cycle pulse at the start of each 1 ms subframe
   * - ``strobe_slot``
     - in
     - clk
     - One-cycle pulse at the start of each NR slot
   * - ``report_tdata[63:0]``
     - out
     - clk
     - Report beat
   * - ``report_tvalid``
     - out
     - clk
     - A report beat is offered
   * - ``report_tready``
     - in
     - clk
     - The receiver takes the beat
   * - ``report_tlast``
     - out
     - clk
     - Last beat of a packet
   * - ``reg_req``
     - in
     - reg_clk
     - A register transfer is requested
   * - ``reg_write``
     - in
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr[15:0]``
     - in
     - reg_clk
     - Byte address. Bits 1 and 0 are ignored
   * - ``reg_wdata[31:0]``
     - in
     - reg_clk
     - Write data
   * - ``reg_ack``
     - out
     - reg_clk
     - The transfer completes in this cycle
   * - ``reg_rdata[31:0]``
     - out
     - reg_clk
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 
     - Scan shift enable. Hold low in functional operation
   * - ``test_mode``
     - in
     - 
     - Scan test mode. Hold low in functional operation
   * - ``scan_in[11:0]``
     - in
     - 
     - Scan chain inputs
   * - ``scan_out[11:0]``
     - out
     - 
     - Scan chain outputs. Low in the RTL; the chains are stitched in the layout

Both AXI4-Stream ports transfer a beat in a cycle where TVALID and TREADY are
both high. The block never drops ``report_tvalid`` or changes
``report_tdata`` or ``report_tlast`` while a beat waits for
``report_tready``.

The south edge holds the sample, strobe and report ports in the stream
fabric's order, west to east: ``sample_tdata[0]`` to ``sample_tdata[255]``,
``sample_tvalid``, ``sample_tready``, ``strobe_subframe``, ``strobe_slot``,
``report_tvalid``, ``report_tready``, ``report_tlast``, ``report_tdata[0]``
to ``report_tdata[63]``. The register port, clocks, resets and scan ports are
on the west edge.

Samples and strobes
-------------------

The fabric delivers one beat of the eight antenna streams at 30.72 Msps, one
beat every 36 cycles on average. The block takes a beat in any cycle while it
is out of reset, so the fabric never waits. The block assumes a regular
grid of one beat every 36 cycles, and each beat may arrive up to 48 cycles
early or late against that grid. A beat further off the grid can be lost
without a flag.

``strobe_subframe`` marks the start of a subframe. The first beat that the
block takes in the cycle of the strobe or later is beat 0 of that subframe,
and the beats that follow are numbered from it. ``strobe_slot`` marks the
start of an NR slot in the same way. The NR allocation uses 15 kHz
subcarriers, so a slot is one subframe long, and its number is that of the
subframe whose beat 0 is the slot's beat 0 or the last before it. When both
strobes come in the same cycle, the subframe strobe is taken first.

Frame numbering
---------------

The strobes carry no number. You give the number of one subframe through the
register port, and the block counts from it:

1. Write ``FRAME_NUMBER`` with the system frame number and the number of the
   subframe whose strobe will come next.
2. Write ``CONTROL`` with ``COMMIT`` and ``FRAME_LOAD`` set.
3. The first subframe beat 0 that the block takes after the cycle in which
   the commit reaches the ``clk`` domain takes the number. Each later
   subframe adds one, from 9 back to 0 with the frame number incremented
   modulo 1,024.

``STATUS.TIMING_VALID`` is set from that beat on. Until it is set, no
occasion starts. A reset of the ``clk`` domain clears it, and you must load
the frame number again.

Every commit takes effect at the first beat 0 that the block takes after
the cycle in which the commit reaches the ``clk`` domain. That beat 0 is the
first to use the commit's configuration, and if it opens a subframe it also
takes the commit's frame load. A subframe is never opened with the
configuration of one commit and the frame number of another. A commit that
reaches the ``clk`` domain in the cycle of a subframe's beat 0 takes effect
at the next subframe, configuration and frame number alike. A frame load
still in flight when the ``clk`` domain is reset is lost.

Occasions
---------

An LTE occasion takes place in each subframe whose strobe finds
``TIMING_VALID`` set, ``LTE_ENABLE`` set, the subframe's bit set in
``LTE_SUBFRAMES``, and, if ``LTE_SUBFRAMES.EVEN_FRAMES`` is set, an even frame
number. The occasion is the 1,024-sample PRACH sequence at 1.28 Msps, so it
spans 24,576 beats. Its first sample is at beat ``LTE_START`` of the
subframe, and its last sample beat is beat ``LTE_START`` + 24,575.

NR occasions take place in each slot whose strobe finds ``TIMING_VALID``
set, ``NR_ENABLE`` set and the slot's bit set in ``NR_SLOTS``. Occasion k of
the slot, for k from 0 to ``NR_REPEAT.OCCASIONS`` - 1, starts at beat
``NR_START`` + k x ``NR_PERIOD``. It is R repetitions of the 256-sample
sequence at 3.84 Msps, R being ``NR_REPEAT.REPETITIONS``, so it spans
R x 2,048 beats. The block sums the repetitions. The occasions of one slot
must not overlap, so ``NR_PERIOD`` must be at least R x 2,048 when
``NR_REPEAT.OCCASIONS`` is more than 1. With a shorter period the reports of
the slot's later occasions are not defined.

The block decides whether a subframe or slot holds an occasion at its beat
0, with the configuration committed by then, and takes a copy of that
technology's configuration there. The copy serves the carrier
extraction, resampling, capture, transform, detection and report of every
occasion of that subframe or slot, so a commit never changes an occasion that
has started. Beat 0 also restarts the technology's oscillator phase and
clears its filter history, which makes each occasion's result depend only on
the samples from beat 0 of its subframe or slot.

Each technology has one occasion memory: the store for LTE and the
accumulator for NR. The memory is held from the occasion's first sample until
the engine has read it for the last time. An occasion that would start while
its memory is held is not captured. It counts as an overrun in
``LTE_OVERRUNS`` or ``NR_OVERRUNS`` and in the overrun field of that
technology's next report header. With the engine otherwise idle, an NR
occasion of a slot whose arm was taken is captured if it starts at least 700
beats after the last sample beat of the NR occasion before it.

The capture of an occasion that is captured runs from its first sample beat
until the front end has delivered its last sample. An occasion that counts
as an overrun has no capture. An arm of a technology whose capture still
runs at that subframe's or slot's beat 0 is refused:

* The running occasion completes on its own samples and is reported as if
  the refused subframe or slot were not armed. Its oscillator, filters,
  output grid and configuration copy go on unchanged, and so does the timing
  of the later occasions of its own slot. Only the overrun field of its
  first header differs, because it counts the refused occasions.
* The refused subframe's LTE occasion, or each of the ``NR_REPEAT.OCCASIONS``
  occasions of the refused slot, counts as an overrun at that beat 0, in
  ``LTE_OVERRUNS`` or ``NR_OVERRUNS`` and in the overrun field of that
  technology's next report header. ``NR_REPEAT.OCCASIONS`` is read from the
  configuration committed by that beat 0.
* An arm of the other technology is taken as usual.

The last sample of an occasion needs the input beat that completes the
interpolator's last input sample for it (Front end, Output grid), and the
capture ends within the look-ahead after that beat (Front end, Delay and
look-ahead). An arm whose beat 0 comes before that beat is therefore
refused. With beats on their 36-cycle grid, an arm whose beat 0 comes after
it is taken. At a ratio of 1.0 this gives exact thresholds:

.. list-table::
   :header-rows: 1

   * - Technology
     - The next armed subframe's or slot's arm is refused when
   * - LTE
     - ``LTE_START`` is 6,120 or more
   * - NR
     - The captured occasion starts at beat 30,712 - 2,048 R or later

For another ratio the model's ``timeline()`` gives the outcome. Beats up to
48 cycles off the grid, as the sample interface allows, can change it in
one place only: an NR arm whose beat 0 comes 7 beats after that input beat,
the nearest that the grid allows, may then be refused. Either outcome is as
described above.

An occasion that has not started by the next arm of its technology that is
taken is dropped. It is neither captured nor counted as an overrun. Keep
``LTE_START`` and ``NR_START`` + (``NR_REPEAT.OCCASIONS`` - 1) x
``NR_PERIOD`` below 30,720, so that every occasion starts within its
subframe or slot.

Processing and latency
----------------------

A captured occasion becomes a job. The engine transforms each stream, then
correlates the spectra against each configured root in turn, and the
detector sends one report packet a root. The engine serves one job at a time.
When an NR job is waiting at the moment the engine would start the next root
of an LTE job, the NR job runs first, and the LTE job then goes on with that
root.

Latency is counted from the cycle in which the occasion's last sample beat is
taken to the cycle in which the beat with ``report_tlast`` of the packet whose
header has ``LAST_ROOT`` set is taken, with ``report_tready`` held high. The
bounds are:

.. list-table::
   :header-rows: 1

   * - Occasion
     - Bound (cycles)
   * - LTE, 16 roots, engine otherwise idle
     - 150,000
   * - NR, 8 roots, engine otherwise idle
     - 25,000
   * - NR, 8 roots, with an LTE job running
     - 35,100

An NR job that meets a running LTE job waits for at most the rest of one LTE
root (8,192 cycles), the 800-cycle size switch and the engine drain.

Reports
-------

A report packet holds one root's results. It is a header beat followed by one
detection beat for each window in which a preamble was detected, and its last
beat has ``report_tlast`` set. A root with no detection gives a packet of the
header alone. Packets of one job come in root order. The detection beats of
one packet come in no fixed order, and you identify each by its window.

After each reset of the ``clk`` domain, including the first, the block sends
one abort beat, with ``report_tlast`` set, before any other beat. A receiver
that was inside a packet when the reset came discards that packet when it sees
the abort beat.

Bits 63 and 62 give the kind of beat.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - KIND
     - 01
   * - 61
     - TECH
     - 0 for LTE, 1 for NR
   * - 60
     - LAST_ROOT
     - This packet is the job's last
   * - 59:56
     - OVERRUNS
     - Occasions of this technology not captured between the forming of its
       previous header and of this one, saturating at 15. A root's header is
       formed when the scheduler hands the root to the detector, just before
       the engine starts the root's inverse transforms
   * - 55:46
     - FRAME
     - System frame number of the occasion's subframe or slot
   * - 45:42
     - SUBFRAME
     - Subframe (LTE) or slot (NR) number, 0 to 9
   * - 41:39
     - OCCASION
     - Occasion k within the slot (NR), 0 for LTE
   * - 38:35
     - ROOT_INDEX
     - Position r of the root in the root list
   * - 34:25
     - ROOT
     - Root sequence number u
   * - 24:0
     - 
     - 0

.. list-table:: Detection beat
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - KIND
     - 10
   * - 61:56
     - PREAMBLE
     - Preamble index r x S + v, modulo 64, S being the root's window count
   * - 55:50
     - WINDOW
     - Cyclic-shift window v
   * - 49:40
     - DELAY
     - Position of the peak within the window, in transform points. This is
       the timing advance measure
   * - 39:24
     - PEAK
     - Peak power, in the 16-bit floating-point format
   * - 23:8
     - NOISE
     - Noise floor of the window, in the same format
   * - 7:0
     - 
     - 0

The abort beat has KIND 11 and every other bit 0.

Register port
-------------

A transfer starts when ``reg_req`` rises. You hold ``reg_write``,
``reg_addr`` and ``reg_wdata`` stable from then until the cycle in which
``reg_ack`` is high. The block raises ``reg_ack`` for exactly one cycle within
four cycles of seeing the request, with the read data on ``reg_rdata`` in that
cycle. You can then lower ``reg_req``, or keep it high and change the other
inputs in the next cycle, which starts the next transfer. While the
``reg_clk`` domain is in reset, ``reg_ack`` stays low and no transfer takes
place. A request held high through a ``reg_clk`` reset is taken after the
reset.

A read of an address that holds no register returns 0, and a write to it is
ignored. The bits of a register that this page does not name read as 0.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 22 8 60

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5052_4143
   * - 0x004
     - CONTROL
     - WO
     - Bit 0 COMMIT: send the configuration registers to the ``clk``
       domain. Bit 1 FRAME_LOAD: with COMMIT, load ``FRAME_NUMBER`` at the
       next subframe's beat 0. Reads as 0
   * - 0x008
     - STATUS
     - RO
     - Bit 0 COMMIT_BUSY, bit 1 CONFIG_VALID, bit 2 TIMING_VALID, bit 3
       ENGINE_BUSY
   * - 0x00C
     - FRAME_NUMBER
     - RW
     - Bits 9:0 frame, bits 13:10 subframe
   * - 0x010
     - LTE_OVERRUNS
     - RO
     - Bits 15:0, LTE occasions not captured
   * - 0x014
     - NR_OVERRUNS
     - RO
     - Bits 15:0, NR occasions not captured
   * - 0x018
     - LTE_OCCASIONS
     - RO
     - Bits 15:0, LTE occasions captured
   * - 0x01C
     - NR_OCCASIONS
     - RO
     - Bits 15:0, NR occasions captured
   * - 0x020
     - REPORTS
     - RO
     - Bits 15:0, report packets sent
   * - 0x100
     - LTE_ENABLE
     - RW
     - Bit 0
   * - 0x104
     - LTE_NCO_STEP
     - RW
     - Bits 31:0, oscillator phase step a beat (a full turn is 2^32)
   * - 0x108
     - LTE_RATIO
     - RW
     - Bits 31:0, resampling ratio, unsigned with 30 fraction bits
       (1.0 is 0x4000_0000)
   * - 0x10C
     - LTE_SUBFRAMES
     - RW
     - Bits 9:0 subframe mask, bit 16 EVEN_FRAMES
   * - 0x110
     - LTE_START
     - RW
     - Bits 15:0, beat of the first sequence sample
   * - 0x114
     - LTE_ROOTS
     - RW
     - Bits 4:0, number of roots, 1 to 16. The block takes the count
       modulo 16, with 0 meaning 16
   * - 0x118
     - LTE_WINDOW
     - RW
     - Bits 17:0, window spacing in transform points, 8 fraction bits.
       Bits 30:24, window count S, 1 to 64
   * - 0x11C
     - LTE_THRESHOLD
     - RW
     - Bits 15:0, detection threshold, in the 16-bit floating-point format
   * - 0x140 + 4r
     - LTE_ROOT[r]
     - RW
     - Bits 9:0, root u, 1 to 838, for r from 0 to 15
   * - 0x200
     - NR_ENABLE
     - RW
     - Bit 0
   * - 0x204
     - NR_NCO_STEP
     - RW
     - As LTE_NCO_STEP
   * - 0x208
     - NR_RATIO
     - RW
     - As LTE_RATIO
   * - 0x20C
     - NR_SLOTS
     - RW
     - Bits 9:0, slot mask
   * - 0x210
     - NR_START
     - RW
     - Bits 15:0, beat of the first occasion's first sample
   * - 0x214
     - NR_REPEAT
     - RW
     - Bits 3:0 REPETITIONS, 1 to 12. Bits 18:16 OCCASIONS, 1 to 6
   * - 0x218
     - NR_PERIOD
     - RW
     - Bits 15:0, beats between the starts of the slot's occasions
   * - 0x21C
     - NR_ROOTS
     - RW
     - Bits 3:0, number of roots, 1 to 8. The block takes the count
       modulo 8, with 0 meaning 8
   * - 0x220
     - NR_WINDOW
     - RW
     - As LTE_WINDOW
   * - 0x224
     - NR_THRESHOLD
     - RW
     - As LTE_THRESHOLD
   * - 0x240 + 4r
     - NR_ROOT[r]
     - RW
     - Bits 7:0, root u, 1 to 138, for r from 0 to 7

Every RW register resets to 0, except the ratios, which reset to 1.0.

Configuration
-------------

The registers from 0x00C up are a shadow set. Writes to them change nothing
in the ``clk`` domain until you commit. A commit copies the shadow set into
the committed set of the ``reg_clk`` domain and sends it to the ``clk``
domain, and ``COMMIT_BUSY`` stays set until the ``clk`` domain has taken it.
The ``clk`` domain applies the whole set, with ``FRAME_NUMBER`` when
``FRAME_LOAD`` is set, from one beat 0 on (Frame numbering).
``COMMIT_BUSY`` is also set while the ``clk`` domain is in reset or waits for
its replay.
A COMMIT written while ``COMMIT_BUSY`` is set is ignored, so poll
``COMMIT_BUSY`` before each commit. Shadow writes are allowed at any time and
reach the ``clk`` domain with the next commit.

The status counters are snapshots that the ``clk`` domain sends across at
least once every 64 ``reg_clk`` cycles, so a read may lag the event by that
much.

Resets
------

Each domain has its own reset. The block synchronizes both the assertion and
the release of each reset to its clock, so every output changes only after a
clock edge. The logic behind a reset is in reset from the third rising edge
of its clock after the reset input falls until the third rising edge after it
rises. Hold ``rst_n`` low for at least 16 ``clk`` cycles and ``reg_rst_n``
low for at least 4 ``reg_clk`` cycles, with both clocks running.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every job, capture and report in progress is abandoned, and both
       occasion memories are released. ``sample_tready`` is low. The
       ``clk`` domain's configuration and frame number are invalid. After
       the reset, the block sends the abort beat, asks the register side for
       the last committed configuration and sets ``CONFIG_VALID`` once it
       holds it. ``TIMING_VALID`` stays clear until you load the frame number
       again, and the status counters restart from 0. The register side keeps
       its registers and answers transfers throughout.
   * - ``reg_rst_n`` alone
     - The shadow and committed sets return to their reset values and
       ``reg_ack`` is low. A commit in progress is abandoned. The ``clk``
       domain keeps its configuration and goes on detecting. Status reads
       return 0 until the next snapshot arrives.
   * - Both
     - As both rows above. The replay then carries the reset values, so
       ``CONFIG_VALID`` is set again once they have arrived, with both
       technologies disabled.

No port takes or offers a transfer while the logic behind it is in reset:
``sample_tready``, ``report_tvalid`` and ``reg_ack`` are low from the edge at
which the logic enters reset. A transfer
between the clocks that a reset interrupts leaves the other side idle, and a
request that falls while the other side is in reset is not taken as a new
one.

Numbers
-------

The 16-bit floating-point format used for powers and thresholds has no sign,
a 6-bit exponent in bits 15:10 and a 10-bit fraction in bits 9:0. A value
with exponent e from 1 to 63 and fraction f is (1 + f / 1,024) x 2^(e - 15).
Exponent 0 means zero, whatever the fraction, and the block writes zero as
the code 0.
