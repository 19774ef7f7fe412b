Design review
=============

The plan was reviewed before design work by readers who had no part in it
and had only the requirements and the plan. They worked concrete cases
through it and reported faults that they could show. A second reading of
the plan and requirements found the four cases at the end of the table. Each
row gives the failing case, the fix now in the specification, and the test
or run that would fail on the fault. Rows marked open are listed in the
README with their state.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - LTE root 2, shift 0, no delay: a root spectrum built as
       u'n(n+1)/2 puts the peak at lag -210, so preamble and timing advance
       are wrong for every root but 1
     - Serious
     - The root spectrum is the DFT of the root's sequence, a Zadoff-Chu
       sequence in the inverse root, stepped by a second-order recurrence
       (:doc:`correlation`)
     - Model check against a direct DFT for several roots of both lengths;
       bench run ``workload`` with roots other than 1
   * - R2
     - A tone at +0.85 MHz beside the 6-RB PRACH passes a half-band at
       -2 dB and folds into bin -344 after resampling by 3:2
     - Serious
     - Decimation by 8 and then by 3 through a channel filter with stopband
       from 0.755 MHz, and the Farrow at a ratio near 1
       (:doc:`frontend`)
     - Front-end unit test with the tone (60.9 dB at 6 lanes); bench run ``fullscale``
   * - R3
     - Counting latency from the last decimated sample leaves out 4,000 to
       5,000 cycles of filter look-ahead against a margin of 4,900
     - Serious
     - Latency is counted from the last sample beat at the port, and the
       look-ahead is a budget row (:doc:`specification`)
     - FIGURE lte_report_cycles and nr_report_cycles of run ``workload``
   * - R4
     - Format A1 with several occasions in a slot: the next capture starts
       10,368 cycles after the last one ends while the job holds the
       accumulator for about 21,000, so every second occasion is lost
     - Serious
     - The minimum NR occasion spacing is specified, and an occasion that
       breaks it is counted as an overrun in a register and in the next
       header (:doc:`interface`)
     - Bench runs ``overrun`` and ``spacing``
   * - R5
     - An NR read-add-write during an LTE job's inverse passes competes for
       the engine's read path
     - Serious
     - Capture writes whole gathered words without reading, and the
       accumulator has its own read tap (:doc:`memory`)
     - Memory unit test of capture beside the engine; bench runs ``preempt`` and ``fullscale``
   * - R6
     - Two full-scale A1 repetitions sum to 65,534 and wrap, and the power
       of 8 streams reaches 2^34 in a 32-bit lane
     - Serious
     - Each repetition is scaled by 2^-ceil(log2 R), and the profile holds
       16-bit floating-point sums
     - Memory unit test at R = 12; bench run ``fullscale``
   * - R7
     - NR results after LTE root r end with TLAST, so a receiver sees LTE
       roots 0 to r and NR as one packet
     - Serious
     - One packet a root, with a header beat naming technology, occasion and
       root
     - Bench runs ``preempt`` and ``backpressure``
   * - R8
     - With hold-back, the next LTE root is 1,100 cycles into the engine when
       a scan ends, so NR corrupts the delay lines or waits 139,000 cycles
     - Serious
     - Two profile slots, the scan overlaps the next root, and NR is issued
       where the next LTE root would be, after the last LTE point leaves the
       two 1,024-only delay lines
     - Transform unit test of the size switch; bench run ``preempt``
   * - R9
     - LTE format 0 every subframe: a commit at the next occasion start
       changes roots 12 to 15 of a job still running
     - Serious
     - Each occasion takes a copy of the configuration at its strobe
     - Bench run ``preempt``
   * - R10
     - rst_n alone after a commit: the clk side returns to defaults while the
       register side reads back the committed values
     - Serious
     - The clk side asks for a replay of the last commit after reset, and
       CONFIG_VALID shows it
     - Control unit test; bench run ``resets``
   * - R11
     - A macro clock pin driven from a leaf below the row reaches about
       190 ps of slew and launches up to 320 ps late
     - Serious
     - Macro clock pins are sinks of the register tree, driven from a buffer
       in the pin channel
     - First clock tree's slew report (after routing; open)
   * - R12
     - rst_n falls while sample_tready is high: the fabric counts a beat that
       the block drops; reg_ack alike
     - Serious
     - The ready and acknowledge outputs are gated by the synchronized reset
     - Bench run ``resets``
   * - R13
     - ASAP7's asynchronous-reset flop has no scan twin
     - Minor
     - Both reset edges are synchronized by plain flops, which stay off the
       chains; test_mode bypasses them
     - Scan chain check of the placed design
   * - R14
     - 14 macros in the north row leave about 2 um a pin channel
     - Minor
     - The three delay-line macros stand in a column at the east edge
     - Floorplan check in CI
   * - R15
     - The south edge holds 327 pins, not 330
     - Minor
     - Corrected in the plan
     - Pin order check in CI
   * - R16
     - The unit estimates sum to about 58,000 cells at 8 lanes
     - Minor
     - The first synthesis decides, and the planned size is corrected rather
       than the function cut
     - Synthesis cell count for each lane setting (runs table)
   * - R17
     - The read-path budget left out the data register's setup and the clock
       derate
     - Minor
     - About 530 ps are left for wires and selects
     - Placed store read path at the slow corner
   * - S1
     - The strobes carry no number: after rst_n alone in subframe 4, counting
       from 0 at the next strobe captures subframe 6 instead of 1 in every
       frame while status shows a valid configuration
     - Serious
     - The frame and subframe number are loaded by a register command at the
       next subframe strobe, no occasion starts until then after each clk
       reset, and TIMING_VALID shows it
     - Bench run ``resets``
   * - S2
     - A commit 400 us into an LTE capture changes the oscillator step for
       samples 512 to 1,023, and a change of R between NR repetitions
       changes the scaling
     - Serious
     - Mixer, resampler, capture and accumulator take the copy made at the
       occasion's strobe
     - Bench run ``preempt``
   * - S3
     - An asynchronously asserted reset gates sample_tready and reg_ack
       between clock edges, inside the setup window of a running neighbour
     - Serious
     - Reset assertion is synchronized as well as release, and the ports are
       gated by the clocked reset
     - Reset synchronizer structure; bench run ``resets``
   * - S4
     - rst_n alone after a header and one detection beat leaves the receiver
       inside a packet that never ends
     - Serious
     - After each clk reset the block sends an abort beat with TLAST first,
       and the receiver discards the packet that it ends
     - Bench run ``resets``; detector unit test

Release 1.2
-----------

The refused-arm rule and the ECO of release 1.2 (:doc:`integration`,
Releases) were reviewed in the same way, from the requirements, the plan
and the interface specification, with concrete cases worked through the
rule, the model and the scheduler. The cases below were found, and each was
fixed before the ECO's sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - NR, 1 repetition, 2 occasions 2,048 beats apart from ``NR_START``
       28,664, slots 0 and 1: occasion 1 overruns inside occasion 0's
       capture, and slot 1's beat 0 comes before that capture ends. The
       scheduler refuses slot 1 (``NR_OVERRUNS`` 3), but the model took the
       arm, because it judged the refusal from the last occasion aligned
     - Serious
     - Only a captured occasion's capture refuses an arm, in the model and
       in the specification
     - Scheduler unit test (refused cases); bench run
       ``refused_after_overrun`` outside sign-off (``make bench-edges``)
   * - E2
     - NR start 28,656, 1 repetition: slot 1's beat 0 comes 7 beats after
       the last input beat that the occasion needs. On the beat grid the
       arm is taken, but with beats 48 cycles off the grid it can be
       refused, outside the 15-beat margin that the first draft gave
     - Serious
     - The specification states the exact thresholds at a ratio of 1.0
       and that this one case may go either way under jitter, each outcome
       defined
     - No run, listed in :doc:`verification`
   * - E3
     - ``LTE_START`` 40,000 with every subframe armed: the occasion has not
       started when the next subframe's arm is taken, and it is dropped
       with no count, in both releases
     - Serious
     - The specification states the drop and asks for every occasion to
       start within its subframe or slot
     - Known limit in :doc:`integration`
   * - E4
     - The 700-beat spacing promise fails for an occasion of a refused slot
     - Minor
     - The promise holds for slots whose arm was taken
     - Bench run ``spacing``
   * - E5
     - "Reported as if not armed" does not hold for the OVERRUNS field of
       the running occasion's first header, which counts the refused ones
     - Minor
     - The specification says so
     - Bench runs ``refused_nr`` and ``refused_lte``
   * - E6
     - ``LTE_RATIO`` 0x4010_0000 with ``LTE_START`` 6,099 is refused, and
       a ratio of 0.5 with 6,200 is taken, against the first draft's
       triggers, which ignored the ratio
     - Minor
     - The rule is stated from the last input beat that the occasion needs,
       with the model giving the outcome at other ratios
     - Bench runs at a ratio of 1.0 only, listed in :doc:`verification`
   * - E7
     - The scheduler description did not mention the refused arm, and called
       a beat that drops a pending occasion a subframe or slot beat
     - Minor
     - :doc:`control` describes the refusal and the count, and drops a
       pending occasion at the next taken arm
     - Scheduler unit test (refused cases)

Release 1.3
-----------

The plan for release 1.3, register clock gating and idle memories at
release 1.2's function and footprint (:doc:`integration`, Releases), was
read in the same way against the requirements, the specification and the
signed-off flow. These cases were found before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A power goal on the whole block is met by the memories' views alone.
       Every memory view charges 1.345 pJ on each clock edge whatever
       ``ce_in`` does, 2.975 mW a clock pin at 1,105.92 MHz and 44.6 mW
       over the 15 clock pins. Gating the eleven 256x128 clocks removes
       about 32 mW with no register gated, while in silicon an idle macro
       saves only its clock pin's load, about 14 uW
     - Serious
     - No clock gate in front of a memory. The goal is on the logic,
       ``power_mw - macro_power_mw``, at four fifths of release 1.2's, and
       the memories are judged by their accesses
     - Baseline breakdown (``runs/power-01-baseline.rst``); access counts
       of every macro in the ``workload`` run before and after
       (``make accesses-release-1.2``, ``make accesses``)
   * - P2
     - A memory behind a gate in its wrapper cannot be balanced by the
       flow's memory clock step, which hangs a memory's clock pin on the
       register tree beside its capture registers. Behind a wrapper gate
       the gate's clock pin is an ordinary leaf, so the memory clock comes
       about 125 to 135 ps after its capture registers, against +114.7 ps
       of slack on the store read path, and the skew becomes hold on
       about 1,740 memory input pins
     - Serious
     - As P1, no memory clock gate: every memory clock pin stays on the
       free-running clock's tree
     - Store read path (``make read-path``) and memory input hold before
       and after, in the run record
   * - P3
     - Gates that synthesis infers have no path to ``scan_en``. The scan
       swap connects the test enable of the flip-flops that it swaps only,
       so an inferred gate's test enable stays tied low, and a group
       behind a gate whose enable is a slot decode takes only some shift
       edges, since that decode sees scan data. Bits are lost on every
       chain through it
     - Serious
     - The scan swap puts the test enable of every clock gate on
       ``scan_en``, and an own check fails on a gate whose test enable is
       driven otherwise
     - ``make gate-enables`` (fails on the synthesized netlist and on
       ``make gate-enables-demo``); the scan shift check through all 12
       chains on release 1.3's layout
   * - P4
     - The equivalence script sets nothing for inferred gates, so the
       placed-netlist proof compares them as cells against a reference
       without them
     - Minor
     - The proof takes each library gate as the enable of its flip-flops
       (``clock_gates: as_enables``), which leaves the gated clock's pulse
       shape to timing, as the run record says
     - ``make equivalence`` in CI
   * - P5
     - A goal listed as pending gives SIGNOFF OPEN, not PASS
     - Minor
     - The release is done on SIGNOFF PASS with every goal met, or on
       SIGNOFF OPEN with the power goal alone listed after three attempts
     - The sign-off run of release 1.3
   * - P6
     - With the delay-line memories' enables tied high, four clock pins
       stay busy for nothing. With their enables following the engine,
       an idle memory's read data is unknown in the models after an edge
       without an access
     - Minor
     - The delay-line memories take the engine gate's enable, and the
       tests show that no unknown read data reaches a result
     - ``make known-data`` on the RTL and ``make known-data-netlist`` on
       the synthesized and final netlists
