ECO 02: a reference netlist that maps like release 1.1 (release 1.2)
====================================================================

Run eco-01 signed off every check of release 1.2 but ``equiv``, which left
161 of 30,794 next states undecided between the ECO's final netlist and its
reference, the synthesis of the patched RTL
(`eco-01-refused-arm.rst <eco-01-refused-arm.rst>`_). None of them was in
the scheduler. The layout and the edit are unchanged here; only the
reference netlist is built differently.

Cause
-----

The final netlist is release 1.1's synthesis, placed and repaired, with
172 gates added. The reference was the patched RTL through the same
synthesis script, which builds the flat design as a whole, so the small
change in the scheduler also changed how unrelated operators came out. The
transform's butterfly and twiddle-rounding multipliers and the
interpolator's addends were built with other structures (118,849 cells
against 118,497), and the equivalence check could not match them with the
layout's. At patience 10 it still left 38 undecided.

Fix
---

The synthesis script now writes the choices that it made for every operator
and register beside each netlist (``choices.txt``), which leaves release
1.1's netlist byte for byte as it was. When ``SYNTH_LIKE`` names such a
file, the build follows it for every operator that is still the same. The
ECO's reference is built so from release 1.1's choices: 308 of its 311
operators were built as in release 1.1, and it has 118,429 cells. The
synthesis stamp includes the choices file, and ``make eco-synth`` depends on
release 1.1's synthesis. ``tools/README.rst`` names the tool's commands.

``equiv`` alone on the trial ECO layout with this reference passed in
145 s, every next state proved, so the pending row came out of
``tb/pending``.

Run eco-02
----------

Run eco-02 is ``make eco-signoff THREADS=8 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` from a clean clone of commit 97f2b7a, without a
lock folder beside it. It rebuilt release 1.1, applied the ECO (the same 172
cells and 280 rerouted nets as eco-01), ran the ECO's configuration in 2 h
12 min, and ran the project's own checks of the ECO layout::

   PASS  equiv        6 of 6 items passed, 519 s
           registers: 30794 of 30794 registers' next states proved equal to the synthesised netlist
   PASS  rtl          7 of 7 items passed, 3460 s
           note: not a full proof: 1591 of 94296 compare points rest on 20000 random cycles
   PASS  frozen       6 of 6 items passed, 864 s
   PASS  slack        36 of 36 items passed, 1232 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS prach-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   scan shift: PASS 12 chains
   reset: PASS no unknown control output after reset
   store latency: PASS every point 3 cycles after its request
   targets: PASS every target met
   final layout: PASS
   final withdrawn: PASS
   pin order: PASS
   own checks: PASS

The ``rtl`` note is the one of release 1.1 and eco-01: the decimator's
multipliers rest on 64 random runs of 20,000 cycles, with no difference.
The final DEF and netlist of both releases are byte for byte those of
eco-01, so every layout figure is the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-01 (commit a769832)
     - eco-02 (commit 97f2b7a)
   * - Verdict
     - SIGNOFF FAIL, on ``equiv``
     - SIGNOFF PASS, 28 passed
   * - ``equiv``
     - 161 of 30,794 next states undecided, 2,443 s
     - every next state proved, 519 s
   * - Reference netlist cells
     - 118,849
     - 118,429
   * - Setup, worst (func, SS)
     - +19.598 ps
     - +19.598 ps
   * - Hold, worst (shift, FF)
     - +3.550 ps
     - +3.550 ps
   * - Cells added, moved, removed, resized
     - 172, 0, 0, 0
     - 172, 0, 0, 0
   * - Nets routed again
     - 280
     - 280
   * - Static drop ``VDD``
     - 2.518%
     - 2.518%
   * - Bench
     - 14 of 14, 54 s
     - 14 of 14, 51 s
   * - Gate-level runs
     - 20 of 20
     - 20 of 20, the synthesized runs on the new reference
   * - Coverage
     - 99.3% lines, 98.1% branches
     - 99.3% lines, 98.1% branches
   * - Mutants
     - 27 of 30 and one proved equivalent, 18 of 20
     - 27 of 30 and one proved equivalent, 18 of 20

Release 1.1 on the same commit
------------------------------

Run rel-13 is ``make signoff THREADS=8 SIGNOFF_JOBS=12`` from a clean clone
of the same commit 97f2b7a, without a lock folder. The synthesis script
now writes its choices file, and release 1.1's netlist and final DEF came
out byte for byte those of flow-09::

   PASS  equiv        6 of 6 items passed, 438 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS prach: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   own checks: PASS

``record`` passed all 18 of its items against ``runs/signoff.csv`` (setup
+19.963 ps, hold +3.449 ps and 132.155 mW among them), and the drop on
``VDD`` was 2.518% as before. Both configurations' ``lock``
checks, run on the working checkout beside the locked files, passed.

Not checked
-----------

The DRC deck ran on 154 of the die's 770 windows, as in every run. The
bench's ten runs took 51 s, over the 40 s that the design file allows for
them. The two refused runs are as long as their cases need: each must pass
the next armed beat 0, about 31,000 beats in, and ``refused_nr`` ends at beat
35,122, 247 beats after its occasion's last sample.
