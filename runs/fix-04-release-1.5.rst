Fix-04: the forward transform's headroom (release 1.5)
======================================================

Release 1.4 kept release 1.3's forward scaling, which halves only in the
first stage of each radix-2^2 pair. For strong wideband input the unhalved
stages and their twiddle products grow past 32,767 and saturate, and the
saturated bins put an image of the preamble half a transform away. The
headroom tests fail on it, and stood outside sign-off and CI in release
1.4:

.. code-block:: text

   ValueError: headroom LTE occasion 0 root 0: the model detects (window, delay) [(1, 17), (2, 254), (3, 15)], the exact chain [(1, 17), (2, 254)]
   model headroom 1024                FAIL 48 frames, largest part 65536 (stage 4), 309 saturated, rms error 1654.13, peak error 15953.2
   model headroom 256                 FAIL 48 frames, largest part 63533 (stage 6), 259 saturated, rms error 2164.97, peak error 28598.3

At 256 points a full-scale spectrum at release 1.4's gain of 1/16 does not
fit the 16-bit parts that the store and the accumulator hold, so the mend
lowers the forward gain. That changes the expected packets of fourteen
locked cases and the ``resets`` case's info.hex, which is why release 1.4
could not take it (``runs/fix-02-release-1.4.rst``). The lock now holds
those files as the generator writes them with the mend.

The mend
--------

Commit 66e5099 halves a forward frame in the first six stages that it
passes (stages 1 to 6 at 1,024 points, 3 to 8 at 256 points), a gain of
1/64 at both sizes, in the butterflies and the model. Inverse frames halve
in every stage as before. The RTL, the model and the flow are then those of
commit ba3a787 (run fix-01), with release 1.4's other mends in place. The
fifteen case files are the lock's copies, and the generator reproduces them
byte for byte.

The three headroom tests pass and return to the project's tests: the
``headroom`` run is the twelfth run of the sign-off bench, the transform
unit test's check runs in ``make unit``, and ``make cases-headroom`` (the
generator's comparison with an exact chain) runs in CI after the unit
tests:

.. code-block:: text

   model headroom 1024                pass 48 frames, largest part 28720 (stage 1), 0 saturated, rms error 3.00, peak error 27.7
   model headroom 256                 pass 48 frames, largest part 29718 (stage 3), 0 saturated, rms error 1.45, peak error 8.6
   headroom NR occasion 0 root 0: model ['window 3 delay 7 peak 7.812e+07 noise 1.462e+06'], exact ['window 3 delay 7 peak 7.815e+07 noise 1.462e+06']
     LTE frame 400 subframe 0 occasion 0 root 0: windows [1, 2]

The transform chapter's range table now comes from
``python3 tests/unit/transform/run.py --ranges 10000``. Over 10,000
full-scale frames of each kind and size, a preamble's largest unhalved part
is 29,166 (11.0% under full scale). Noise on the allocated bins reaches
30,987 at the 1,024-point output, 5.4% under full scale. An earlier draw of
2,000 frames, made before the mend landed and not kept, had given 28,323
and 27,028 for these two figures.

Sign-off
--------

Run fix-04 is ``make signoff THREADS=8 SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 66e5099, with the
lock folder beside it. It took 161 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 210 s
   PASS  slack        36 of 36 items passed, 568 s
   PASS  ir           2 of 2 items passed, 8184 s
   PASS  drc          3 of 3 items passed, 8733 s
   PASS  mutants      2 of 2 items passed, 9054 s
   PASS  gatesim      24 of 24 items passed, 9317 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS prach: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slack: setup/func/SS 0.021758 ns (at least 0), u_zc.data_5[2]$_DFF_P_/QN to u_zc.product_is[18]$_DFF_P_/D
   slack: hold/shift/FF 0.005002 ns (at least 0), u_farrow.operand_channel[1][1]$_DFF_P_/QN to u_decimator.g_lane[0].u_lane.ring_second[2][13]$_DFFE_PP_/SI
   ir: drop/VDD 2.3937 % (at most 3), 15.1 mV at u_transform.g_pair[0].u_first.g_memory.u_delay.g_128.u_sram.u_macro (320.728, 48.048)
   ir: drop/VSS 1.8835 % (at most 3), 11.9 mV at u_transform.g_pair[0].u_first.g_memory.u_delay.g_128.u_sram.u_macro (320.728, 48.048)

The project's own checks passed (scan shift through all 12 chains, the
four-state reset, the store read, the layout targets, the pin order, the
pin table and the 391 gates' test enables), and so did the known-data run
on the final netlist. The synthesized netlist, the placed DEF, the final
DEF and the final netlist are identical to those of run fix-01, so the
layout is fix-01's. Against release 1.4:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (fix-02)
     - Release 1.5 (fix-04)
   * - Setup slack, SS func
     - +24.9 ps
     - +21.8 ps (``u_zc.data_5[2]`` to ``u_zc.product_is[18]``)
   * - Hold slack, FF
     - +7.8 ps (shift), +9.8 ps (func)
     - +5.0 ps (shift), +7.0 ps (func), into
       ``u_decimator.g_lane[0].u_lane.ring_second[2][13]``
   * - Static drop at SS, ``VDD`` and ``VSS``
     - 2.39% and 1.88%
     - 2.39% and 1.88%
   * - Power on the workload at SS (logic)
     - 109.77 mW (25.27 mW)
     - 111.67 mW (27.17 mW)
   * - Cells after synthesis, in the layout
     - 101,573 and 115,848
     - 101,528 and 116,366
   * - Cell area, utilization
     - 19,530 um2, 50.79%
     - 19,527 um2, 50.78%
   * - SLVT cells
     - 6,317 (5.5%)
     - 5,775 (5.0%)
   * - Hold buffers
     - 5,776
     - 7,194
   * - Bench (RTL), coverage
     - 11 runs in 31.6 s, 99.3% lines, 98.1% branches
     - 12 runs in 26.4 s, 99.3% lines, 98.1% branches
   * - Gate-level runs
     - 22 of 22
     - 24 of 24
   * - Mutants
     - 28 of 30 and 2 proved, 18 of 20
     - 28 of 30 and 2 proved, 18 of 20
   * - ``rtl`` compare points on random cycles
     - 928 of 94,299 (fix-01), 932 (fix-02)
     - 928 of 94,299

The same four mutants survive (18, 21, 97 and 107).

Run fix-05 is ``make signoff THREADS=8 SIGNOFF_JOBS=10`` without
``--record`` on a clean checkout of commit eaa6ec4, which holds this run's
figures in ``runs/signoff.csv``, with the lock folder beside it. It gave:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7959 s
   PASS  mutants      2 of 2 items passed, 9048 s
   PASS  gatesim      24 of 24 items passed, 9550 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks and the known-data run on the final netlist passed again, so
commit eaa6ec4 is release 1.5. Each of the 17 figures in fix-05's
``report.json`` equals fix-04's in ``runs/signoff.csv`` to the six
significant digits that the file keeps (setup +21.758 ps, hold +5.002 ps,
111.669 mW, cell area 19,526.9 um2, wire length 708,225 um), where
``record`` asks only for 2%. Fix-04's build was not kept, so its DEF could
not be set beside fix-05's. Fix-05's final DEF has the SHA-256 sum
``c1a9093f88cb1adb6ccd8f17e302d5c2b0b9783f7a2e0c7bfefa8eb798958eab`` for
later comparisons.

A second DRC draw, ``signoff run signoff/prach.toml --only drc --seed 2``
on fix-05's layout, passed as well:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1877 s
           note: the deck ran on 154 of the die's 770 windows; --seed draws others

Not checked: DRC ran on 154 of the die's 770 windows in each of the two
draws, as the command samples them. The NR sensitivity that the 256-point
gain of 1/64 costs at low input noise (2 to 3 dB where the input noise is
near 60 rms, by the estimate in the verification chapter's Known gaps) has
no run.
