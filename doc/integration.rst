Integration
===========

The ``prach`` block is a hard macro of 344.736 um by 215.460 um on ASAP7,
with its core inset 2.16 um on every side. You place six copies in the
baseband SoC, one for each sector-carrier, each with its south edge towards
the stream fabric. :doc:`interface` gives what the ports do.

Pins
----

Signal pins stand on the south and west edges only. The north and east
edges have none, because the memory row and the delay-line column fill
them.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 64

   * - Edge
     - Layer
     - Pitch (um)
     - Pins, in order
   * - South
     - M5
     - 1.032
     - West to east: ``sample_tdata[0]`` to ``sample_tdata[255]``,
       ``sample_tvalid``, ``sample_tready``, ``strobe_subframe``,
       ``strobe_slot``, ``report_tvalid``, ``report_tready``,
       ``report_tlast``, ``report_tdata[0]`` to ``report_tdata[63]``
   * - West
     - M4
     - 1.064
     - North to south: ``reg_req``, ``reg_write``, ``reg_addr[0]`` to
       ``reg_addr[15]``, ``reg_wdata[0]`` to ``reg_wdata[31]``,
       ``reg_ack``, ``reg_rdata[0]`` to ``reg_rdata[31]``, ``reg_clk``,
       ``reg_rst_n``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[0]`` to ``scan_in[11]``, ``scan_out[0]`` to
       ``scan_out[11]``

The 327 south pins have their centres from x = 4.14 um to x = 340.57 um.
This is the stream fabric's order (stream 0 westmost, I before Q, LSB
first), so the fabric's wires reach the block without crossing. The 113
west pins have their centres from y = 125.29 um down to y = 6.16 um, below
the memory row. The abstract keeps both orders, and the layout check of the
flow fails if a south pin leaves its place.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty, setup and hold
     - Registers
   * - ``clk``
     - 904.224 ps
     - 27 ps and 8 ps
     - Datapath, scheduler, strobes and both streams
   * - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
     - 300 ps and 10 ps
     - Register port and register file

Each clock enters at its west pin and has its own tree inside the block. The
memories' clock pins hang on the register tree beside their pins, so the
memories are clocked with the registers that read them. The insertion delay
below is the latest rising arrival at the register clock pins, and the skew
the spread between the earliest and the latest, measured on the routed
layout of run flow-09 (commit cdca9fc) with extracted parasitics by
``make clock-report``. Use the mean when you balance the top-level tree
against the block.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Minimum (ps)
     - Mean (ps)
     - Maximum (ps)
     - Skew (ps)
   * - ``clk``
     - SS
     - 323.7
     - 336.5
     - 363.4
     - 39.8
   * - ``clk``
     - TT
     - 243.6
     - 251.2
     - 269.6
     - 26.0
   * - ``clk``
     - FF
     - 197.4
     - 203.6
     - 217.4
     - 20.0
   * - ``reg_clk``
     - SS
     - 222.9
     - 227.2
     - 229.3
     - 6.4
   * - ``reg_clk``
     - TT
     - 167.1
     - 169.2
     - 171.1
     - 4.0
   * - ``reg_clk``
     - FF
     - 134.3
     - 136.6
     - 138.6
     - 4.3

The 15 memory clock pins of ``clk`` arrive between 290.2 ps and 352.4 ps at
SS, with a mean of 337.5 ps against 336.5 ps at the registers.

Both resets are active low and asynchronous at the pins. Each is taken
through its own three-flop synchronizer, so you can assert and release them
at any time. Hold ``rst_n`` low for at least 16 ``clk`` cycles and
``reg_rst_n`` for at least 4 ``reg_clk`` cycles. In test mode
(``test_mode`` high) the synchronizers are bypassed and the tester drives
both resets directly.

Constraints
-----------

The constraints stand in ``constraints/``, one file for each mode, both
sourcing ``prach.common.sdc``. Port delays count from the mean clock
arrival at the block's registers, so you give each budget as the time left
outside the block.

.. list-table::
   :header-rows: 1

   * - Item
     - ``func``
     - ``shift``
   * - ``clk`` period
     - 904.224 ps
     - 10 ns
   * - ``reg_clk`` period
     - 10 ns
     - 10 ns
   * - Input delay, samples, strobes and ``report_tready``
     - 407 ps
     - 4.0 ns
   * - Output delay, reports and ``sample_tready``
     - 452 ps
     - 4.0 ns
   * - Input and output delay, register port
     - 4.0 ns
     - 4.0 ns
   * - ``scan_en`` and ``test_mode``
     - held at 0
     - held at 1
   * - Driving cell and load at every port
     - BUFx2_ASAP7_75t_R, 5 fF
     - BUFx2_ASAP7_75t_R, 5 fF

Both modes derate cells and wires by 5% early and late, and the memories by
10%, since they have a typical view only. ``rst_n`` and every crossing
between ``clk`` and ``reg_clk`` are bounded by one ``clk`` period, and
``reg_rst_n`` by one ``reg_clk`` period, with ``set_max_delay
-ignore_clock_latency``, and none of them has a hold check. The reset
inputs count from the clock edge, not from the mean arrival, because only
that bound applies to them.

Power
-----

The block has one supply, ``VDD``, and ground ``VSS``. Its power pins are
the M9 straps, 0.8 um wide and running the full core height, 126 of each
net: ``VDD`` straps are centred at x = 4.86 um + 2.7 um n, and ``VSS``
straps at x = 3.51 um + 2.7 um n. M8 straps of 0.4 um at the same pitch
(``VDD`` at y = 2.97 um + 2.7 um n, ``VSS`` at y = 2.16 um + 2.7 um n) run
the full core width, over the memories too, and join the M9 straps to each
other, to the rails on M1 and M2 in every row and to the memories' supply
pins on M4. There is no supply metal on M3 to M7, and no signal on M8 or
M9. The free sites of the rows hold the platform's decap and filler cells.

The SoC feeds each copy through flip-chip bumps over the block, because the
block's top metal is the SoC's last routing layer and a copy has no pads of
its own. The sign-off's drop analysis assumes the following feed, and you
must provide at least this much:

* Bumps of 16 um, on a 50 um pitch in x and in y for each net.
* The ``VSS`` array offset from the ``VDD`` array by half a pitch in both
  directions, so that the columns of the two nets alternate every 25 um
  and so do the rows.
* The array centred on the block's outline. Its columns then stand at
  x = 9.868 um + 25 um n (``VDD`` first, at the west edge) and its rows at
  y = 20.230 um + 25 um m (``VDD`` first, at the south edge), 28 bumps of
  each net in all. Steps of 350 um between copies (seven pitches) keep this
  alignment for every copy.
* Each bump joined to every M9 strap of its net that runs under it.

A centred array reaches every edge of the block with both nets, within
35 um in x and 45 um in y, so the memories at the north and east edges are
fed as well as the logic. ``flow/power_sources.py`` writes the feed points
of this array from the final DEF into the sign-off configuration. A coarser
feed, or one at the straps' ends only, gives a larger drop. The 3% drop
limit applies to the block and the SoC grid together, at the slow corner
(0.63 V, so 18.9 mV). The block drops 15.1 mV (2.39%) on ``VDD`` and
11.9 mV (1.88%) on ``VSS`` at the workload's power (run fix-04), so the SoC
grid may drop at most 3.8 mV (0.61%) on ``VDD`` and 7.0 mV (1.12%) on
``VSS`` up to the bumps.

Test
----

Every flip-flop of the block is a scan flop (ASAP7 ``SDFHx1``, which has
only an inverting output, so each chain inverts at every stage), except the
19 flops of the seven synchronizers: the two reset synchronizers and the
five handshake synchronizers of the register file. The 12 chains are
stitched by the layout flow after the clock tree, in the order of the
clock-tree leaves, and none mixes the two clocks, so no chain has a lockup
latch. No chain starts or ends on a synchronizer.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Ports
   * - 0 to 10
     - ``clk``
     - 2,690 (chains 0, 2, 5 and 8: 2,689)
     - ``scan_in[0]`` to ``scan_in[10]``, ``scan_out[0]`` to ``scan_out[10]``
   * - 11
     - ``reg_clk``
     - 1,190
     - ``scan_in[11]``, ``scan_out[11]``

Drive ``test_mode`` high for the whole test. It bypasses both reset
synchronizers, so the tester drives ``rst_n`` and ``reg_rst_n`` directly, and
it holds the outputs of the reset selects. ``scan_en`` high selects shift: it
opens every clock gate and takes each flop's ``SI``. Shift both clocks at
100 MHz (10 ns); the ``shift`` constraints time it, with 4 ns of input and
output delay at every port. In the functional mode both ``scan_en`` and
``test_mode`` must be held low. The chain lengths above are those of the
layout that the README names; ``make own-checks`` traces and shifts every
chain of the final netlist.

Releases
--------

Five releases of the block exist. Each builds and signs off from its own
commit, and the head builds release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Release
     - Layout
     - Build and sign-off
   * - 1.1
     - The frozen RTL, placed and routed by the flow
     - ``make signoff`` at commit 78a17e0 rebuilds it into ``build/flow``
       and signs it off with ``signoff/prach.toml``
   * - 1.2
     - Release 1.1's routed layout with the refused-arm ECO: 172 gates added
       in the scheduler's area, no register added and no cell of release 1.1
       moved, resized or removed
     - ``make eco-signoff`` at commit 97f2b7a rebuilds release 1.1, applies
       the ECO into ``build/eco`` and signs it off with
       ``signoff/prach-eco.toml``
   * - 1.3
     - Release 1.2's function, placed and routed anew from ``rtl/`` with
       clock gates on the load-enabled register groups, at release 1.2's
       footprint
     - ``make signoff`` at commit 251181f rebuilds it into ``build/flow``
       and signs it off with ``signoff/prach.toml``, which adds the power,
       cell count and area goals of the release
   * - 1.4
     - Release 1.3 with three faults mended in the RTL and the flow, placed
       and routed anew at the same footprint, with the register file of the
       128-point delay line moved for the static drop at the slow corner
     - ``make signoff`` at commit a49275a rebuilds it into ``build/flow``
       and signs it off with ``signoff/prach.toml``
   * - 1.5
     - Release 1.4 with the forward transform halving in its first six
       stages, placed and routed anew at the same footprint
     - ``make signoff`` at the head rebuilds it into ``build/flow`` and
       signs it off with ``signoff/prach.toml``

Release 1.2 changes one behaviour. In release 1.1, an arm of a technology
that came while that technology's capture still ran (an occasion running
past the end of its subframe or slot into an armed one) restarted the front
end under the running capture. That occasion's capture then took the next
occasion's samples, its reports came from two occasions, and the next
occasion counted as an overrun. Release 1.2 refuses the arm, as
:doc:`interface` (Occasions) states: the running occasion is reported on its
own samples, and the refused occasions count as overruns. Nothing else
changes at the ports. The pins, the abstract, the scan chains and their
lengths, the clock tree and the latency bounds are those of release 1.1.

Release 1.3 keeps release 1.2's function, and every result and cycle count
at the ports is as in release 1.2. It changes the power at the same
footprint. Release 1.2's logic drew 47.7 mW on the ``workload`` run, 30.7 mW
of it in the front end, whose 13,988 flip-flops were clocked in every cycle
although its time-shared registers load at most once a beat
(``runs/power-01-baseline.rst``). Release 1.3 puts 378 more clock gates on
the load-enabled register groups of every unit (:doc:`specification`, Clock
gating), and the transform's delay-line memories are accessed only while the
engine runs. These are what changes for the SoC:

* The abstract is release 1.2's: the same outline, ports, pin places, pin
  layers and pin order. ``flow/pins.csv`` lists release 1.2's pins, and
  ``make handoff`` and ``make own-checks`` hold the new abstract and the GDS
  labels to it.
* The macro places, the power grid and its feed, and the 12 scan chains with
  their lengths are release 1.2's.
* Every clock gate opens in scan shift through ``scan_en``, as before, so
  the test procedure is unchanged.
* The clock tree is new: the insertion delay and the spread at the
  registers are given in the run record, and the port budgets follow the
  tree as before.
* The power on the workload and the memories' access counts are in the
  README. The memory figures of ``power_mw`` are typical-only estimates that
  do not depend on accesses, so the memories' saving shows in their access
  counts (3,735,195 accesses of the 14 memories in release 1.2's
  ``workload`` run, 727,032 in release 1.3's), not in ``power_mw``.

Release 1.4 mends three faults of release 1.3 and judges the static drop at
the slow corner. These are what changes for the SoC:

* A window whose PEAK is 0 is detected only at a threshold of 0, so an
  idle or quiet antenna set no longer reports a preamble in every window.
* A commit's configuration reaches the ``clk`` side one cycle later than in
  release 1.3, at the edge at which its frame load takes effect, so a
  subframe never opens with the configuration of one commit and the frame
  number of another (:doc:`interface`, Frame numbering).
* Every flop of the seven synchronizers is off the scan chains, so chain 11
  is four flops shorter and the ``clk`` chains hold 2,689 or 2,690 flops
  (Test).
* The abstract, the pins and the power grid are release 1.3's. The register
  file of the 128-point delay line stands about 9 um west of the east edge,
  between a ``VDD`` and a ``VSS`` bump column, and the drop is judged at
  the slow corner (Power).

Release 1.5 mends the forward transform's headroom. Releases 1.1 to 1.4
saturated inside the transform for strong wideband preambles well under
full scale, reported a false detection half a transform from the true peak
and read strong NR preambles low. These are what changes for the SoC:

* The forward transform halves in its first six stages at both sizes
  (:doc:`transform`, Scaling and rounding), so that no stage saturates for
  a preamble up to full scale. The forward gain is half of release 1.4's at
  1,024 points and a quarter at 256 points, so PEAK and NOISE read about a
  quarter of release 1.4's values for LTE and a sixteenth for NR. A
  threshold is a ratio of the two and keeps its meaning.
* Every other behaviour at the ports and registers is release 1.4's, and so
  are the abstract, the pins, the macro places, the power grid and the
  scan chains with their lengths.

Known limits
------------

* Release 1.1 only: an occasion whose capture still runs at the next armed
  subframe's or slot's beat 0 of its technology is reported from two
  occasions' samples, as described above. At a ratio of 1.0 this happens
  with ``LTE_START`` 6,120 or more and an LTE occasion in the next
  subframe, or with an NR occasion that starts at beat 30,712 - 2,048 R or
  later and an NR occasion in the next slot. Release 1.2 does not have this
  limit.
* Every release: an occasion that has not started by the next arm of its
  technology that is taken is dropped without a count, so keep every
  occasion's start within its subframe or slot.
* Releases 1.2 and 1.3: an NR arm whose beat 0 comes 7 beats after the last input
  beat that the running occasion needs is taken with beats on their grid,
  but can be refused when beats arrive far off it. Either outcome is
  defined.

* With the engine otherwise idle, an NR occasion is captured only if it
  starts at least 700 beats after the last sample beat of the NR occasion
  before it. Closely spaced short-format occasions are therefore not all
  captured: one whose capture would start while the accumulator is still
  held counts as an overrun, in ``NR_OVERRUNS`` and in the overrun field of
  the next NR report header. :doc:`interface` gives the rule.
* The memories have typical-only timing views, with a 10% derate at every
  corner. Every figure that touches a memory (the read path, clock-to-output
  and setup at its pins, its power) is an estimate.
* The drop analysis counts each memory at its typical-only Liberty power
  plus the specification's per-macro power (the register file at 7.6 mW,
  where the specification gives 1.5 mW), not at a measured power.

Hand-off views
--------------

``make handoff`` builds every view from the routed layout of
``build/flow`` into ``build/handoff/`` (set ``BUILD`` and ``HANDOFF`` for
other folders), then holds the abstract's south pins and the GDS labels to
the fabric's order, and the abstract and the GDS pins to release 1.2's
table. ``make gds`` builds the layout and the GDS alone, into
``build/flow/results/final/``. Nothing built is committed. Use the views as
follows:

* Floorplan and top-level routing: ``prach.lef``, with the power pins on
  M9 for the SoC's bumps.
* Top-level timing: ``prach_SS.lib`` for setup, ``prach_FF.lib`` for hold,
  one corner a session, or the netlist with the SPEF of the same corner for
  flat timing, with ``prach.func.sdc`` and ``prach.shift.sdc``.
* Test: ``prach.v`` with its 12 chains.
* Tape-out: ``prach.gds``.

Every figure that touches a memory (read paths, setup and hold at its pins,
its power and drop) rests on the typical-only memory views and is an
estimate.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``prach.gds``
     - Layout, merged with the standard cells of the build-time platform
       copy, which has no 256x256 memory view. The memories are black boxes.
       Pin shapes are on datatype 251 and on the drawing datatype 0
   * - ``prach.lef``
     - Abstract with the pins where the layout has them, so it keeps the
       south order above, and ``VDD`` and ``VSS`` on M9
   * - ``prach.v``
     - Final netlist, scan chains stitched, without fill and taps
   * - ``prach_SS.lib``, ``prach_TT.lib``, ``prach_FF.lib``
     - Timing views, each written in a session of its own corner, from
       the functional constraints without the driving cell
   * - ``prach_SS.spef``, ``prach_TT.spef``, ``prach_FF.spef``
     - Extracted parasitics at each corner. The platform has one set of
       extraction rules, so the three files carry the same wires, with
       small differences between extraction runs
   * - ``prach.func.sdc``, ``prach.shift.sdc``
     - Constraints of each mode as timed on the routed layout at SS with
       its parasitics, with the reference pins of the port delays resolved

The timing views leave out the driving cell of the clock ports, because a
model counts it into every arc. Time the top with the block's views at one
corner a session, since a session with several corners gives every view the
slow corner's clock-to-output.
