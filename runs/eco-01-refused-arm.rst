ECO 01: the refused arm (release 1.2)
=====================================

Release 1.1 took an arm of a technology while that technology's capture
still ran. The arm restarted the oscillator, the decimator and the
interpolator's grid under the running occasion, whose capture then took its
last samples from the next occasion, and the next occasion counted as an
overrun. A probe on the release 1.1 RTL (NR, 12 repetitions, ``NR_START``
10,000, slots 0 and 1 armed) sent the first occasion's first packet 141
beats after the second occasion's last sample. This record gives the rule
that release 1.2 adopts, the gate-level edit on release 1.1's routed layout,
and the runs that judge it.

Rule
----

An arm whose technology's capture still runs at its beat 0 is refused. The
running occasion completes on its own samples, and the refused subframe's
LTE occasion, or each of the ``NR_REPEAT.OCCASIONS`` occasions of the
refused slot, counts as an overrun at that beat 0, in ``LTE_OVERRUNS`` or
``NR_OVERRUNS`` and in the next header of its technology. At a ratio of 1.0
an LTE arm is refused from ``LTE_START`` 6,120 on, and an NR arm when the
captured occasion starts at beat 30,712 - 2,048 R or later. The interface
specification (Occasions) states the rule, the jitter case and the drop of
an occasion that has not started by the next taken arm. The latency bounds
and the store read latency do not change.

The RTL change is ``eco/prach_scheduler.patch``. ``lte_arm`` and ``nr_arm``
are the release's arm requests gated by ``job_state != JOB_CAPTURE``, and
the overrun counters and header counts add ``missed + refused occasions``
where the release added one. ``rtl/`` stays as release 1.1 locked it.

Edit
----

``eco/refused_arm.tcl`` edits release 1.1's routed database. It finds its
points by query and stops where a query does not match what it expects:

.. list-table::
   :header-rows: 1

   * - Query
     - Found on the release layout
   * - Roots of the select trees of ten or more copy registers
     - LTE: ``net6678`` and ``net6682``; NR: ``_122899_``
   * - Forward cone of each enable register (settings bits 520 and 222) up
       to those roots, with the polarity of each path
     - ``net6682`` is the LTE arm and ``net6678`` its inverse (3 and 2
       inverting cells from the enable's QN); ``_122899_`` is the NR arm. No
       path reaches another register
   * - Enable of each overrun counter: the net that most bits' next-state
       cells read besides the reset and the counter, an OR with the reset
     - LTE ``_121227_`` (12 of 15 bits), NR ``_124129_`` (13 of 15)
   * - The inverted reset nearest to the scheduler's job state
     - ``net11353``, in the buffer tree of the reset synchronizer's select

Functional identity of the three arm nets and the two enables with the RTL
signals was checked beforehand by simulating their cones over 2^20 random
states of their registers. The edit then adds 172 cells and no register:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Function
   * - Capture state and gated enable
     - 2 x 3
     - ``job_state == 001`` from the state registers' QN, and the enable's
       QN ORed with it, which feeds the arm decode
   * - Copy of the decode path
     - 2 x 3
     - The cells from each enable to its positive arm root, fed by the
       ungated enable, give the release's arm request
   * - Refused arm and NR addends
     - 4 + 3
     - ``request & capture & !reset`` in both polarities, and its AND with
       ``NR_REPEAT.OCCASIONS`` (settings bits 127:125)
   * - ``LTE_OVERRUNS``
     - 45
     - The release's next state plus the refused arm. The carry into bit k
       is ``refused & (count bit 0 ^ enable) & count bits 1 to k-1``
   * - ``NR_OVERRUNS``
     - 75
     - A lookahead add on bits 3:0 of the release's next state. The carry
       above bit 3 is worked out from the counter's outputs for both values
       of the enable and chosen by it
   * - Header counts
     - 15 + 18
     - A saturating add behind each technology's release next state, with
       a buffer on each of its bits

All new cells are SLVT but the six copies, which keep their originals'
flavour. They were placed at the centre of the cells that each connects
and legalized with every start cell locked: the largest move was 2.95 um,
and they lie between x = 169.6 and 203.4 um and y = 43.2 and 90.7 um, in
the scheduler's area. The fillers were taken out first, and 263 nets lost
their wires: the 172 new nets and 91 whose connections changed. Incremental
global routing and one detailed routing pass, with the release's repair
hook, left no router marker and no antenna violation. The release's filler,
extraction and GDS steps then finished the layout.

The first trial gated each arm after its decode with an OA21, which added
43 ps to every path through the arm, and took the carries from the
release's next state. Its touched paths missed setup by 93 ps (sign-off:
-76 ps, 27 endpoints). Gating the enable at the decode's input, and taking
the carries from the counter outputs and enables, closed them.

Timing of the touched paths
---------------------------

``make eco-paths`` times the registers whose next state the edit changes or
whose inputs it gates, on each layout with its own final parasitics, in the
functional mode (own timing, worst slack in ps):

.. list-table::
   :header-rows: 1

   * - Registers
     - Setup SS, 1.1
     - Setup SS, 1.2
     - Hold FF, 1.1
     - Hold FF, 1.2
   * - ``LTE_OVERRUNS`` counter
     - 146.8
     - 63.7
     - 37.4
     - 29.1
   * - ``NR_OVERRUNS`` counter
     - 161.2
     - 58.4
     - 33.3
     - 29.0
   * - Header counts
     - 140.3
     - 13.4
     - 36.6
     - 62.3
   * - LTE configuration copy
     - 230.0
     - 229.4
     - 15.7
     - 15.7
   * - NR configuration copy
     - 223.9
     - 216.0
     - 15.0
     - 15.0
   * - Occasion timing
     - 115.1
     - 115.2
     - 32.9
     - 32.9
   * - Job states
     - 153.5
     - 151.1
     - 34.2
     - 36.8

The header counts' worst path runs from the NR arm through the release's
next state of ``pending_overruns[1][0]`` (an AO332 at 994 ps) and the new
carry lookahead. ``signoff run signoff/prach-eco.toml --only slack`` on the
same layout gave a worst setup of +19.6 ps (the interpolator's multiplier,
as in release 1.1) and a worst hold of +3.55 ps (the same scan link), so
every touched path is above +19.6 ps there.

Equivalence and tests
---------------------

The project's equivalence script proved the trial ECO netlist equal to the
patched RTL (EQUIVALENT, 86 s). The two new bench runs fail on release
1.1's RTL (``make eco-bench-demo``)::

   fail run/test=refused_nr: BENCH FAIL: ... register 0014 reads 00000000, expected 00000003
   fail run/test=refused_lte: BENCH FAIL: ... register 0010 reads 00000000, expected 00000001

and pass on the patched RTL with the release's eight runs (``make
eco-bench``: bench 14 of 14). The scheduler unit test with
``eco/scheduler_tb.patch`` passes 26 of 26 on the patched scheduler and
fails four cases on the release's.

Sign-off
--------

Run eco-01 is ``make eco-signoff THREADS=8 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` from a clean clone of commit a769832, without a
lock folder beside it. It rebuilt release 1.1 (its final DEF and netlist
came out byte for byte those of flow-09), applied the ECO (the same 172
cells, and the same final DEF and netlist as the trial above), and ran the
ECO's configuration. It ended in **SIGNOFF FAIL**, on ``equiv`` alone::

   ERROR equiv        5 of 6 items passed, 2443 s
           error registers: 161 of 30794 registers' next states are undecided:
           u_farrow.addend[0][10], ... and 156 more
   PASS  rtl          7 of 7 items passed, 4391 s
   PASS  frozen       6 of 6 items passed, 792 s
   PASS  slack        36 of 36 items passed, 1166 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF FAIL prach-eco (not signed off): 27 passed; failed: equiv;
   not applicable: lock, antenna, rebuilt, levels, faults, record

The undecided next states are 108 in the transform's butterflies, 36 in
its 1,024-point twiddle rounding and 17 in the interpolator's addends. None
is in the scheduler, and the edit touches none of them. The synthesis of
the patched RTL, which is the reference netlist, maps these multipliers
differently from release 1.1's synthesis, whose layout the ECO edits (118,849
cells against 118,497), and the check gives up between the two mappings.
The ``rtl`` check on the same netlist passed, 1,591 of its 94,296 compare
points on random cycles as in release 1.1, and the project's equivalence
check proved the final netlist equal to the patched RTL. The item stands in
``tb/pending``. Release 1.2 is therefore not signed off.

Every other check passed. The project's own checks of the ECO layout
passed too: scan shift through the 12 chains of unchanged length, four-state
reset, the store read latency, the layout targets (utilization 53.86%, SLVT
5,665 of 130,980 cells, 4.3%), the final layout and withdrawn-shape checks,
and the pin order.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (flow-09, rel-12)
     - Release 1.2 (eco-01)
   * - Setup, worst (func, SS)
     - +19.963 ps
     - +19.598 ps, the same path in the interpolator
   * - Hold, worst (FF)
     - +3.449 ps (scan link)
     - +3.550 ps (the same scan link)
   * - Cells added, moved, removed, resized
     -
     - 172, 0, 0, 0 (goals 172, 0, 0, 0)
   * - Nets routed again
     -
     - 280, the 263 that the edit joins and 17 that the router moved (goal
       at most 329)
   * - Static drop ``VDD``, ``VSS``
     - 2.518%, 1.107%
     - 2.518%, 1.107%
   * - Power at the workload
     - 132.16 mW
     - 132.16 mW
   * - Cell area
     - 21,715 um2
     - 21,735 um2
   * - Bench
     - 12 of 12
     - 14 of 14 (54 s in all), and gate-level 20 of 20
   * - Coverage
     - 99.3% lines, 98.2% branches
     - 99.3% lines, 98.1% branches
   * - Mutants
     - 28 of 30, 18 of 20
     - 27 of 30 and one proved equivalent, 18 of 20; three scheduler
       mutants drawn, all caught
   * - DRC, LVS, routing
     - pass
     - pass (154 windows, 0 violations)

Run rel-12 is ``make signoff THREADS=8 SIGNOFF_JOBS=10`` from a clean clone
of commit 4b1747e, the release's scripts with the shared configuration
file: SIGNOFF PASS, 28 passed, 6 with nothing to judge, the project's own
checks passing, and a final DEF and netlist identical to flow-09's.

Next
----

``equiv`` needs the check to decide the 161 next states between the two
mappings. A run of ``equiv`` alone on the same layout with patience 10 in
place of 3 (a scratch copy of the configuration, 5,000 s) left 38 of them
undecided: 28 in the butterflies, 7 in the twiddle rounding and 3 in the
interpolator's addends. More effort narrows the gap but did not close it.
A synthesis of both releases that keeps the scheduler apart, so that the
rest maps alike, was not tried: it would change release 1.1's netlist and
so needs a release of its own.

Run eco-02 closed the item another way: the reference netlist now follows
release 1.1's synthesis choices, so that the unchanged multipliers map as
in the layout, and ``equiv`` proved every next state
(`eco-02-reference.rst <eco-02-reference.rst>`_).
