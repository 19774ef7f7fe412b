Verification
============

The top-level testbench, ``prach_tb`` in ``tb/prach_tb.sv``, checks the
whole ``prach`` block at its ports against the interface specification and
the chain model. It was written from the interface specification, the
requirements and the plan, and it looks at nothing inside the design. Each
run reads one case from ``tests/cases/NAME/``: the antenna streams, a
register script and the report packets that the model expects. A run passes
when its last line is ``BENCH PASS``. The first failed check prints
``ERROR`` with the time, cycle and beat, and ends the run with ``BENCH
FAIL``, unless you add ``+keep_going``.

Running the bench
-----------------

Build the bench with Verilator and run one case at a time from the
repository root::

   verilator --binary --timing -Wno-fatal -Wno-TIMESCALEMOD --top-module prach_tb -o prach_tb \
       rtl/prach_pkg.sv rtl/*.sv macros/*.v tb/prach_tb.sv
   obj_dir/prach_tb +test=workload +period_ns=0.904224

``+test=NAME`` selects the case (``workload`` by default), and
``+period_ns`` sets the ``clk`` period, which sign-off adds to every run.
``reg_clk`` runs at 10 ns. Add ``+verilator+rand+reset+2`` and
``+verilator+seed+N`` for a random start state. The bench sets every one of
its own variables before the first clock edge, so it does not depend on
initial values. The bench also runs in the team's simulator, in four states
and from a random two-state start, whose command lines are in ``tools/``.

The sign-off bench is the twelve entries of ``design.json``, all run on
``rtl/`` from the repository root:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Plusargs
     - Start state
   * - ``+test=workload``
     - Zero
   * - ``+test=preempt``
     - Zero
   * - ``+test=fullscale``
     - Zero
   * - ``+test=overrun``
     - Zero
   * - ``+test=spacing +verilator+rand+reset+2 +verilator+seed+5``
     - Random
   * - ``+test=backpressure``
     - Zero
   * - ``+test=resets +verilator+rand+reset+2 +verilator+seed+7``
     - Random
   * - ``+test=registers +verilator+rand+reset+2 +verilator+seed+8``
     - Random
   * - ``+test=refused_nr``
     - Zero
   * - ``+test=refused_lte``
     - Zero
   * - ``+test=zero_input``
     - Zero
   * - ``+test=headroom``
     - Zero

The first eight are release 1.1's bench. Release 1.2 added ``refused_nr``
and ``refused_lte``, which test the refused arm. The rule now stands in
``rtl/prach_scheduler.sv``, and the scheduler's unit test, with its refused
cases, runs in ``make unit``. ``zero_input`` checks that a window with no
power is not reported as a preamble, and ``headroom`` tests the transform's
range on strong preambles. ``make cases-headroom`` regenerates that case,
and with it the generator's comparison with an exact chain (Runs), in CI
after the unit tests.

The bench cannot place a commit on a given ``clk`` cycle through the
register port, so the meeting of a commit and a subframe's beat 0 is tested
in ``make unit`` by ``tests/unit/control/commit_tb.sv``. It drives the
register file and the scheduler together, and times a subframe beat at the
scheduler 0, 1 and 2 cycles after the cycle in which the ``clk`` side takes
a commit with a new frame number and new roots of both technologies. The
headers of that subframe and of the next must each carry the roots and the
number of one commit.

Runs outside sign-off
---------------------

Five more runs test the refusal thresholds. They stay outside the sign-off
bench because its runs must stay short together (see Known gaps).
``make bench-edges`` runs them on ``rtl/`` through a scratch configuration
in ``build/ci/edges``: ``refused_lte_edge``, ``taken_lte_edge``,
``refused_nr_edge``, ``taken_nr_edge`` and ``refused_after_overrun``.

``make bench-demo`` shows that the refused runs can fail. It copies the
scheduler to ``build/ci/demo``, applies the deliberate fault
``tests/faults/refused_arm_taken.patch``, which takes an arm while the
technology's capture still runs as release 1.1 did, and runs the five
refused runs on it (``refused_nr``, ``refused_lte``, ``refused_lte_edge``,
``refused_nr_edge`` and ``refused_after_overrun``). The target passes only
when every one of them fails. CI runs both targets.

Release 1.2 was an ECO, so its bench, demonstration and unit test ran on
patched copies of the RTL (``make eco-bench``, ``eco-bench-demo`` and
``eco-unit``). You find them with the patches in ``eco/`` at commit
97f2b7a, where ``make eco-signoff`` rebuilds release 1.2. The threshold
runs came after that commit, and ``make eco-bench-edges`` ran them on the
patched copies up to commit e0e29fd. At the head every run uses ``rtl/``,
and the ECO's targets and patches are gone.

Cases
-----

The cases are generated, and you regenerate them after a change to the
model or to a case with::

   python3 tests/generate_cases.py [NAME ...]

The generator synthesizes the streams with numpy, writes the script, and
calls the chain model in ``model/`` for the expected packets.

Stimulus
--------

The sample driver offers one beat every 36 ``clk`` cycles and holds a beat
that is not taken, as AXI4-Stream requires. It also offers a beat in the
first cycle after every ``clk`` reset ends. ``strobe_subframe`` rises
with the beat that opens a subframe, every 30,720 beats from the case's
first strobe. ``strobe_slot`` rises with the same beat, or a fixed number
of beats later where the case gives a slot offset (1,517 beats in
``spacing``), so that a slot can open apart from its subframe.

Each beat is a sum of bursts plus noise. A burst is a window onto a periodic
table of complex 16-bit values with a complex gain for each antenna stream,
and the bench forms stream s of beat n as::

   sum over bursts of (gain[s] x table[(n - start + offset) mod period] + 2^14) >> 15
     + (noise[s](n) >> noise_shift), saturated to 16 bits

where ``noise[s]`` is a 32-bit xorshift sequence (I from its low half, Q from
its high half). The tables hold:

* LTE preambles of format 0, from x_u(n) = exp(-j pi u n (n+1) / 839)
  with its cyclic shift, through an 839-point DFT onto 1.25 kHz subcarriers,
  one period of 24,576 beats, with subcarrier 419 at -7.74 MHz. A user
  burst is a cyclic prefix of 3,168 beats and the sequence, starting at the
  subframe strobe plus the user's delay, and ``LTE_START`` is 3,168.
* NR short-format preambles, from the 139-long sequence on 15 kHz
  subcarriers, one period of 2,048 beats, with subcarrier 69 at 3.0 MHz (or
  4.5 MHz after a change of oscillator step). A burst is the format's cyclic
  prefix and R repetitions.
* A tone, one period of 2,048 beats.

``LTE_NCO_STEP`` and ``NR_NCO_STEP`` are the allocation centre in turns a
beat, because the mixer multiplies by exp(-j 2 pi phase / 2^32). The bench
keeps a checksum of the beats that it sends and compares it with the
generator's, so a change on either side that breaks the equality of the two
streams fails the run.

Checks
------

The bench checks these rules in every run.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Rule
   * - Resets
     - The logic is in reset from the third rising edge of its clock after
       the reset input falls until the third rising edge after it rises. In
       reset, ``sample_tready``, ``report_tvalid`` and ``reg_ack`` are low.
       Out of reset, ``sample_tready`` is high. Reset inputs change on falling
       edges, ``rst_n`` for at least 16 ``clk`` cycles and ``reg_rst_n`` for
       at least 4 ``reg_clk`` cycles
   * - Samples
     - ``sample_stall_cycles`` counts cycles out of reset with
       ``sample_tvalid`` high and ``sample_tready`` low
   * - Reports
     - While a beat waits for ``report_tready``, ``report_tvalid`` stays high
       and ``report_tdata`` and ``report_tlast`` do not change. The first beat
       after every ``clk`` reset, the first included, is the abort beat. A
       packet is a header followed by detection beats, and the last has
       ``report_tlast``. The header must equal the expected one exactly, and
       the detection beats must equal the expected ones as a set
   * - Register port
     - ``reg_ack`` is high at one of the first five rising edges at which the
       block sees ``reg_req`` (that is, within four cycles of seeing the
       request), for exactly one cycle, and never without a request waiting.
       Reads compare ``reg_rdata`` under a mask, and no bit is unknown
   * - Outputs
     - No control output is unknown after reset (this matters only in a
       four-state simulator)

Packets are compared in order within each technology, so NR packets may
come between the packets of an LTE job, but never inside one. An occasion
that overruns while a job of its technology runs is counted in one header
of that job or a later one, because the interface specification does not
say when a header is formed. For such a job the bench compares the headers
without their OVERRUNS field, fails a header taken before the overrunning
occasion's start beat that counts it, and checks at the end that the
headers together count exactly the expected overruns. A ``clk``
reset drops the packets that the abandoned jobs still owed, and a packet
that the reset cut short is discarded when the abort beat comes.

The expected header is built from the interface specification, field by
field: technology, last root, overruns, frame and subframe counted from the
loaded frame number, occasion, root index and root. The detection beats
come from the model's window, delay, peak and noise, with the preamble
index r x S + v modulo 64.

Latency is counted from the cycle in which the bench hands over the
occasion's last sample beat to the cycle in which the ``report_tlast`` beat
of the packet with ``LAST_ROOT`` is taken, with ``report_tready`` high. Only
the ``workload`` run prints latency figures, because only there is the
engine otherwise idle. Every run prints ``sample_stall_cycles``.

Status counters cross from the ``clk`` domain at least once every 64
``reg_clk`` cycles, so the bench waits 150 ``reg_clk`` cycles after the last
packet before it reads them.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 50 16 20

   * - Run
     - What it checks
     - Review findings
     - Requirements
   * - ``workload``
     - An NR occasion (A1, 2 repetitions, 8 roots) and an LTE occasion (16
       roots, even frames only) in one subframe, each job on an otherwise
       idle engine, against the model packet by packet. Three NR and four
       LTE users on roots other than 1, at several shifts and delays, with
       noise. ``ENGINE_BUSY`` during each job, status and counters after.
       Prints the three figures, and gives the activity for power
     - R1, R3
     - Latency bounds, detection and report format
   * - ``preempt``
     - An LTE job of 16 roots with the smallest window (spacing 2.0
       points, 64 windows). NR occasion 0 is captured and processed while LTE
       captures, NR occasion 1 is captured during the LTE job's inverse
       transforms and preempts it at a root boundary, with its own packets.
       A commit during the LTE capture changes every setting of both
       technologies (roots, thresholds, windows, oscillator steps, ratios,
       repetitions) and must change neither occasion of the running slot. A
       commit during the LTE job applies from the next subframe and slot,
       whose NR occasion runs on a new allocation, roots and repetitions
       (a 256-point job after a 1,024-point one). In that subframe both
       ``LTE_START`` and ``NR_START`` are 0. The LTE occasion finds the store
       held, because 16 roots take at least 139,264 engine cycles after the
       last sample, so one header of the running LTE job counts the overrun
       and ``LTE_OVERRUNS`` reads 1. The occasions are in subframe 9 of frame
       1,023, so the last headers carry frame 0, subframe 0
     - R5, R7, R8, R9
     - Configuration per occasion, shared engine, overrun reporting
   * - ``fullscale``
     - Full-scale LTE input clipped at the 16-bit limits, beside a tone at
       +855 kHz from the PRACH centre at half scale, with the largest
       window (one window of 1,024 points). An NR occasion of 12
       repetitions (format B4) at twice full scale, clipped hard, with the
       smallest window, captured while LTE captures. ``NR_START`` is 1,139,
       three beats off the decimated grid, so the resampler interpolates
       between clipped samples and its output saturates
     - R2, R6
     - Carrier extraction and resampling, overflow
   * - ``overrun``
     - Three NR occasions with no gap between them. The second finds the
       accumulator held and is not captured, so the first header after it
       (root 0 of occasion 0) has OVERRUNS 1, ``NR_OVERRUNS`` reads 1 and
       ``NR_OCCASIONS`` 2. LTE is enabled for even frames in an odd frame
       and must not start. Largest NR window. ``report_tready`` is low for
       600 beats during the last job, whose first four packets (three
       headers alone, then a header and one detection) fill the report
       port and its queue, so that the next root's header waits for room
     - R4
     - Occasion memories, overrun reporting
   * - ``spacing``
     - Three NR occasions exactly 700 beats apart, the specified minimum
       spacing, all captured, with a resampling ratio of 1 + 2^-14. The
       slot strobe comes 1,517 beats after the subframe strobe, and the
       occasions count from it and take the subframe's number
     - R4
     - Resampler, NR occasion spacing
   * - ``backpressure``
     - ``report_tready`` held low for 1,500 beats during a job, then
       toggling, then in bursts of three cycles, over packets of up to a
       dozen detection beats
     - R7
     - Report stream
   * - ``resets``
     - ``reg_rst_n`` alone twice in mid-traffic, during a capture and during
       its job, whose packets must still arrive; register reset values after
       it. ``rst_n`` alone cutting a packet held by ``report_tready``, then
       the abort beat and ``CONFIG_VALID`` from the replay. ``rst_n`` in each
       third cycle of the replay, in each of six phases of a sample beat,
       and in each fourth cycle of a commit. ``reg_rst_n`` in each cycle of
       a read, of a write and of a commit, each followed by a commit that
       must complete. Both resets together. A third occasion of the slot
       after the ``clk`` reset must not be captured. After the frame number
       is loaded again, the next slot's first occasion must report normally.
       ``rst_n`` alone then falls halfway through the capture of that slot's
       second occasion, which must give no packet. After one more load of
       the frame number, the occasion of the slot after it must report
       normally. Every reset is at its minimum length and is followed by a
       register access and a sample beat in the first cycle out of reset
     - R10, R12
     - Resets, crossings, frame numbering
   * - ``registers``
     - Reset value of every register, readback of four patterns on every
       RW register, writes to read-only and unmapped addresses ignored,
       aliases in address bits 1 and 0 and in the high bits, transfers with
       ``reg_req`` held high, ``STATUS`` after a commit and after the frame
       number is loaded
     -
     - Register port
   * - ``refused_nr``
     - An NR occasion of 12 repetitions (format B4) from ``NR_START``
       10,000 runs 3,856 beats into slot 1, which is armed. Slot 1's arm is
       refused. A commit during the capture gives slot 1 three occasions
       and new roots, so the running occasion must keep its own copy and
       the refused slot must count three. ``NR_OVERRUNS`` reads 3 60 beats
       after slot 1's strobe, before any header is formed, and the first
       header of the running occasion has OVERRUNS 3. Its packets are
       checked against the model
     - E5
     - Refused arm (NR)
   * - ``refused_lte``
     - An LTE occasion from ``LTE_START`` 6,168 runs 24 beats into
       subframe 1, which is armed, so subframe 1's arm is refused and
       ``LTE_OVERRUNS`` reads 1 40 beats after its strobe. NR's slot 1 arms
       at the same beat and must report normally. The LTE headers count
       the refused occasion in root 0
     - E5
     - Refused arm (LTE), the other technology's arm
   * - ``headroom``
     - Every stream carries the same NR preamble (root 11, cyclic shift
       102, samples up to 28,000) and then the same LTE preamble (root 74,
       cyclic shift 209, about 12,000 rms), with 13 dB thresholds and four
       windows of N_CS 34 and 209. The bursts do not overlap, so no sample
       clips. The generator compares the model's detections with a
       floating-point chain of exact transforms, correlation and power on
       the same transform inputs, and stops unless the same windows are
       detected with equal delays and every PEAK is within 0.1 dB
     -
     - Detection of strong preambles, transform range
   * - ``refused_lte_edge``, ``taken_lte_edge``
     - One LTE root from ``LTE_START`` 6,120 and 6,119, subframes 0 and 1
       armed. At 6,120 subframe 1's arm is refused, ``LTE_OVERRUNS`` reads
       1 40 beats after its strobe and the header has OVERRUNS 1. At 6,119
       it is taken, the counter reads 0, and the occasion's report must
       still be its own. Run by ``make bench-edges``
     - E6
     - Refusal threshold (LTE)
   * - ``refused_nr_edge``, ``taken_nr_edge``
     - One NR root, 12 repetitions, from ``NR_START`` 6,136 and 6,135,
       slots 0 and 1 armed, with the same checks on ``NR_OVERRUNS``. Run by
       ``make bench-edges``
     - E6
     - Refusal threshold (NR)
   * - ``refused_after_overrun``
     - NR, one repetition, two occasions 2,048 beats apart from
       ``NR_START`` 28,664, slots 0 and 1 armed. Occasion 1 overruns 8
       beats before slot 1's beat 0, where occasion 0's capture still runs,
       so slot 1's arm is refused for both its occasions. ``NR_OVERRUNS``
       reads 3 and the header has OVERRUNS 3. Run by ``make bench-edges``
     - E1
     - Refused arm after an overrun
   * - ``zero_input``
     - One NR occasion of 8 repetitions (A1) from ``NR_START`` 320, 8 roots,
       threshold 10, on samples that are all 0. The chain gives every root
       an all-zero profile, so every window has PEAK 0 and NOISE 0, and
       every packet must be its header alone. The first strobe comes as
       early as the script allows, which keeps the run to about 17,600
       beats
     -
     - Detection

Figures
-------

The ``workload`` run prints ``FIGURE lte_report_cycles``, ``FIGURE
nr_report_cycles`` and ``FIGURE sample_stall_cycles``. Every other run
prints ``sample_stall_cycles`` only. The limits are the maximum over the runs:
150,000 cycles for LTE with 16 roots, 25,000 for NR with 8 roots, and no
stall.

Timeline of a case
------------------

The generator places every register transfer, reset and wait of a run on a
timeline of beats, with two beats as an upper bound for one register
transfer. Where a commit must reach the ``clk`` domain before a strobe, the
script holds a deadline, and the bench fails the run if it reaches the
deadline late. It also fails a run whose script falls behind a beat it must
wait for, so a slow register port cannot silently move an occasion to
another configuration. Each wait for packets has a deadline in beats: the
occasion's last sample plus 1,200 beats for NR and 5,500 for LTE. A
watchdog ends a run that hangs elsewhere.

The expected overrun counts follow from the rules of the interface
specification. An NR occasion that starts within one beat of the previous
occasion's last sample finds the accumulator held, because the job holds it
for at least the 2,048 + 8 x 2,048 engine cycles of its passes, and the
overrun comes before the first header of that job. An occasion that starts
700 beats after the previous one on an idle engine is captured.

Power of the workload
---------------------

The sign-off power check takes its activity from the ``workload`` run.
Release 1.3's goals in ``signoff/prach.toml`` hold the logic power,
``power_mw - macro_power_mw``, to at most 38.128 mW, four fifths of
release 1.2's 47.661 mW (run eco-02). The memories' figure adds each
macro's specified power to its typical-only Liberty power, which charges
the clock pin on every edge whatever the memory enable does. It is
therefore an estimate, and the memories are judged by their access counts
instead.

``make power-breakdown`` splits a sign-off run's power by class (clock
tree, clock gates, sequential, combinational and macros), by unit and by
macro, and counts the flip-flops behind clock gates. It reads the power
check's per-instance table and report of the run in ``POWER_RUN``
(``build/flow/signoff`` by default) with the final netlist, and writes
``power_breakdown.txt`` and ``power_breakdown.csv`` into the same folder.
It is a report and holds no limit.
``flow/power_breakdown.py`` fails only when its input is wrong: a cut or
unreadable table, an instance missing from the netlist, or class sums more
than 1% off the sign-off report. ``make signoff`` runs it last. Release
1.2's breakdown is ``runs/power-01-baseline.rst``, and release 1.3's goes
into ``runs/power-02``.

Memory accesses
---------------

The transform's three delay-line macros (``fakeram_256x64``,
``fakeram7_128x64`` and ``fakeregfile_64x64``) take the engine gate's
enable, ``engine_enable``, as their memory enable. They are accessed only
on the edges that the engine's pipeline takes, where release 1.2 accessed
them in every cycle.

``tests/power/access_monitor.sv`` is bound to the four macro models and to
``prach``. At each rising edge of its clock it counts the cycles in which a
macro is accessed, with the reads and the writes, and at the end of the run
it prints one line for each of the 14 instances and the number of ``clk``
cycles. A single-port access that does not write counts as a read. The
register file's read and write enables are counted apart, and its accessed
cycles are those with either enable high. Both targets run the ``workload``
case in the simulator, in four states, and write their table into
``build/power-tests/``.

.. list-table::
   :header-rows: 1

   * - Target
     - RTL
     - Table
   * - ``make accesses``
     - The working tree
     - ``accesses.txt``
   * - ``make accesses-release-1.2``
     - Commit 97f2b7a with its ``eco/prach_scheduler.patch``, both taken
       with ``git show``, so the working tree does not matter
     - ``accesses-release-1.2.txt``

The ``workload`` run lasts 1,162,637 ``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Macros
     - Release 1.2
     - Release 1.3 RTL
   * - Each delay-line macro
     - 1,162,633
     - 159,912
   * - All 14 macros
     - 3,735,195
     - 727,032

The other eleven macros are accessed as before.

Known read data
---------------

The macro models in ``macros/`` give unknown read data after an edge
without an access, so a delay line that has been idle can hand an unknown
word to its capture register (``held_word``). The known-data checker shows
that no such word reaches a result. ``tests/power/known_ports.sv`` is bound
to ``prach`` and works on the RTL and on netlists.
``tests/power/known_transform.sv`` is bound to ``prach_transform`` and
``prach_transform_delay_memory``, so it works on the RTL only.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Report port
     - While ``report_tvalid`` is high, ``report_tdata`` and
       ``report_tlast`` are known
   * - Transform output
     - Out of reset, ``transform_out_valid`` is known, and while it is high
       ``transform_out_data`` is known
   * - Delay-line captures (counted)
     - Each unknown word that a delay line's capture register takes, split
       into words read after an edge without a read (idle) and words that
       were stored unknown

The targets below run the bench with the checker and fail without ``BENCH
PASS`` or on any failed check. They write their logs and a summary table
into ``build/power-tests/``.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Target
     - Design and cases
     - Run by
   * - ``make known-data``
     - The RTL in four states, both checks, in every locked case that has a
       transform frame after the engine's gate has closed: ``workload``,
       ``backpressure``, ``fullscale``, ``overrun``, ``preempt``,
       ``refused_lte``, ``resets`` and ``spacing``
     - CI
   * - ``make known-data-demo``
     - ``overrun`` on the RTL with ``+keep_going``, once with a register
       file model that reads word 5 as unknown (the transform check must
       fail) and once with a report register that loads bit 0 unknown (the
       port check must fail)
     - CI
   * - ``make known-data-netlist NETLIST=FILE``
     - A netlist with the kit's cell models and the macro models, the port
       check, in ``overrun`` (set ``KNOWN_DATA_NETLIST_CASES`` for
       others). Flops start from random values
     - CI on the synthesized netlist, ``make signoff`` on the final one
   * - ``make known-data-netlist-demo NETLIST=FILE``
     - A copy of the netlist whose ``report_tdata[0]`` flop has an unknown D
       input, which the port check must report
     - By hand

Each demonstration also fails when its edit did not change the input.

The engine's gate closes 1,100 engine cycles after a job's last input
point. A job's input normally takes an even number of cycles, so the gate
closes with the delay lines on a read cycle, and the first edge after it
opens again reads the macro before anything is captured. Only ``preempt``
captures an idle word. There a job's input pauses with the gate open for
803 cycles around the NR preemption, so the gate closes on a write cycle,
and the next frame captures one idle word in each of the three delay lines.
No unknown value reaches a valid transform output or report beat in any of
the eight runs. ``known-data`` fails when no run captures an idle word, or
when a run has no frame after a closed gate, so a change that hides the
case also fails it.

``overrun`` is the shortest case in which the engine goes idle and starts
again, so it is the netlist run. The netlist must be synthesized at
``DECIM_MULTIPLIERS`` = 6, the setting of the RTL and the cases. The
summary also fails when a delay-line macro is accessed in every cycle, so
the run is known to contain idle read data. The run on release 1.3's
synthesized netlist passed, and the run on its final netlist is part of
its sign-off run (``runs/power-02``). The netlist's flops start from
random values (``CHECK_RANDOM_START`` in ``tools/checks.mk``), because a
four-state start does not get through the commit crossing (see Known
gaps).

Surviving mutants
-----------------

The mutant check of sign-off catches 28 of the 30 mutants drawn over all
modules and 18 of the 20 drawn in control logic. You can repeat the check
alone with::

   signoff run signoff/prach.toml --only mutants --out build/mutants-dev/run -j 4

Each of the four survivors (18, 21, 97 and 107) was traced to the logic it changes. None of them
changes a port in any run that keeps the interface specification's rules,
so no run of the bench can catch them. The verdicts rest on reading the RTL.
A sequential equivalence proof of mutant 18 over the mixer and decimator was
tried and did not finish within the memory and time of the machine, so no
machine proof backs them. Mutant 23 survives only where the check's own
equivalence proof runs out of time, as the table gives.

.. list-table::
   :header-rows: 1
   :widths: 8 40 20 32

   * - Mutant
     - Change
     - Verdict
     - Evidence
   * - 18
     - ``prach_mixer``, line 246: ``mix_valid`` loses its reset and
       follows ``stage_valid[3]`` in reset too
     - Equivalent while ``rst_n`` is held low for two cycles or more
     - Argument below
   * - 21
     - ``prach_accumulator``, line 86: an armed NR capture also begins on
       a sample of index 8
     - Equivalent within the front end's limits
     - Argument below
   * - 97
     - ``prach_detector_scan``, line 368: ``quarter_end`` of lane 3
       inverted
     - Equivalent
     - Argument below
   * - 107
     - ``prach_accumulator``, line 135: ``capture_active`` resets to 1
     - Equivalent
     - Argument below
   * - 23
     - ``prach_detector``, line 38: bit 4 of ``accumulate_hold`` stuck at 0
     - Equivalent
     - Proved by the sign-off's mutant check in run flow-09 (property
       proved in 32.6 s of its 47 s CPU limit). In CI, on a loaded
       machine, the same proof ran out of that limit, so the mutant counts
       as a survivor there (27 of 30 caught, the bar still met)

Mutant 18 differs from the design only in the cycle after the first edge of
a reset, and only if a mixer slot was then in the last multiplier stage,
because ``stage_valid`` itself is reset. The synchronizer passes every low
sample of ``rst_n``, so with ``rst_n`` low for at least 16 cycles the reset
is still high in that cycle. The decimator is the only reader of
``mix_valid``, and both of its uses (``beat_start`` and ``in_valid``) are
in the else branch of its reset. A ``rst_n`` pulse of a single cycle would
catch the mutant, but the interface does not allow it.

Mutant 21 can differ only when the interpolator still sends samples of an
earlier NR grid after ``capture_start``, because the new grid starts at
index 0. Within the front end's limits (:doc:`frontend`) every occasion ends
before the next align of its technology, so those samples either finish the
earlier occasion (index 256 R - 1 and just below) or lie past its length. Past the
length the grid index wraps at 4,096, so a grid that runs 4,096 outputs
without an arm can send index 8, and also index 0, in the few cycles before
the new align reaches the interpolator. Such samples fall in repetition 0 of
the new capture, and the new occasion writes the same point of every stream
later in its own repetition 0, which replaces the lane instead of adding to
it. The accumulator ends the capture with the same words, and
``capture_done`` comes at the same sample. Beyond the limits the reports
are not defined.

Mutant 97 changes only when lane 3 of the scan records its tail, the part of
a window that runs on past the top of its quarter. The merge reads the tail
of lane 3 last and then finishes, since no quarter lies above it, so the
tail only reaches the merged registers. The next scan overwrites them at a
lower lane before any head uses them, because a lane that starts inside a
window always follows a lane whose last position is in that window and is
not a window edge. The window outputs of the scan carry the stale values
only while ``window_valid`` is low.

Mutant 107 is cleared by the next ``capture_start``. After a ``clk`` reset
the interpolator has no grid and sends no NR sample until an align starts
one, and the reset frees the accumulator, so the scheduler raises
``capture_start`` with that align, before the first NR sample reaches the
accumulator.

Known gaps
----------

* ``CONFIG_VALID`` after both resets and before the first commit is not
  checked, because the interface specification does not say whether the
  replay of a reset-valued committed set counts as a configuration.
* Whether ``rst_n`` clears the status counters is not specified, so the
  ``resets`` run reads no counter after a ``clk`` reset.
* The header that counts an overrun during a running job is not fixed,
  only that exactly one header of the job or a later one counts it.
* A COMMIT written while ``COMMIT_BUSY`` is set is not tested, because the
  bench cannot make sure that the bit is still set when the write arrives.
* Resets fall in each cycle of a commit and of the replay, but they meet
  the status snapshot crossing only by chance.
* Both resets together are applied at one phase only, besides the start of
  every run.
* Occasions of one slot that overlap (``NR_PERIOD`` below R x 2,048 beats)
  are not tested. The interface specification does not say whether an
  occasion that starts while the overrun occasion before it is still being
  received is captured, so a run cannot know which packets to expect.
* The refused arm's thresholds are tested at a ratio of 1.0 and with
  beats on their grid only, and outside the sign-off bench, so mutants and
  gate-level runs do not use them. The taken runs pass on release 1.1's
  scheduler too. They would fail only on a refusal one beat early, and no
  such fault has been run. The one case that beat jitter can change (an NR
  beat 0 seven beats after the last input beat that the occasion needs)
  has no run.
* A refused slot whose ``NR_REPEAT.OCCASIONS`` is 0 or 7, outside the
  specified range, is not tested.
* The design file gives the bench's runs 40 s together. The twelve runs
  took 26.4 s in release 1.5's sign-off run (fix-04). The same ten runs of
  release 1.3 took 49 to 58 s in its sign-off runs on a more heavily loaded
  machine, so the figure depends on the load. Each refused run is as long
  as its case needs. It must pass the next subframe's beat 0, about 31,000
  beats in, and then wait for the running occasion's report
  (``refused_nr`` ends 247 beats after its occasion's last sample, at beat
  35,122). The five threshold runs stay outside the sign-off bench for this
  reason. ``zero_input`` adds about 2 s, and ``headroom``, as long as one
  LTE occasion and its two roots need (28,333 beats), about 3 s.
* The 256-point forward gain of 1/64 brings the correlation noise of a
  quiet input (about 60 rms) close to the inverse transform's rounding
  noise. The detection margin that this costs there was estimated at 2 to
  3 dB against the exact chain, and no run measures it.
* ``scan_en`` and ``test_mode`` are held low in every run, so the branches
  that only scan shift reaches, such as a clock gate opened by ``scan_en``
  alone, are not covered.
* The known-data runs on netlists start from random flop values. A probe
  found that from a four-state start the cells cannot resolve the ``clk``
  side of the commit crossing, which samples the request before the
  ``reg_clk`` reset has reached it. ``CONFIG_VALID`` and ``COMMIT_BUSY``
  then stay unknown until the next ``clk`` reset, and ``STATUS`` reads
  unknown from the first read on. A real start is two-state, and 90 runs of
  ``registers`` on the RTL from random two-state starts passed. No formal
  argument shows that every start state clears the crossing, and each
  netlist run tries one.
* The placed-netlist equivalence proof takes each library clock gate as the
  enable of its flip-flops (the setting is in ``tools/README.rst``,
  Equivalence). It covers the gates' function but not the gated clock's
  pulse shape. Glitches at a gate and the setup and hold of its enable are
  left to the timing checks, which time every gate's enable at SS and FF in
  both modes.
