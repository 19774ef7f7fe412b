Flow 06: reset select, hold margins and the frozen outline
=========================================================

Flow 05 left the reset crossing failing, 36,419 hold buffers in the layout
and an outline that followed each synthesis. This record covers the RTL and
flow changes that closed the first two and the trial layouts that fixed the
outline at RTL freeze.

Reset select and synthesis
--------------------------

The crossing failed because synthesis built ``test_mode ? ~rst_n : ~stage3``
as an OA222 with a consensus term, through which ``rst_n`` reached 1,013 pins
past the synchronizer with ``test_mode`` held at 0. A select of kit cells,
kept through synthesis, had cured the crossing but left synthesis out of
reach of the clock. The synthesis estimate report, now written beside the
timing report, showed why: each candidate put the kept cell between the
synchronizer and the port handshakes, whose budget after the 452 ps output
delay is about 90 ps in the estimate, and synthesis gives up on the clock
once a path misses by more than about 10% of the period.

.. list-table::
   :header-rows: 1

   * - Synthesis of
     - Estimated miss
     - Clock
     - Cells
   * - flow-05 RTL (behavioural select)
     - 87 ps, ``stage3`` to ``report_tvalid``
     - in reach
     - 117,619
   * - kit-cell select, noise input register
     - 249 to 273 ps
     - out of reach
     - 110,205 to 110,482
   * - kit-cell AO22 select, a last stage for each port
     - 179 to 230 ps
     - out of reach
     - 110,623 to 111,607
   * - kept select terms, a last stage for each port (frozen RTL)
     - 16 ps, ``port_valid`` to ``report_tvalid``
     - in reach
     - 118,511

The frozen RTL writes the select as two kept terms
(``test_mode & ~rst_n`` and ``~test_mode & ~stage3``) ORed, which synthesis
keeps as a NOR2 of two gates, and gives each port handshake a last
synchronizer stage of its own, so the reset tree is no longer in the paths
to the ports. The layout keeps the terms from repair. The detector's noise
pipeline also takes the merged window into a register before the peak
subtraction, since the merge adds a lane's total behind a lane select in the
same cycle.

Hold margin
-----------

In flow-05, 32,800 of the 36,419 hold buffers stood in front of a scan
input. The flow-wide hold margin had been raised from 15 to 25 ps for one
store bank input that missed at sign-off by 18 ps more than the flow's
estimate. The memories now get 15 ps of extra hold uncertainty at their
clock pins after the tree, and the flow-wide margin is back at 15 ps.

Trial layouts
-------------

Run flow-06a (``build/trial``) is the frozen RTL in an outline sized from
the synthesized area, and flow-06b (``build/trial2``) the same in the frozen
outline. Both reached GDS, and their timing is from
``signoff run --only slack,electrical`` on the final layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-05
     - flow-06a
     - flow-06b
   * - Die (um)
     - 340.79 x 214.65
     - 341.28 x 214.92
     - 344.736 x 215.460
   * - Placed utilization
     - 53.9%
     - 53.7%
     - 53.0%
   * - Final cells
     - about 160,000
     - 141,019
     - 141,814
   * - Hold buffers
     - 36,419
     - 13,924
     - 13,707
   * - Global route edges over adjusted capacity
     - 113
     - 143, none short of tracks
     - 127, none short of tracks
   * - Router markers
     - 0
     - 0
     - 0
   * - Worst setup slack, SS
     - +12.1 ps
     - +37.2 ps
     - +13.6 ps, ``report_tready`` to ``u_report.count[2]``
   * - Worst hold slack
     - +16.7 ps (shift, FF)
     - +9.8 ps (FF)
     - +0.3 ps (shift and func, FF), ``u_power.group_word[2]`` to the
       profile macro's ``addr_in[2]``
   * - Reset crossing
     - fail
     - pass
     - not run

flow-06a placed 38,133 um2 of cells, taps and macros, which fixed the frozen
outline at 53% (specification, Floorplan). In flow-06b the worst hold path
again ends on a memory input, with 0.3 ps left of the 30 ps that the flow
gave it. The flow's estimate at the memory pins is about 30 ps optimistic at
the fast corner, against about 5 ps at the scan links, so that margin, not
the flow-wide one, is the one to raise if a memory input misses.

Whole sign-off run
------------------

``make signoff THREADS=8 SIGNOFF_JOBS=13`` rebuilt the level from a clean
build folder to the same layout as flow-06b (the same pin places and 13,707
hold buffers) and ran every check, in 59 minutes with the rebuild and the
project's own checks, which all passed. A first start at six jobs
was stopped after 30 minutes, with DRC at 22 of 154 windows, and started
again at 13.

.. code-block:: text

   PASS  lock, size, structure, placement, design, grid, crossings, bench,
         coverage, lvs, electrical, parasitics, slack, corners, equiv, rtl,
         macros, power, exceptions, constrained, clocks, sdc, routing,
         mutants, goals
   FAIL  ir       drop/VDD: 93.963 % (at most 3), 658 mV at
                  u_decimator.g_lane[3].u_lane.ring_first[15][9] (9.909, 24.57)
   FAIL  drc      rule/M7.W.2: 10086 of 'Max. horizontal width of M7 : 640nm'
                  at (52.11, 117.72) ... stock blocks have none
   FAIL  gatesim  final/test=resets: no verdict after 20 minutes
   ERROR record   runs/signoff.csv has no row for prach
   SIGNOFF FAIL prach (not signed off): 25 passed; failed: gatesim, ir, drc, record

Power at the workload was 132.8 mW, 84.5 mW of it in the memories. The
drop was not spread over the die: the average was 6.5 mV, and the nodes
below 0.60 V lay on six rails 21.6 um apart, the pitch of the M8 straps.
Each M8 strap lies over a rail of its own net. The grid joined the two with
one four-cut stack for the whole width (at x = 172.37 um on the rail at
y = 2.97 um) and left out the rail's stacks to M9, which the strap covers,
so the far end of the rail saw 0.042 V. The M7 markers stood on the stacks
from the rails to M9, whose seven cuts a row make M7 pads 0.74 um wide. The
reset test is the longest of the bench, and on the final netlist with its
tree and hold buffers no start reached a verdict within the time-out. The
fixes are in flow-07.
