Flow 08: the drop, hold repair by class and placed timing
=========================================================

Run flow-07b ended in SIGNOFF FAIL on the static drop alone: 29.7% on
``VSS`` at the profile memory and 5.6% on ``VDD`` at the register file,
against 3% a rail. It also carried 13,668 hold buffers, and CI's placement
stood at -85.1 ps with ideal clocks. The runs below trace each of these to
its cause and fix it there, on the frozen RTL.

All trial layouts were rebuilt from the synthesized netlist of the frozen
RTL in their own build folders. ``signoff run --only slack,electrical`` and
``--only power,ir`` judged them, each with its own ``--out``. The drop
estimates of flow-08e to flow-08g come from OpenROAD's ``analyze_power_grid``
run on the trial DEF with the sheet and cut resistances of the sign-off's
analysis, the instance powers of flow-08c's power check and the same feed
points. On flow-08b that estimate gave 5.37% and 2.34%, where the sign-off
gave 5.37% and 2.33%.

Static drop
-----------

Flow-08a is a rebuild of the layout of commit f97c1ad (``build/base``). With
the old feed model its drop equals flow-07b's, 5.60% on ``VDD`` and 29.73%
on ``VSS``, so it stands in for the failing run. ``flow/ir_path.py`` reads
the sign-off's ``ir/VSS.current.csv`` and ``ir/VSS.voltage.csv`` and follows
the largest current from the profile memory's M4 stripes to a feed point,
summing the resistance of each part of that path from the kit's sheet and
cut resistances (M8 and M9 have 0.401 ohm a square):

.. code-block:: text

   ir_path: memory at 0.2081 V, 8.741 mA into its pins from M5
   ir_path: path of 295 nodes from (332.910, 129.312) on M4 to (203.310, 43.960) on M9
   part                          steps      ohms   max mA       mV
   M4 (0.096 um)                     2    27.394    0.526     8.97
   memory pin vias to M5             1     2.950    0.265     0.78
   stack M5 to M6                    1    11.800    0.265     3.13
   stack M6 to M7                    1     2.050    0.265     0.54
   stack M7 to M8                    1     2.050    0.265     0.54
   stack to M9                       1     6.300    0.265     1.67
   M9 (0.800 um)                   211    84.926   11.010   153.36
   stack M8 to M9                    2    12.600    0.234     1.54
   M8 (0.400 um)                    74   134.880    0.805    43.65
   path total                                               214.20

The memory's own pin vias and stacks take 7 mV. The current then runs
170 um down the M9 straps over the east column, at 0.5 ohm/um, because the
macro grid that joined the memory pins to M9 also cut every M8 strap at
every memory: the east column met M8 only below its lowest memory. M8 then
carries it 135 um west to a bump. The feed model made it worse at the east
edge, since its array began at the south-west corner and left the last
``VSS`` column 39 um from the east edge.

The feed model is now the array that the integration notes (Power) give
the SoC: 16 um bumps on a 50 um pitch for each net, ``VSS`` half a pitch
from ``VDD``, centred on the outline, 28 bumps of each net. With it, the
same layout (flow-08a) dropped 30.45% on ``VDD`` at the profile memory and
6.49% on ``VSS`` at accumulator bank 0: both nets now have an edge column
that is 35 um from the nearest bump, and both fail for the same cause.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - ``VDD`` drop
     - ``VSS`` drop
   * - flow-08a, old feed
     - M8 cut at the memories, mesh every 5.4 um
     - 5.60%
     - 29.73% (profile)
   * - flow-08a
     - the same, centred feed
     - 30.45% (profile)
     - 6.49% (accumulator 0)
   * - flow-08b (``build/grid1``)
     - M8 over the memories, every memory stripe stacked to M9
     - 5.37% (register file)
     - 2.33%
   * - flow-08c (``build/grid2``)
     - the same, rail stacks kept to their rail
     - 5.38%
     - 2.33%
   * - flow-08d (``build/grid3``)
     - the same, with the hold changes below
     - 5.37%
     - 2.33%
   * - flow-08e (``build/grid4``)
     - M8 every 2.7 um, estimate
     - 4.42%
     - 2.92%
   * - flow-08f (``build/grid5``)
     - M8 and M9 every 2.7 um, estimate
     - 3.31%
     - 1.53%
   * - flow-08g (``build/grid6``)
     - the same, delay-line column aligned west, estimate
     - 3.13%
     - 1.52%

The first fix runs the M8 straps over the memories, which obstruct M1 to M4
only. The macro grid now joins the M4 pins to the M8 straps over them, and a
second pass over the built wires adds a stack from every M4 supply stripe to
each M9 strap of its net that crosses it, where no M8 strap of the other net
is in the way (260 ``VDD`` and 286 ``VSS`` stacks on the profile memory).
Flow-08b failed detailed routing with 976 markers, cut shorts and spacing on
V2 to V7 at x = 31.7 um in the memory row: ``flow/rail_vias.tcl`` had laid
its stacks several times over, because a strap now lies over several rails
in a row. Kept to their own rail, they routed clean (flow-08c).

What was left sat at the register file, which draws 7.6 mW in 234 um2 in
the drop analysis, 6.1 mW of it from its Liberty view and 1.5 mW from the
specification's per-macro power, which the command adds. Traced the same
way on flow-08b, its current rose through a stack whose single V5 cut has
11.8 ohm, then ran 78 um along 0.4 um M8 straps of 1 ohm/um: 15 mV in the
stack and 22 mV on M8. M8 and M9 every 2.7 um for each net (flow-08f), and
the column's memories against its west side, 8.4 um nearer the ``VDD``
bumps (flow-08g), brought it to 3.13%. Wider M8 straps (0.48 um) or a
closer M8 pitch (2.16 or 1.62 um) cover rails of the other net and leave
them without a stack, and the grid builder stops (PDN-0179).

With the specification's per-macro power alone (3.0, 2.0 and 1.5 mW, and no
Liberty power), the estimate on flow-08f gives 0.79% on ``VDD``. The
remaining miss is therefore listed in ``signoff/pending``: the locked
``power.macro_mw`` is the specification's per-macro power for the drop, and
the command adds it to each memory's Liberty power.

Hold repair by class
--------------------

``build/corr`` compared the flow's estimate (placement parasitics on the
routed layout of flow-08a) with the sign-off's extracted hold slack at FF,
endpoint by endpoint, for the 60,221 ends within 60 ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Ends
     - Worst sign-off slack
     - Estimate less sign-off, median, 95%, largest (ps)
   * - Scan links (``SI``)
     - 30,725
     - 10.1 ps
     - 0.4, 2.2, 42.0
   * - Register ``D``
     - 28,523
     - 11.7 ps
     - 0.3, 1.9, 17.0
   * - Memory inputs
     - 904
     - 23.2 ps
     - -8.1, 10.3, 102.3
   * - Ports
     - 69
     - 37.5 ps
     - -10.5, -0.7, 2.9

Register inputs, functional and scan alike, now get 10 ps (5 ps of
estimate and 5 ps for what an upper level loses), and the memory inputs keep
30 ps through 20 ps of extra hold uncertainty at their clock pins. Most hold
buffers stood on scan links between flops under different clock-tree leaves,
because the chains were stitched by place before the tree. The chains are
now cut again after the tree from one walk over the leaves
(``flow/scan_restitch.tcl``), with the same lengths, domains and ports: 96%
of the links stay under one leaf, against 55% before.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-08a
     - chains by leaf, margins 15 and 30 ps
     - flow-08d
   * - Hold buffers
     - 13,668
     - 6,460
     - 3,890
   * - Cells, fill and taps aside
     - 141,751
     - 134,232
     - 132,021
   * - Worst hold, func FF
     - +10.1 ps (scan link)
     -
     - +8.6 ps (scan link)
   * - Worst hold, shift FF
     - +8.1 ps
     - +8.9 ps (both modes)
     - +6.6 ps
   * - Worst memory input hold, func FF
     - +23.2 ps
     -
     - +18.2 ps
   * - Worst setup, func SS
     - +30.8 ps
     - +22.0 ps
     - +33.5 ps
   * - Power at the workload
     - 133.1 mW
     -
     - 131.1 mW

The middle column is a trial on the placement of flow-08a
(``build/restitch-dev``), with the old margins, whose hold figure is the
worst of both modes.

Placement-stage timing
----------------------

The gap between CI's placement (-85.1 ps) and the tree step (+15.8 ps) was
not in the memory paths. ``make timing`` on flow-08a listed 183 failing
ends, the worst in the transform's twiddle rounding (-73.5 ps), the
decimator multipliers (-62.9 ps), the mixer and the detector. The placement
repair stopped there, as its log says, because further steps gained less
than they cost at its default price, and the repair after the tree then
closed the same paths by swapping 21,326 cells to a faster threshold voltage
and resizing 5,861 more. With the placement repair at the tool's higher
effort (``tools/repair_settings.tcl``), trial place2 reached -21.2 ps in the
repair and -13.9 ps (TNS -57.5 ps) in ``make timing`` after detailed
placement, against -73.5 ps (TNS -4,046 ps), in 64 s instead of 99 s.
Equivalence of that placed netlist passed in 72 s.

Not checked
-----------

The estimates of flow-08e to flow-08g were not confirmed by a
``--only power,ir`` run of their own: the whole run below judges the chosen
grid. ``--only slack,electrical`` passed on flow-08f (setup +23.8 ps at SS,
hold +5.7 ps at FF); the timing of flow-08e and flow-08g was not run.

Whole run
---------

Flow-08 is ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``
from a clean build on commit 6b3d847: the grid of flow-08g, the chains and
margins of flow-08d and the placement repair of place2. A first start on
commit 03c0e1d was stopped when its electrical check failed on the port
buffer below. The run ended in SIGNOFF FAIL, in 111 minutes of checks
after the rebuild:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 116 s
   PASS  structure    7 of 7 items passed, 144 s
   PASS  placement    4 of 4 items passed, 157 s
   PASS  bench        12 of 12 items passed, 164 s
   PASS  design       14 of 14 items passed, 171 s
   PASS  coverage     3 of 3 items passed, 229 s
   PASS  grid         7 of 7 items passed, 250 s
   PASS  equiv        6 of 6 items passed, 449 s
   PASS  crossings    7 of 7 items passed, 456 s
   PASS  lvs          7 of 7 items passed, 1145 s
   FAIL  electrical   12 of 13 items passed, 2003 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: sample_tvalid
   PASS  parasitics   3 of 3 items passed, 2007 s
   PASS  slack        36 of 36 items passed, 2021 s
   PASS  corners      11 of 11 items passed, 2021 s
   PASS  rtl          7 of 7 items passed, 3844 s
   PASS  exceptions   3 of 3 items passed, 5065 s
   PASS  constrained  19 of 19 items passed, 5068 s
   PASS  clocks       16 of 16 items passed, 5068 s
   PASS  sdc          21 of 21 items passed, 5069 s
   PASS  power        4 of 4 items passed, 5199 s
   PASS  macros       19 of 19 items passed, 5725 s
   PASS  gatesim      16 of 16 items passed, 5779 s
   OPEN  ir           1 of 2 items passed, 5992 s
           fail drop/VDD: 3.1344 % (at most 3), 21.9 mV at u_transform.g_pair[0].u_first.g_memory.u_delay.g_128.u_sram.u_macro (330.016, 48.336) [open: 3
   PASS  mutants      2 of 2 items passed, 6105 s
   PASS  drc          3 of 3 items passed, 6148 s
   PASS  routing      6 of 6 items passed, 6653 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL prach (not signed off): 26 passed; failed: electrical; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-07b
     - flow-08
   * - Setup, func SS
     - +30.8 ps
     - +40.2 ps
   * - Hold, func FF and shift FF
     - +10.1 ps and +8.1 ps
     - +8.6 ps and +6.6 ps
   * - Cells, fill and taps aside
     - 141,751
     - 132,221
   * - Hold buffers
     - 13,668
     - 4,261
   * - SLVT share
     - 5.0%
     - 5.2%
   * - Power at the workload
     - 133.1 mW
     - 131.4 mW
   * - Drop, ``VDD`` and ``VSS``
     - 5.6% and 29.7% (old feed)
     - 3.13% (21.9 mV) and 1.52%
   * - Router markers, DRC
     - 0, 0
     - 0, 0 (154 of 770 windows)

The ``electrical`` row was not yet in the pending list when the run
started, so it counts as a failure, and the drop as open. The electrical
check failed on one port: ``sample_tvalid`` met an AND gate
with no buffer between. The repair inside timing-driven global placement had
taken out the input buffer that port buffering put there, before the
placement hook set the option that keeps port buffers. A hook before global
placement now sets it (``flow/place_settings.tcl``); in trial ptrial and in
CI the port kept its buffer, with placed slack at -27.6 ps. That fix has not
had a whole run. The project's own checks, run on the flow-08 layout beside
the sign-off (``make own-checks CHECK_BUILD=build/checks-flow08``), all
passed, and ``make handoff`` built every view from it, with the pin order
held.
