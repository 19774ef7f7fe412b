Flow 05: sign-off of the rebuilt level
======================================

``make signoff BUILD=build/route SIGNOFF_JOBS=4`` rebuilt the level from a
clean build folder to GDS in 211 s of flow time and started the sign-off
run on it, with the fixes of the first sign-off run in place: net names of
the memory clock buffers, a kept buffer at each scan output, the hold margin
at 25 ps, a buffer halfway into the clock gate inputs that the tree drove
across more than 60 um, and the unread byte address bits listed.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cell area, macros included
     - 40,984 um2 (58% of the core)
   * - Hold buffers from the tree step and global route
     - 36,455
   * - Global route edges listed over the adjusted capacity
     - 113, none above full capacity
   * - Router markers
     - 0
   * - Signal wire
     - 812,826 um on M2 to M7
   * - Register insertion delay of ``clk`` (SS, TT, FF)
     - 324.8 to 362.5, 240.4 to 272.6, 191.9 to 222.8 ps
   * - Memory clock offset from capture mean (SS)
     - -30.6 to +11.0 ps
   * - Worst clock pin slew at TT: registers, gates, memories
     - 29.4, 32.4 and 27.9 ps

Sign-off
--------

.. code-block:: text

   PASS  lock, size, structure, placement, design, grid, coverage, equiv, lvs,
         electrical, parasitics, slack, corners, power, exceptions, constrained,
         clocks, sdc
   OPEN  crossings    fail reset/rst_n: rst_n reaches u_detector.u_accumulate_gate.u_icg.ENA,
                      which is no flip-flop ... and 1010 more [open: ...]

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup slack (ps)
     - Worst hold slack (ps)
   * - func
     - SS
     - 12.1
     - 39.0
   * - func
     - TT
     - 164.4
     - 26.5
   * - func
     - FF
     - 235.7
     - 18.7
   * - shift
     - SS
     - 4,409.9
     - 37.0
   * - shift
     - TT
     - 4,845.1
     - 24.5
   * - shift
     - FF
     - 5,082.1
     - 16.7

Against the first sign-off run, setup at SS fell from 22.3 to 12.1 ps, which
the buffers of the 10 ps of extra hold margin can account for, and the worst
hold slack rose from -2.8 to +16.7 ps.

The reset crossing failed again on this layout, whose RTL predates the
change that builds each synchronizer's test-mode select from kit cells. On
the RTL with that change, with the layout hook that keeps those cells from
the repairs, a layout built the same way in ``build/route/next`` passed the
crossings and structure checks (``--only crossings,structure``), so the
pending row for it is removed. The run had
not finished within the time given to this work: DRC checks 154 windows of
10 um at about four minutes each with four cores, and had done 24 of them
after 75 minutes. Routing, drop, drc, the bench, gate simulation, mutants,
macros and goals had not reported by then, and their results are not
claimed here.
