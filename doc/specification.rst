PRACH detector specification
============================

The ``prach`` block detects random-access preambles for one 8T8R sector of
a 20 MHz FDD carrier that LTE and NR share. It takes the sector's eight
antenna streams at 30.72 Msps, moves the LTE and the NR PRACH allocations to
DC, decimates and resamples them, transforms each captured occasion, and
correlates it against up to 16 LTE or 8 NR Zadoff-Chu roots. For each root
it sends a report packet that names each detected preamble with its timing
advance and power. The baseband SoC carries six copies of the block, one for
each sector-carrier.

The block is flat, on ASAP7, with one datapath clock ``clk`` at
1,105.92 MHz, which is 36 times the sample rate, and a register clock
``reg_clk`` at 100 MHz. It holds 14 SRAM macros and about 50,000 standard
cells.

.. toctree::
   :maxdepth: 1

   interface
   microarchitecture
   frontend
   memory
   transform
   correlation
   control
   verification
   checks
   integration
   rebank
   design_review

Data flow
---------

A sample beat of all eight streams arrives once every 36 cycles. Every unit
of the front end is time-shared to that rate, and the transform engine runs
at one point a cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Unit
     - Function
     - Chapter
   * - ``prach_ingress``
     - Sample stream register and strobe marks
     - :doc:`frontend`
   * - ``prach_mixer``
     - Two oscillators and one complex multiplier for 16 channels
     - :doc:`frontend`
   * - ``prach_decimator``
     - Decimation by 8 for both allocations, then by 3 for LTE, over
       ``DECIM_MULTIPLIERS`` multiply-accumulate lanes
     - :doc:`frontend`
   * - ``prach_farrow``
     - Cubic interpolator that aligns the output grid to the occasion start
     - :doc:`frontend`
   * - ``prach_store``
     - LTE capture into eight banks, and the read select of all ten banks
     - :doc:`memory`
   * - ``prach_accumulator``
     - NR repetition sum into two banks
     - :doc:`memory`
   * - ``prach_transform``
     - 1,024 and 256-point FFT and IFFT, one point a cycle
     - :doc:`transform`
   * - ``prach_zc``
     - Root spectra by recurrence and the conjugate multiply
     - :doc:`correlation`
   * - ``prach_detector``
     - Power profile, window scan, detection and report packets
     - :doc:`correlation`
   * - ``prach_scheduler``
     - Occasion timing, configuration copies, job queue and engine sequencing
     - :doc:`control`
   * - ``prach_regs``
     - Register file on ``reg_clk`` and the crossings to ``clk``
     - :doc:`control`

An LTE occasion is 1,024 samples a stream at 1.28 Msps, captured into the
store. An NR short-format occasion is 256 samples a stream at 3.84 Msps,
with its repetitions summed into the accumulator. The engine transforms each
stream of a captured occasion and writes the spectrum back in place. It then
reads the spectra once for each root, multiplies them by the conjugate root
spectrum, and inverse-transforms the product. The detector adds the power of
the eight streams into one of two profile slots, and scans each root's slot
while the next root accumulates into the other.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Area each (um2)
   * - Occasion store
     - fakeram_256x128
     - 8
     - 1,404.5
   * - NR accumulator
     - fakeram_256x128
     - 2
     - 1,404.5
   * - Profile
     - fakeram_256x128
     - 1
     - 1,404.5
   * - Delay line, 512 points
     - fakeram_256x64
     - 1
     - 702.2
   * - Delay line, 256 points
     - fakeram7_128x64
     - 1
     - 361.2
   * - Delay line, 128 points
     - fakeregfile_64x64
     - 1
     - 234.1

The 14 macros take 16,746.8 um2. The memory release used here withdraws the
256x256 instance, so the store is eight 256x128 banks, one a stream, and the
accumulator is two. The set-up script of the flow removes every 256x256 view
from its copy of the platform, and a check of the netlist and the GDS fails
if one appears. :doc:`memory` compares the new banking with the old plan.

A store read takes exactly three cycles: the address register, the macro
read, and the data register, which follows the bank select over ten banks
and the lane select. This latency and the two report bounds are unchanged by
the new banking.

Latency budget
--------------

Latency is counted at the ports, from the occasion's last sample beat to the
report beat with TLAST of the last root's packet (:doc:`interface`). The
engine reads one point a cycle, so the transform rows are exact counts.

.. list-table::
   :header-rows: 1

   * - Step
     - LTE, 16 roots (cycles)
     - NR, 8 roots (cycles)
   * - Front-end look-ahead, at most
     - 4,000
     - 2,000
   * - Front-end pipeline
     - 100
     - 100
   * - Forward transform of 8 streams (8 N)
     - 8,192
     - 2,048
   * - Inverse transforms of every root and stream (8 R N)
     - 131,072
     - 16,384
   * - Engine pipeline drain
     - 1,100
     - 300
   * - Last scan, merge and report
     - 600
     - 300
   * - Total
     - 145,064
     - 21,132
   * - Bound
     - 150,000
     - 25,000

The LTE margin is 4,936 cycles, or 3.3%. Any gap between engine passes
counts against it: the 136 passes of an LTE job must follow one another with
no idle cycle.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Setup and hold uncertainty
   * - ``clk``
     - 1,105.92 MHz
     - 904.22 ps
     - 27 ps and 8 ps
   * - ``reg_clk``
     - 100 MHz, asynchronous to ``clk``
     - 10 ns
     - 300 ps and 10 ps

In scan shift both clocks run at 100 MHz from their ports. Each domain has
its own reset, synchronized on both edges by ``prach_reset_sync``, and the
registers behind it use synchronous reset. The synchronizer gives each port
handshake a last stage of its own, apart from the one that drives the reset
tree, and builds its test-mode select from kept terms, so that with
``test_mode`` low the raw reset reaches nothing but the first stage. The configuration crosses from
``reg_clk`` to ``clk`` by a four-phase handshake with two-flop
synchronizers and a data bus held stable from request to acknowledge, and
the status crosses back the same way. Each crossing's delay is bounded by one
``clk`` period in the constraints. :doc:`control` gives the resets' effects
and minimum lengths.

Timing budget
-------------

Long arithmetic is pipelined in the RTL so that placed timing at the slow
corner, with scan, clock gates, 5% OCV and the uncertainty, is within 5% of
the period before routing starts. The tightest fixed path is the store read:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Period
     - 904.2
   * - Setup uncertainty
     - 27
   * - OCV derate on a full path, 5%
     - about 40
   * - Macro clock-to-output with 10% derate for a typical-only view
     - 240
   * - Data register setup and clock skew
     - about 70
   * - Left for wires, bank select and lane select
     - about 530

The Farrow phase accumulate and its input-advance decision form one
single-cycle loop. SLVT cells are at most 25% of the cells, and flip-flops
and clock buffers are LVT.

Floorplan
---------

The outline is a rectangle of 1.6 to 1, long edge south, and RTL freeze
fixed it for 53% utilization of cells, taps and macros. The plan's estimate
of about 10,000 um2 of standard cells gave about 284 um by 178 um. The frozen
design, placed in a trial outline (run flow-06a), takes 38,133 um2: 16,747
um2 of macros and 21,387 um2 of standard cells and taps, with the scan flops,
the port buffers and the placement repair. At 53% that needs a core of
71,950 um2. With a margin of 2.16 um (eight rows) on each side and the die at
1.6 to 1, the core is 340.416 um by 211.140 um (782 rows, 71,875 um2, 53.05%
of it used) and the die is 344.736 um by 215.460 um, so ``die_area_um2`` is
74,277. ``flow/outline.mk`` holds these figures, and the clock tree and hold
buffers raise the final utilization above 53%. Release 1.3 keeps this
outline, and so do releases 1.4 and 1.5. Their clock gates replace the enable
multiplexers, so the placed design takes 49.6% of the core and the final
layout 50.8%, and the placed layout check fails only a design that fills
more than 55%.

.. code-block:: text

   north
   +------------------------------------------------------------------+
   | A0 A1 | S0 S1 | S2 S3 | S4 S5 | S6 S7 |  P  |                     |
   |   (pairs face each other across their pin channels)         D512 |
   |          store read select          transform engine    ZC  D256 |
   | regs, CDC     mixer   decimator   Farrow          detector  D128 |
   +------------------------------------------------------------------+
     west pins             south: samples, strobes            reports

The ten store and accumulator banks stand in one row along the north edge.
A 256x128 macro has its pins on one vertical edge, read data at the south end
and the clock at the north end, so the banks stand in facing pairs, one of
each pair mirrored (MY), sharing a pin channel. The row holds 184 um of
macros across the full core width of 340.416 um, and its six pin channels
are 26.0 to 26.4 um wide, with room for the hold buffers of the macro
inputs. The read select sits below the
middle of the row. The profile is at the east end of the row beside the
detector, and the delay-line macros stand in a column at the east edge
beside the transform engine, the register file of the 128-point line
(D128) at its foot and about 9 um west of the edge, between two bump
columns (Power and clock tree). The front end sits above the sample pins, the
detector above the report pins, and the register file at the west edge
beside its pins. Signals route on M1 to M7.

The south edge holds 327 pins in the stream fabric's order, given in
:doc:`interface`. The west edge holds the register port, clocks, resets and
scan ports.

Power and clock tree
--------------------

The standard-cell rails are on M1 and M2 and the mesh is on M8 (horizontal)
and M9 (vertical), joined to the rails and the macro pins by via stacks, with
no strap on M3 to M7. M9 straps of 0.8 um and M8 straps of 0.4 um repeat
every 2.7 um for each net. The M8 straps run the full core width, over the
memories too, and carry current sideways to the M9 straps under the bumps. The memories obstruct M1 to M4
only. Each M4 supply stripe of a memory is joined by a stack to every M9
strap of its net that crosses it, except where an M8 strap of the other net
lies in the way. Each M8 strap lies over a rail of its own net, which it
joins by a via stack beside every crossing with an M9 strap of that net.
Every stack keeps to four cuts a row, so that its pads meet the width rules
of M5 and M7.

A stack from a memory stripe has a single V5 cut (11.8 ohm), so a memory's
drop depends mostly on how many stacks its stripes get and on how far its
current runs along the mesh. The register file of the 128-point delay line
is the densest load of the block (about 7.6 mW in 234 um2 in the drop
analysis). It stands below the column, shifted west so that its middle lies
on the ``VDD`` strap of M9 nearest the point midway between the last ``VDD``
bump column and the ``VSS`` bump column over the delay lines, 12.5 um from
each, with 16 um of rows left to the core's east edge. It is set at the
height (on the 0.048 um M4 track grid) where most of its 18 ``VDD`` stripes
lie at least 0.3 um from every M8 strap centre, 13 of them in the layout.
Each such stripe gets a stack at every ``VDD`` strap of M9 that crosses it.

The static drop is at most 3% of the supply on each rail, at the workload's
power with 3.0 mW for each 256x128 macro, 2.0 mW for the 256x64 and 1.5 mW
for each of the other two. The sign-off analysis runs at the slow corner
(SS, 0.63 V, 100 C), where every target of the block is set, so the limit
is 18.9 mV. It is fed by the bump array that the integration notes (Power)
describe. Release 1.5 drops 15.1 mV (2.39%) on ``VDD`` and 11.9 mV (1.88%)
on ``VSS`` there, both worst at the register file (run fix-04). The M8 and
M9 straps have 0.401 ohm a square, so a 0.8 um M9 strap has 0.5 ohm/um and
a 0.4 um M8 strap 1.0 ohm/um, and a memory's current must reach a bump over
a few tens of micrometres at most.

The macros' clock pins are sinks of the register tree, each driven by a
buffer in its pin channel beside the pin and balanced against the registers
that capture its read data. Registers at the ports stay near the mean clock
arrival.

Clock gating
------------

Registers that are idle for long stretches, or that load rarely, are behind
clock gates. Every gate is an ASAP7 ICG cell (``ICGx1_ASAP7_75t_L``) whose
test enable is ``scan_en``, so in scan shift every gated register is
clocked. A gate's enable comes from flip-flops or a small function of them,
so the gating check is a full-cycle path. Each enable is high in every cycle
in which a register behind the gate must change, and in reset wherever a
register behind the gate has a reset value. No gate changes a result or a
cycle count at the ports.

There are two kinds of gate. The twelve coarse gates below are instantiated
in the RTL (``prach_clock_gate``) and stop whole pipelines while they are
idle. Below them, and in the units that have no coarse gate, synthesis puts
a gate on every group of 8 to 64 register bits that share a load enable,
and the gate is placed beside its registers. On release 1.5's netlist these
fine gates are 379, for 18,679 bits. They stop the front end's time-shared
registers, which load at most once a beat: the decimator's accumulator rings
(the stage-2 ring shifts in 4 of the 36 cycles of a beat), the
interpolator's input windows and the mixer's beat queue, one channel at a
time. Synthesis leaves their test enables tied low, and the scan swap after
the floorplan connects every gate's test enable to ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Coarse gate
     - Registers behind it
     - Enable
   * - ``prach_transform`` engine
     - Every register of the pipeline, flip-flop delay lines included
     - Reset, an input point, or 1,100 cycles after the last one
   * - ``prach_zc`` pipeline
     - Stages 1 to 7 and the octant table
     - Reset, ``read_valid``, or a valid point in any stage
   * - ``prach_detector`` accumulate
     - Power pipeline and the read-add-write registers of the profile
     - Reset, ``transform_out_valid``, or 31 cycles after it
   * - ``prach_detector`` scan
     - Window walk, word queue, lanes, merge, noise and detection pipeline,
       report queue entries
     - Reset, or a scan that is starting or running
   * - ``prach_store`` capture
     - LTE gather, word and address registers
     - An LTE sample from the front end
   * - ``prach_store`` write-back
     - Write-back gather, word and address registers
     - A forward-pass output point
   * - ``prach_accumulator`` work
     - Sample queue and read-add-write registers
     - An NR sample, a queued sample, or a sample in the sequence
   * - ``prach_scheduler`` copy
     - Configuration copies taken at arm
     - A subframe or slot beat
   * - ``prach_scheduler`` job
     - Job copies
     - The cycle after a capture start
   * - ``prach_regs`` settings (``reg_clk``)
     - Shadow and committed sets
     - Reset, or an acknowledge cycle
   * - ``prach_regs`` configuration
     - ``clk``-side configuration
     - A commit or replay being taken
   * - ``prach_regs`` status
     - ``clk``-side status word
     - A status word being sampled

The unit chapters give each coarse gate's derivation. Registers that load
in every cycle, such as the multiplier pipelines, the store read path and
most control state, stay on the free clock, and so does the ingress beat
register, whose enable is the sample port's handshake and comes too late
for a gate.

The SRAM macros also stay on the free-running ``clk``, and no gate stands
in front of one. A macro's enable already stops an access, a gate would
need its own balancing against the capture registers, and the macros'
typical-only views charge the clock pin on every edge whatever the enable
does, so a gate would show a saving there that the silicon does not have
(:doc:`design_review`, P1 and P2). The transform's three delay-line memories
take the engine gate's enable as their memory enable, so that they are
accessed on exactly the edges that the pipeline's registers take. An idle
memory's read data is unknown until its next access, which comes before
any captured word reaches a valid point.

Test
----

Every flip-flop except the synchronizers is a scan flip-flop on one of 12
chains. No chain mixes clock domains, so no lockup latch is needed, and no
chain ends on a synchronizer's first stage. Every clock gate, coarse or
fine, has its test enable on ``scan_en``. The scan ports are in the RTL with
their outputs tied low, and the chains are stitched by location after the
first global placement.

Size
----

The parameter ``DECIM_MULTIPLIERS`` (default 6, accepted 6 to 12) sets the
number of multiply-accumulate lanes of the decimator, and with it the filter
lengths, at the same throughput. It is set to bring the cell count nearest
the planned 50,000, and the reference model takes the same value. The first
synthesis of the full design gave these counts:

.. list-table::
   :header-rows: 1

   * - ``DECIM_MULTIPLIERS``
     - Cells
     - Flip-flops
     - Area with macros (um2)
   * - 6
     - 118,363
     - 30,683
     - 34,610
   * - 8
     - 125,686
     - 33,657
     - 36,090
   * - 12
     - 141,767
     - 39,605
     - 39,146

Every setting is above the plan, so the parameter is 6, and the planned size
is corrected to about 118,000 cells rather than the function cut. About
30,700 of the cells are flip-flops and 24,000 are the inverters that
ASAP7's QN-only flip-flops need, because each register keeps its own
polarity. The front end (about 40,000 cells at 6 lanes), the transform
engine (about 28,000) and the detector (about 17,000) are the largest
units.

From release 1.3 on, the clock gates that synthesis infers take the place
of the enable multiplexers of the registers behind them, and the RTL
synthesizes to 101,528 cells by the sign-off count in release 1.5 (30,795
flip-flops and 391 clock gates). The goals of release 1.3 hold the count at
or below release 1.2's 118,429 and the placed cell area at or below its
21,735 um2.

RTL freeze
----------

The RTL is frozen at the commit that gave the reset synchronizer its kept
select terms and the detector's noise pipeline its input register, the last
changes that the first full pass called for. The frozen design synthesizes
to 118,511 cells (30,794 flip-flops) and 34,650 um2 with macros, and the
outline of the floorplan section follows from it. Every later RTL change
names its reason, a report, a review row or a failing test, in its commit
and in the run record that it changes.

Release 1.3 changes the frozen RTL in two places, each for a stated reason.
The scheduler takes release 1.2's refused-arm rule, which that release
applied as an ECO (:doc:`integration`, Releases). The transform's
delay-line memories take the engine gate's enable, because release 1.2's
power report shows them accessed in every cycle while the engine is idle
(``runs/power-01-baseline.rst``). The clock gates that synthesis infers
change the netlist, not the RTL. The outline stays as frozen.

Release 1.4 changes the RTL in two places, each for a failing test
(``runs/fix-02-release-1.4.rst``). The detector no longer detects a window
whose peak is 0 at a threshold above 0, and the ``clk`` side of
``prach_regs`` loads the configuration one cycle after it takes a commit,
at the edge at which the frame load takes effect.

Release 1.5 changes the RTL in one place, for the failing headroom tests
(``runs/fix-04-release-1.5.rst``). The forward transform halves in its
first six stages at both sizes (:doc:`transform`, Scaling and rounding).
