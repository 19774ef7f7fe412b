Control
=======

Two units control the block. ``prach_regs`` holds the register file on
``reg_clk`` and carries the configuration to ``clk`` and the status back.
``prach_scheduler`` counts subframes, opens the occasions, starts captures
and feeds the transform engine one pass at a time. This chapter gives the
rules that they keep beyond what you see at the ports in :doc:`interface`.

Register file
-------------

The register port takes a transfer in the first ``reg_clk`` edge at which it
sees ``reg_req`` high with no acknowledge pending, and raises ``reg_ack`` in
the next cycle. A transfer therefore takes two cycles, and back-to-back
transfers with ``reg_req`` held high complete every second cycle. The read
data is registered at the edge that takes the transfer. A write takes effect
at the edge that ends its ``reg_ack`` cycle, so a write is applied exactly
when you see it complete. If the ``reg_clk`` domain enters reset in the
cycle in which ``reg_ack`` would be high, the acknowledge is suppressed and
the write is not applied.

The configuration exists three times.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Copy
     - Domain
     - Written
   * - Shadow set
     - reg_clk
     - By every register write. Reads return it
   * - Committed set
     - reg_clk
     - From the shadow set, by a COMMIT that is not ignored
   * - Configuration ``cfg``
     - clk
     - From the committed set, one cycle after the ``clk`` side takes a
       commit or a replay

Only the bits that :doc:`interface` names are stored. The frame number
travels with the committed set, and a frame load request goes with it only
on a commit that sets FRAME_LOAD.

Configuration crossing
----------------------

The committed set and the load request cross to ``clk`` as one bus, with a
four-phase request and acknowledge. The register side raises the request
with the bus stable, the ``clk`` side raises its acknowledge when its
synchronized request is high, the register side lowers the request when it
sees the acknowledge, and the ``clk`` side lowers the acknowledge when it
sees the request low. The bus changes only while the register side is idle,
so it is stable from request to acknowledge.

The ``clk`` side takes a commit in the cycle in which its synchronized
request is first seen high. At the end of that cycle it loads the frame
number from the bus, and it raises the frame load request for the next
cycle. At the end of the next cycle it loads ``cfg`` from the bus, which is
still held. The scheduler applies the frame load at that same edge, so
``cfg`` and the upcoming subframe number change together.

.. list-table:: Register side states
   :header-rows: 1
   :widths: 15 40 45

   * - State
     - Request
     - Leaves when
   * - IDLE
     - Low
     - CONFIG_VALID of the ``clk`` side is low (replay, no frame load), or
       a COMMIT is written (commit, with FRAME_LOAD as written)
   * - SEND
     - High
     - The acknowledge is seen high
   * - DROP
     - Low
     - The acknowledge is seen low, back to IDLE

STATUS.COMMIT_BUSY is set in SEND and DROP, and also while the register side
sees CONFIG_VALID low, that is while the ``clk`` domain is in reset or waits
for its replay. A COMMIT written while COMMIT_BUSY is set is ignored and
does not change the committed set.

The ``clk`` side acknowledges every request, but takes the bus only for a
request that rose after it has seen the request low since its own reset. A
request that was already high when the ``clk`` domain left reset is
acknowledged and dropped. Its configuration still arrives, because the
``clk`` side holds CONFIG_VALID low after reset and the register side
answers with a replay of the committed set, but its frame load is lost.
After you reset the ``clk`` domain, wait until CONFIG_VALID is set and
COMMIT_BUSY is clear before you commit with FRAME_LOAD.

The ``clk`` side's request synchronizer has no reset, so it shows the true
request as soon as the domain leaves reset. The register side's
synchronizer of CONFIG_VALID resets to 1, so a reset of the register side
alone does not start a replay.

Status crossing
---------------

The ``clk`` side sends a status word continuously, with the same four-phase
handshake in the other direction. It loads the word into registers without
reset in the cycle in which it raises the request, so that a reset of the
``clk`` domain cannot change a word that the register side is taking.

.. list-table:: Status word
   :header-rows: 1
   :widths: 35 65

   * - Field
     - Source
   * - CONFIG_VALID
     - ``prach_regs``, set when the ``clk`` side takes a commit or replay
   * - TIMING_VALID, ENGINE_BUSY
     - ``prach_scheduler``
   * - LTE_OVERRUNS, NR_OVERRUNS, LTE_OCCASIONS, NR_OCCASIONS, REPORTS
     - ``prach_scheduler``, 16-bit counters that wrap

After a ``clk`` reset the request stays low for 48 ``clk`` cycles before
the first new word. The register side may take the word of a request that
the reset cut short up to three ``reg_clk`` edges after the request fell,
and 48 cycles (43 ns) cover those 30 ns with the synchronizer's margin. The
register side shows zero for every status field from its own reset until it
takes the first word.

Crossing delay
--------------

Counted in synchronizer stages, a commit loads the frame number three to
five ``clk`` cycles after its write and ``cfg`` one cycle later, and holds
COMMIT_BUSY for five to seven ``reg_clk`` cycles. One status handshake
takes six to nine ``reg_clk`` cycles, well within the 64 that the
specification allows.

The constraints bound the delay of every path between the two domains by
one ``clk`` period (904 ps). This covers the skew between a bus and its
request. A destination register takes the bus at least two of its own
edges after the first synchronizer flop has seen the request, which is at
least one ``clk`` period after the request arrived. A bus bit that arrives
within one ``clk`` period of its request is therefore stable at that edge.
The bound says nothing of metastability, which the two synchronizer flops
resolve, and it is much tighter than the ``reg_clk`` side needs.

Resets
------

Each domain's reset goes through its own ``prach_reset_sync``, which takes
both edges of the reset input through three flops. The logic behind it is
in reset from the third edge after the input falls until the third edge
after it rises, so the internal reset lasts as many cycles as the input was
low. Every control register has a synchronous reset, so one edge with the
internal reset asserted clears it.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 40 20 40

   * - Need
     - Edges
     - Reason
   * - Fill the reset synchronizer
     - 3
     - Its flops have no reset and may hold any value at power-up
   * - Apply the synchronous reset
     - 1
     - One edge clears every control register
   * - Control units, each domain
     - 4
     - The sum of the two rows above

``reg_rst_n`` must be low for at least 4 ``reg_clk`` cycles, which is the
figure above. ``rst_n`` must be low for at least 16 ``clk`` cycles. The
control units need only 4 of them, and the crossings need no longer pulse,
because the replay request is a level that lasts until the replay is taken.

.. list-table:: Effect on the crossings
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - ``cfg`` is held but marked invalid, TIMING_VALID and every count
       clear. The status request drops, and a commit in flight is answered
       and dropped. The register side then replays the committed set
   * - ``reg_rst_n`` alone
     - The shadow and committed sets return to their reset values and the
       request drops. A commit whose request had been up for a cycle has
       already been taken by the ``clk`` side. The ``clk`` side keeps ``cfg``
       and no replay follows
   * - Both
     - The register side replays the reset values, so CONFIG_VALID is set
       again shortly after both resets end

Frame numbering
---------------

The scheduler works from the beats that ``prach_ingress`` marks as beat 0
of a subframe or slot. It keeps the number of the subframe that the next
subframe beat opens, and the number of the one last opened. A frame load
from the register side replaces the upcoming number and is marked pending.
At the next subframe beat the pending load sets TIMING_VALID. A load that
arrives in the same cycle as a subframe beat waits for the next one, and
that beat also keeps the previous ``cfg``, because ``cfg`` changes at the
edge that ends the load's cycle. Every subframe beat therefore opens its
subframe with the configuration and the frame number of one commit. The
subframe number counts from 9 back to 0 and then increments the frame
number modulo 1,024. A loaded subframe number above 9 opens no occasion and
is followed by subframe 0 of the next frame.

A ``clk`` reset clears TIMING_VALID, so no occasion opens until you load
the frame number again.

Occasions
---------

The decisions below are made in the cycle of the beat, from registered
state and the configuration in ``cfg``, and drive ``arm`` and ``align``
with that beat.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Signal
     - Asserted with
   * - ``arm[0]``
     - A subframe beat when the subframe is numbered, LTE_ENABLE is set,
       the subframe's bit of LTE_SUBFRAMES is set, EVEN_FRAMES is clear
       or the frame number is even, and the LTE job is not in capture
   * - ``arm[1]``
     - A slot beat when the slot is numbered, NR_ENABLE is set, the
       bit of NR_SLOTS for the slot's subframe number is set, and the NR
       job is not in capture
   * - ``align[0]``
     - Beat LTE_START of an armed subframe
   * - ``align[1]``
     - Beat NR_START + k x NR_PERIOD of an armed slot, for k from 0 to
       OCCASIONS - 1

At arm the scheduler copies the technology's start, period, repetitions,
root list, window, threshold and the subframe number. The occasions of that
subframe or slot are timed from this copy, so a commit after arm changes
none of them. If the technology's next arm comes before an occasion's first
beat, that occasion is dropped and nothing counts it.

An arm that meets its technology's job in capture is refused. The
scheduler then drives no ``arm`` and takes no copy, and the timing of the
running slot's occasions goes on. The refused occasions count as overruns
in that cycle: one for LTE, and NR_REPEAT.OCCASIONS from ``cfg`` for NR.
Release 1.1 took such an arm, which restarted the front end under the
running capture.

At ``align`` the scheduler asserts ``capture_start`` if the technology's
memory is free, counts the occasion in LTE_OCCASIONS or NR_OCCASIONS, and
gives the copy to the job. Otherwise it counts an overrun.

Memory and overruns
-------------------

Each technology's memory is held from its capture start until the read of
the job's last inverse pass. An occasion whose first beat comes while its
memory is held is an overrun.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Count
     - Rule
   * - LTE_OVERRUNS, NR_OVERRUNS
     - Plus one for each overrun, and plus the refused occasions at a
       refused arm, 16 bits, wrapping
   * - Header OVERRUNS
     - Overruns of the header's technology since the previous root of that
       technology was handed to the detector, saturating at 15. A root's
       header takes the count when the scheduler hands the root to the
       detector, so an overrun during a job goes into its next root's
       header

With the engine otherwise idle, an NR job holds the accumulator for the
front-end delay (at most 2,100 cycles), the FFT of eight streams
(2,048 cycles) and the eight roots (16,384 cycles), about 20,600 cycles or
572 beats after its last sample beat. This is within the 700 beats that the
specification gives as the minimum spacing.

Job sequencing
--------------

A job is ready when its capture is done. The engine serves one job at a
time in this order:

#. Eight forward passes, streams 0 to 7, with tag ``inverse`` 0.
#. For each root r from 0 to ROOTS - 1: the root to ``prach_zc``
   (``root_load``) and its header and window settings to ``prach_detector``
   (``root_info``), then eight inverse passes, streams 0 to 7.

The first inverse pass of a root waits for ``root_prepared``, and a root
is set up only after both of its handshakes are done. Tag ``slot`` starts
at 0 after reset and toggles after the last pass of every root, of either
technology. Tag ``first_stream`` and ``last_stream`` mark streams 0 and 7.
A root count of 0 is taken as 16 for LTE and 8 for NR, and NR counts above
8 are taken modulo 8.

The next pass is requested as soon as the previous one is accepted, and
``prach_store`` accepts a pass in the cycle in which it issues the last
point of the previous one, so the passes of a job follow with no gap. The
next root is loaded into ``prach_zc`` while the last pass of the previous
root is read, which hides its preparation (at most 842 cycles for LTE and
142 for NR).

.. list-table:: Engine decisions
   :header-rows: 1
   :widths: 30 70

   * - When
     - Decision
   * - Engine free
     - A ready NR job first, then a ready LTE job, then an LTE job that NR
       interrupted
   * - LTE about to load its next root
     - A ready NR job takes the engine, and the LTE job waits with that
       root
   * - NR job running
     - No decision, NR runs to its end

The first 256-point pass after a 1,024-point pass is held until every
issued pass has been read and SWITCH_GAP_CYCLES (800) have passed since the
last read, so that the last 1,024-point input has left the 1,024-only delay
lines.

The memory is released in the cycle after the read of the job's last pass.
The scheduler counts accepted passes and ``pass_read_done`` pulses, and
releases a technology when the done count reaches the count it recorded at
the job's last pass. ENGINE_BUSY is set while either technology has a job
between capture end and release. REPORTS counts ``scan_done``.

Clock gates
-----------

The configuration sets and copies and the status word are clocked only in
the cycles that can load them. The clock gates take ``scan_en`` as their test enable, and both units have a
``scan_en`` input for it.

.. list-table::
   :header-rows: 1
   :widths: 20 12 38 30

   * - Gate
     - Clock
     - Registers behind it
     - Open
   * - Settings
     - ``reg_clk``
     - Shadow set and committed set
     - In reset and in every ``reg_ack`` cycle
   * - Configuration
     - ``clk``
     - The configuration ``cfg``
     - In the cycle after a commit or a replay is taken
   * - Status
     - ``clk``
     - The status word that crosses to ``reg_clk``
     - When the word is sampled
   * - Copy
     - ``clk``
     - The LTE and NR copies taken at arm
     - With a beat that carries a subframe or slot mark
   * - Job
     - ``clk``
     - The job copies, root lists and root counts
     - In the cycle after a capture start of either technology

A write and a commit are applied only at the edge that ends a ``reg_ack``
cycle, and the shadow and committed sets have reset values, so the settings
gate is also open in reset. An arm comes only with a subframe or slot beat.
The data registers of both crossings keep no reset value, and a gate does
not change when they load.
