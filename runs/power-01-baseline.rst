Power-01: where release 1.2's power goes
========================================

Release 1.2 (commit 97f2b7a, run eco-02) gives 132.16 mW on the
``workload`` run. This record breaks that figure down before any change is
made for release 1.3. ``flow/power_breakdown.py`` read the power check's
per-instance table (``power/instances.tsv``) and ``report.json`` of run
eco-02, with the final netlist of that run:

.. code-block:: text

   python3 flow/power_breakdown.py SIGNOFF/report.json SIGNOFF/power/instances.tsv \
     ECO/results/final/prach.v --macro-power signoff/prach.limits.toml --csv baseline.csv

Every class sum agrees with ``report.json`` to 0.01%. The macro figures
rest on the memories' typical-only views and are estimates.

By class
--------

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - mW
     - Share of logic
   * - Clock tree
     - 1,413
     - 10.546
     - 22.1%
   * - Clock gates
     - 12
     - 0.006
     - 0.0%
   * - Sequential
     - 30,794
     - 28.983
     - 60.8%
   * - Combinational
     - 98,761
     - 8.126
     - 17.0%
   * - Logic (``power_mw - macro_power_mw``)
     -
     - 47.661
     - 100%
   * - Macros, Liberty power (estimate)
     - 14
     - 46.497
     -
   * - Macros, specified power
     - 14
     - 38.000
     -
   * - Total (``power_mw``)
     -
     - 132.158
     -

Hold buffers (4,249 cells) draw 0.132 mW and repair buffers 1.540 mW of the
combinational figure. Leakage is 1.974 mW of the total at the typical
corner.

By unit
-------

Combinational cells carry flat names, so each is given the unit of the
registers, memory inputs or output ports that its output reaches. 2,020
cells (0.068 mW) reach more than one unit and go to the unit of most of
their endpoints.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Behind a gate
     - Sequential mW
     - Combinational mW
     - Macro mW
   * - ``u_decimator``
     - 9,309
     - 0
     - 17.820
     - 3.818
     -
   * - ``u_farrow``
     - 2,782
     - 0
     - 3.876
     - 1.401
     -
   * - ``u_mixer``
     - 1,636
     - 0
     - 2.472
     - 0.977
     -
   * - ``u_ingress``
     - 261
     - 0
     - 0.340
     - 0.030
     -
   * - ``u_transform``
     - 7,304
     - 7,293
     - 2.552
     - 1.216
     - 17.301
   * - ``u_detector``
     - 4,078
     - 3,671
     - 0.818
     - 0.138
     - 6.119
   * - ``u_store``
     - 1,411
     - 1,143
     - 0.399
     - 0.262
     - 48.854
   * - ``u_accumulator``
     - 626
     - 599
     - 0.072
     - 0.021
     - 12.223
   * - ``u_zc``, ``u_scheduler``, ``u_regs`` and the synchronizers
     - 3,387
     - 2,931
     - 0.635
     - 0.263
     -

The front end (``u_ingress``, ``u_mixer``, ``u_decimator``, ``u_farrow``)
draws 30.73 mW, 64% of the logic, and none of its 13,988 flip-flops is
behind a gate. The rest of the design has half of its flip-flops behind
the 12 coarse gates and draws 6.4 mW of logic power.

Where the power goes
--------------------

- An ungated ASAP7 flip-flop draws about 1.3 to 1.4 uW at 1,105.92 MHz
  from its clock pin alone, and about 2.4 uW when its data moves as well.
  A gated flip-flop that is idle draws almost nothing.
- The decimator's accumulator rings are the largest block: 8,448 flip-flops
  (two rings of 32 x 22 bits in each of six lanes) draw 16.1 mW. The
  stage-1 ring shifts in 32 of the 36 cycles of a beat and the stage-2
  ring in 4, but both are clocked in every cycle.
- The interpolator's input windows (2,048 bits, 2.6 mW) and the mixer's
  beat queue (1,024 bits, 1.3 mW) load one channel at a time, each channel
  at most once a beat, and are clocked in every cycle.
- The clock tree draws 10.5 mW, most of it in the 1,213 leaf buffers
  that drive the ungated flip-flops.
- Every memory draws about 3.1 mW of Liberty power (6.1 mW for the two-port
  register file) whatever it does, because the typical-only views charge
  the clock pin on every edge. That is a property of the views, so the
  memories are judged by their accesses.

The goal of release 1.3 follows from this: the logic power on the same
workload at most four fifths of 47.661 mW, which is 38.128 mW, by gating
the load-enabled register groups of the front end and the other units, and
the memories' saving counted as accesses.
