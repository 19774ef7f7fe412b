Power-02: clock gates and idle memories (release 1.3)
=====================================================

Release 1.2's power report (`power-01-baseline.rst <power-01-baseline.rst>`_)
shows where its 47.66 mW of logic power went on the ``workload`` run: 29.0
mW in flip-flops, 24.5 mW of it in the front end, whose 13,988 flip-flops no
gate stopped, and 10.5 mW in the clock tree that drove them. The three
delay-line memories of the transform were accessed in every cycle, also
while the engine was idle. Release 1.3 is a new implementation of release
1.2's function at its footprint that takes that power out. The goal is the
logic power, ``power_mw - macro_power_mw``, at most four fifths of release
1.2's on the same workload, 38.128 mW.

Changes
-------

Three changes were made, each justified by the breakdown:

- Synthesis puts a clock gate (``ICGx1_ASAP7_75t_L``) on every group of 8 to
  64 register bits that share a load enable (``tools/synth.tcl``). The gates
  are chosen by enables alone. No activity is read and no power weight is
  set, so no bench run is an input of the netlist, and the power figure is
  measured on ``workload``.
- The scan swap after the floorplan moves the test enable of every gate to
  ``scan_en`` (``flow/scan_swap.tcl``), because synthesis ties the test
  enables of the gates it infers low (design review P3).
- The transform's delay-line memories take the engine gate's enable as their
  memory enable (commit 6adbeca). The reason is the power report of release
  1.2, which shows them accessed in every cycle. No gate stands in front of
  a memory (design review P1 and P2).

The refused-arm rule of release 1.2 is folded into ``rtl/prach_scheduler.sv``
(commit 7fc70d6), so that the release builds from ``rtl/`` alone. These are
the only RTL changes, and the ten bench runs of release 1.2 pass unchanged
on the new RTL.

The gates
---------

Synthesis inferred 378 gates for 18,679 bits ("378 clock gates for 18679
bits, of which 0 keep a multiplexer; no gate for 306 bits in small sets").
With the 12 gates of the RTL there are 390, and 28,654 of the 30,794
flip-flops (93.1%) are behind a gate, against 15,637 (50.8%) in release 1.2.
Every fine gate serves 9 to 64 bits, and the placer put each one beside its
registers: its distance to the centroid of its registers is 1.1 um at the
median and 3.5 um at the 90th percentile. The figures below are counted on
the final netlist.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Gates inferred
     - Behind a gate
     - Share
   * - ``u_decimator``
     - 9,309
     - 139
     - 8,829
     - 94.8%
   * - ``u_transform``
     - 7,304
     - 17
     - 7,293
     - 99.8%
   * - ``u_detector``
     - 4,078
     - 69
     - 4,022
     - 98.6%
   * - ``u_farrow``
     - 2,782
     - 38
     - 2,216
     - 79.7%
   * - ``u_regs``
     - 1,827
     - 14
     - 1,799
     - 98.5%
   * - ``u_mixer``
     - 1,636
     - 28
     - 1,296
     - 79.2%
   * - ``u_store``
     - 1,411
     - 36
     - 1,248
     - 88.4%
   * - ``u_scheduler``
     - 952
     - 15
     - 751
     - 78.9%
   * - ``u_accumulator``
     - 626
     - 16
     - 606
     - 96.8%
   * - ``u_zc``
     - 599
     - 6
     - 594
     - 99.2%
   * - ``u_ingress`` and the synchronizers
     - 270
     - 0
     - 0
     - 0%

The ingress beat register stays on the free clock because its enable is the
sample port's handshake, which arrives 407 ps into the cycle. The decimator's
480 ungated flip-flops are its multiplier pipelines and output registers,
which load in every cycle.

The trial
---------

Run power-02a built the working tree to GDS (``make gds THREADS=8`` in a
build folder of its own, 10 minutes with synthesis), then ran sign-off's
``slack``, ``clocks`` and ``electrical`` checks and, apart, ``power``. All
passed. ``power`` gave 116.755 mW, of which 32.259 mW is logic, 5.9 mW
under the goal, so the sign-off run was started on the same commit's
content. The layout is built at a fixed thread count and repeats exactly,
so the sign-off run's layout is this one.

Power before and after
----------------------

``make power-breakdown`` on both runs (release 1.2: eco-02; release 1.3:
power-02):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2 (mW)
     - Release 1.3 (mW)
   * - Clock tree
     - 10.546
     - 6.801
   * - Clock gates
     - 0.006
     - 0.209
   * - Sequential
     - 28.983
     - 18.005
   * - Combinational
     - 8.126
     - 7.244
   * - Logic (``power_mw - macro_power_mw``)
     - 47.661
     - 32.259
   * - Macros (estimate, typical-only views)
     - 84.497
     - 84.496
   * - Total (``power_mw``)
     - 132.158
     - 116.755

.. list-table::
   :header-rows: 1

   * - Unit (logic, mW)
     - Release 1.2
     - Release 1.3
   * - ``u_decimator``
     - 21.638
     - 14.461
   * - ``u_farrow``
     - 5.277
     - 2.996
   * - ``u_mixer``
     - 3.449
     - 1.878
   * - ``u_ingress``
     - 0.370
     - 0.372
   * - Front end
     - 30.734
     - 19.707
   * - ``u_transform`` (without memories)
     - 3.769
     - 3.757
   * - ``u_detector`` (without memories)
     - 0.958
     - 0.424
   * - ``u_store``, ``u_accumulator``, ``u_zc``, ``u_scheduler``, ``u_regs``,
       synchronizers (without memories)
     - 1.654
     - 1.570
   * - Clock tree
     - 10.546
     - 6.801

The logic power fell by 15.40 mW, to 67.7% of release 1.2's. The largest
part left is the decimator's stage-1 accumulator rings, which shift in 32 of
the 36 cycles of a beat, so their gates save only the other four.

The memories' Liberty power did not move, because their typical-only views
charge the clock pin on every edge whatever the enable does. Their saving
is counted as accesses in the ``workload`` run (``make
accesses-release-1.2``, ``make accesses``, 1,162,637 cycles each):

.. list-table::
   :header-rows: 1

   * - Memory
     - Release 1.2
     - Release 1.3
   * - Each of the 8 store banks
     - 17,920
     - 17,920
   * - Each of the 2 accumulator banks
     - 12,800
     - 12,800
   * - Detector profile
     - 78,336
     - 78,336
   * - Delay line 512 (``fakeram_256x64``)
     - 1,162,633
     - 159,912
   * - Delay line 256 (``fakeram7_128x64``)
     - 1,162,633
     - 159,912
   * - Delay line 128 (``fakeregfile_64x64``), reads and writes
     - 1,162,633
     - 159,912
   * - All 14
     - 3,735,195
     - 727,032

An idle delay line's read data is unknown in the models. ``make
known-data`` ran the eight locked cases that start a frame after the engine's
gate has closed: only ``preempt`` captures such a word (once a delay line),
and no unknown value reached a valid transform output or report beat. The
port check passed on the synthesized netlist (``overrun``) and runs on the
final netlist in ``make signoff``. The netlist runs start from random flop
values: from an all-unknown start the four-state cells leave the clk side of
the commit crossing unknown after the clk reset, and the bench's first
STATUS read returns unknown bits. A probe of 90 random two-state starts of
``registers`` on the RTL passed; this is listed in the verification notes.

Other savings
-------------

The breakdown after the gates leaves little for the other measures, and
none was made in this release. Leakage is 1.99 mW at the typical corner, of
which the memories' views give 1.81 mW, so a Vt swap of the logic could
save at most 0.2 mW. The 7,421 hold buffers draw 0.355 mW. The clock tree
draws 6.80 mW; its buffers were left as the tree builder sized them
(``BUFx4``, ``BUFx8`` and ``BUFx12f``), since the goal was met by 5.9 mW
and a smaller tree buffer would trade the clock slew at the gates, already
63.5 ps at SS, for a fraction of that figure.

Clock tree and timing
---------------------

The tree builder put every gate on the register tree and built a tree behind
each. The project's clock report (``make clock-report``) on the routed
layouts, functional constraints with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Release 1.2
     - Release 1.3
   * - ``clk`` insertion at registers, SS: min, mean, max (spread)
     - 323.7, 336.5, 364.3 (40.6)
     - 335.7, 351.8, 383.5 (47.8)
   * - ``clk`` insertion at registers, FF
     - 197.4, 203.6, 217.5 (20.0)
     - 202.1, 212.0, 232.3 (30.2)
   * - ``reg_clk`` insertion at registers, SS
     - 223.3, 227.3, 229.3 (6.0)
     - 224.6, 229.6, 232.9 (8.4)
   * - Slew at clock gate clock pins, SS, worst
     - 35.9 (12 gates)
     - 63.5 (390 gates)
   * - Clock tree cells
     - 1,413
     - 2,379
   * - Hold buffers
     - 4,249
     - 7,421

The gates add a level to the tree behind them, so the insertion rose by
15 ps at SS, and the spread by 7 ps. The fine gates split shift registers
such as the accumulator rings into groups on separate branches, so more
register-to-register links needed hold buffers: 2,919 of the hold buffers
now drive a data input and 1,086 a scan input, against 1,087 and 392. They
draw 0.355 mW in all. The cell area still fell from 21,735 um2 to 19,560
um2, because the gates replaced the enable multiplexers.

The memories' clock pins stay on the register tree as before (design review
P2). The store read path (``make read-path``, SS) has a worst slack of
156.0 ps from a bank to the data register, against 115.1 ps in release 1.2.
The worst hold slack at a memory input (FF, functional, extracted) is
+27.9 ps, at the 256x64 delay line's new enable, against +27.4 ps at a store
bank's address in release 1.2.

Sign-off
--------

Run power-02 is ``make signoff THREADS=8 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` from a clean clone of commit 034741a, without a
lock folder beside it. It rebuilt the layout (the trial's, as expected) and
ran the configuration in 2 h 20 min, then the own checks, the known-data
run on the final netlist and the power breakdown::

   PASS  equiv        6 of 6 items passed, 469 s
           registers: 30794 of 30794 registers' next states proved equal to the synthesised netlist
   PASS  rtl          7 of 7 items passed, 4326 s
           note: not a full proof: 1608 of 94296 compare points rest on 20000 random cycles
   PASS  slack        36 of 36 items passed, 1182 s
   PASS  clocks       16 of 16 items passed, 3006 s
   PASS  power        4 of 4 items passed, 6217 s
   PASS  ir           2 of 2 items passed, 7628 s
           drop/VDD: 2.5157 % (at most 3), 17.6 mV
   PASS  mutants      2 of 2 items passed, 8187 s
           all: 27 of 30 caught (1 others proved equivalent); control: 18 of 20 caught
   FAIL  gatesim      19 of 20 items passed, 8408 s
           fail final/test=resets,verilator+rand+reset+2,verilator+seed+7: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
   PASS  goals        8 of 8 items passed, 0 s
           logic_power_mw: 32.259 (at most 38.128)
           synth_cells: 1.0126e+05 (at most 1.1843e+05)
           cell_area_um2: 19560 (at most 21735)
   SIGNOFF FAIL prach (not signed off): 26 passed; failed: gatesim
   scan shift: PASS 12 chains
   reset: PASS no unknown control output after reset
   store latency: PASS every point 3 cycles after its request
   targets: PASS every target met
   pin order: PASS
   pin table: PASS
   gate enables: PASS all 390 test enables come from scan_en
   own checks: PASS
   known data: ports 16705 valid report cycles, 0 with unknown data

The one failure is a time-out, not a wrong result. The reset run
(2,327,211 cycles) on the final netlist was stopped at beat 7,056 of 64,644
after 20 minutes. The simulator runs the netlist with 390 gated clocks
about 1.5 times slower than release 1.2's (``fullscale``: 1,589 s against
1,039 s on the same kind of run), and release 1.1's reset run already took
36 minutes. The same run passed on the synthesized netlist from all four
starts, and so did the other 19 gate-level items. The fix gives every tool
four times the time-out (``patience = 8`` in ``signoff/prach.toml``), at
commit 251181f, and run power-03 repeats the whole sign-off.

CI
--

A CI trial, ``.ci/run`` on a clean clone of commit 251181f with an empty
home, failed in the placed-layout check::

   FAIL utilization 49.6%, not within 2 points of 53%

RTL freeze sized the outline for 53%, and release 1.3 keeps it, so its
smaller placement takes 49.6%. Commit 8ecddd2 holds the placement to the
frozen outline from above only (more than 55% fails). A second trial on a
clean clone of 8ecddd2 passed in 29 minutes, beside a sign-off run::

   timing: worst slack max -77.6, tns max -8617.8, worst slack min 0.3
   layout targets: all met
   equivalence: EQUIVALENT (exit 0) in 131 s
   known data: PASS 1 runs
   bench-demo: PASS every refused run failed on a scheduler that takes the arm
   known-data-demo: PASS both spoiled inputs failed
   ci: every step passed

Run power-03
------------

Run power-03 is ``make signoff THREADS=8 SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` from a clean clone of commit 251181f, without a
lock folder beside it. Its final DEF is byte for byte power-02's, and so are
its figures in ``runs/signoff.csv``. The reset run on the final netlist took
3,248 s (54 minutes) and passed::

   PASS  bench        14 of 14 items passed, 164 s
           note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
   PASS  rtl          7 of 7 items passed, 3315 s
           note: not a full proof: 1608 of 94296 compare points rest on 20000 random cycles
   PASS  power        4 of 4 items passed, 5795 s
   PASS  drc          3 of 3 items passed, 8903 s
   PASS  mutants      2 of 2 items passed, 9169 s
   PASS  gatesim      20 of 20 items passed, 9562 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS prach: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   scan shift: PASS 12 chains
   pin table: PASS
   gate enables: PASS all 390 test enables come from scan_en
   own checks: PASS
   known data: PASS 1 runs

Release 1.3 is signed off at commit 251181f. The DRC deck ran on 154 of the
die's 770 windows, and the hold slack at FF (+1.48 ps) stays thin; both are
listed in the README.
