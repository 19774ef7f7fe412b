Fix-01: four design faults and the drop at the slow corner
==========================================================

Release 1.3 had four faults, each with a case that fails on it, and its
static drop had been judged at the typical corner, where the sign-off
check runs by default, while the requirements set every target at the slow
corner. Commit ba3a787 mends the four faults in ``rtl/`` and the flow, and
this run placed, routed and signed it off anew at release 1.3's footprint,
with the drop judged at SS, 0.63 V, 100 C. It did not become release 1.4
(Outcome, below).

The faults
----------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Fault
     - Cause and mend
     - Test, and its result on release 1.3
   * - A strong preamble well under full scale saturates inside the forward
       transform and leaves an image half a transform away
     - Only the first stage of each pair halved in the forward direction,
       and every stage saturates to 16 bits. A forward frame now halves in
       its first six stages at both sizes (forward gain 1/64), chosen from
       2,000 full-scale inputs of each kind and size, whose largest part
       stays 11% below full scale (transform chapter)
     - Bench run ``headroom`` (an LTE preamble at about 12,000 rms and an NR
       preamble with samples to 28,000, checked against an exact chain by
       the generator) and the transform unit test's headroom checks. On
       release 1.3's transform the run fails with "3 detections, expected
       2" in the LTE packet, and the unit test finds 309 and 259 saturating
       stages
   * - A window whose PEAK is 0 is detected at every threshold
     - The detection rule passed whenever THRESHOLD x NOISE was 0. A window
       is now detected when the threshold is 0, or when its peak is above 0
       and PEAK >= THRESHOLD x NOISE, in the RTL and the model
     - Bench run ``zero_input`` (NR, 8 repetitions, zero samples, threshold
       10) and the detector unit setting ``nr_quiet``. On release 1.3 the
       run fails with "10 detections, expected 0"
   * - A commit that reaches the ``clk`` side in the cycle of a subframe's
       beat 0 gives that subframe its new configuration and the old frame
       number
     - The configuration and the load request changed at one edge, and the
       scheduler applies a load one edge later. The ``clk`` side now loads
       the configuration one cycle after it takes the commit, at the edge
       at which the load takes effect
     - ``tests/unit/control/commit_tb.sv`` times a subframe beat 0, 1 and
       2 cycles after the commit. On release 1.3 the 1-cycle case fails
       with "NR header 402.5 with root 17, expected 402.5 with root 16"
   * - The reset synchronizers are scan flops, and chain 11 starts on the
       ``reg_clk`` reset synchronizer's first flop
     - The scan swap found a synchronizer only by the register names
       stage1 and stage2 (or stage1 to stage3), which the reset
       synchronizers, with ``port_stage3``, do not match. Synthesis now
       lists every instance of ``prach_sync`` and ``prach_reset_sync``, and
       the swap and the placed-layout check read that list
     - The placed-layout check fails 11 times on release 1.3's layout: the
       nine reset synchronizer flops are scan flops and both reset
       synchronizers have no plain flop

The configuration now reaches ``cfg`` one ``clk`` cycle later, four to six
cycles after the write. The 14 cases with detections carry new PEAK and
NOISE values, and ``resets`` one more detection in its threshold-4 windows,
because the forward gain is half of release 1.3's at 1,024 points and a
quarter at 256 points. No case's script or stimulus changed.

The drop at the slow corner
---------------------------

Run ir-01 (``signoff run signoff/prach.toml --only power,ir`` on release
1.3's layout, rebuilt from commit 7c5e2c4) gave at SS:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 2952 s
           fail drop/VDD: 3.0979 % (at most 3), 19.5 mV at u_transform.g_pair[0].u_first.g_memory.u_delay.g_128.u_sram.u_macro (331.528, 48.048)
   figures: power_mw=112.12

The register file of the 128-point delay line draws about 7.6 mW (12 mA)
in the analysis, mostly its typical-only view's clock-pin power. It stood
at the west side of the delay-line column, under a ``VSS`` bump column and
17 to 25 um east of the last ``VDD`` column, so its ``VDD`` current ran east
along 0.4 um M8 straps: the cells beside it dropped 12.6 mV and the file
itself 19.5 mV, the last 7 mV in its own stacks. ``VSS``, fed from above
it, dropped 1.36% (8.6 mV).

Two placements of the file were tried on placed layouts, each judged with
OpenROAD's static analysis at SS with release 1.3's instance power and the
sign-off's feed points (on release 1.3's placed layout this gave 3.08%):

.. list-table::
   :header-rows: 1

   * - Trial
     - Register file (lower left, um)
     - ``VDD``
     - ``VSS``
   * - Release 1.3
     - 327.348, 34.128
     - 3.08% (routed, run ir-01: 3.10%)
     - 1.36% (routed, run ir-01)
   * - Run ir-02a: on the ``VDD`` bump row at y = 20.23
     - 327.348, 7.104
     - 3.03%
     - 2.78%
   * - Run ir-02b: midway between the two bump columns
     - 316.548, 34.128
     - 2.39%
     - 1.88%

The vertical run to a bump row was a small part of the drop, and the file's
``VSS`` current then ran 25 um from its bump. Midway between the columns
both nets feed it from about 12 um away, so ``flow/macros.tcl`` now puts
its middle on the ``VDD`` strap of M9 nearest that point, with 16 um of rows
left to the core's east edge. The power grid is unchanged.

Sign-off
--------

Run fix-01 is ``make signoff THREADS=8 SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` on a clean checkout of commit ba3a787, with no lock
folder beside it, so ``lock`` had nothing to compare:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 5438 s
   PASS  drc          3 of 3 items passed, 7674 s
   PASS  mutants      2 of 2 items passed, 7970 s
   PASS  gatesim      24 of 24 items passed, 8311 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS prach: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed (scan shift through all 12 chains, with
chain 11 at 1,190 flops, and the layout check with 19 flops of 7
synchronizers off the chains), and so did the known-data run on the final
netlist. The static drop at SS was 15.1 mV (2.39%) on ``VDD`` and 11.9 mV
(1.88%) on ``VSS``, both at the register file, as in the trial.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (power-03, and ir-01 at SS)
     - Release 1.4 (fix-01)
   * - Setup slack, SS func
     - +16.0 ps
     - +21.8 ps (``u_zc.data_5[2]`` to ``u_zc.product_is[18]``)
   * - Hold slack, FF
     - +1.48 ps, from ``scan_in[11]`` into the ``reg_clk`` reset
       synchronizer's first flop
     - +5.0 ps (shift) and +7.0 ps (func), into
       ``u_decimator.g_lane[0].u_lane.ring_second[2][13]``
   * - Static drop at SS, ``VDD`` and ``VSS``
     - 3.10% and 1.36%
     - 2.39% and 1.88%
   * - Power on the workload at SS (logic)
     - 112.12 mW (27.62 mW)
     - 111.67 mW (27.17 mW)
   * - Cells after synthesis, in the layout
     - 101,256 and 116,536
     - 101,528 and 116,366
   * - Cell area
     - 19,560 um2
     - 19,527 um2
   * - Scan flops, plain flops
     - 30,784 and 10
     - 30,776 and 19
   * - Clock gates
     - 390
     - 391
   * - Bench (RTL), coverage
     - 10 runs, 99.3% lines, 98.1% branches
     - 12 runs in 32.7 s, 99.3% lines, 98.1% branches
   * - Mutants
     - 27 of 30 and 1 proved, 18 of 20
     - 28 of 30, 18 of 20
   * - ``rtl`` compare points on random cycles
     - 1,608 of 94,296
     - 928 of 94,299

Not checked: ``lock`` compared nothing in this run. The 14 regenerated
expected packets differ from the locked copies of the cases, and ``signoff
lock`` in a checkout that has the lock folder beside it fails on them until
the lock takes them. DRC ran on 154 of the 770 windows, as the command
samples them. The NR sensitivity that the lower 256-point gain costs at low
input noise (about 2 to 3 dB where the input noise is near 60 rms) was
estimated, not run.

Outcome
-------

Continuous integration, which has the lock folder beside its checkout,
refused the commit:

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 15 of 62 locked files are missing or changed: tests/cases/backpressure/expect.hex, tests/cases/fullscale/expect.hex, tests/cases/overrun/expect.hex, tests/cases/preempt/expect.hex, tests/cases/refused_after_overrun/expect.hex and 10 more

The locked cases keep release 1.3's packets, and every mend of the
transform's headroom changes them, so release 1.4 keeps release 1.3's
transform scaling and mends the other three faults
(``runs/fix-02-release-1.4.rst``).
