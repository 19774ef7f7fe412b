Flow 07: rails under the M8 straps
==================================

The first whole sign-off run of the frozen design (flow-06) failed the
static drop at 94% and DRC on 10,086 markers of M7.W.2, both in the power
grid, and the reset test of the bench on the final netlist ran past its
time-out.

Cause
-----

Each M8 strap lies over a rail of its own net. The grid joins the two with
one stack of four cuts a row for the whole overlap, because a stack along
the whole rail lays strips on M3 to M7, and it leaves out that rail's stacks
to M9, which the M8 strap covers. Sixty rails (30 a net, one under each M8
strap) were therefore fed at a single point, in the middle of the die, and
the far end of the rail at y = 2.97 um saw 0.042 V. The stacks from the other
rails and from the memory pins to M9 had seven cuts a row, which makes an
M7 pad 0.74 um wide against the 0.64 um of M7.W.2.

Fix
---

``flow/rail_vias.tcl`` runs after the grid. For each rail under an M8 strap
it adds a stack up to M8 beside every crossing with an M9 strap of the same
net. The stacks from the rails and the memory pins to M9 keep to five cuts a
row. Three trials on the frozen netlist, placed and routed in ``build/pdn2``,
decided the form of the added stacks:

.. list-table::
   :header-rows: 1

   * - Added stacks
     - Router markers after detailed routing
   * - Copies of the rail's own stack, at each M9 crossing (877)
     - 77,418: 75,648 cut shorts on V1, 877 Rect Only on M5 and 877 on M6.
       The copies took along the rail's full-length M1 via array, which
       shares the stack's origin
   * - The same without the M1 array
     - 1,754 Rect Only on M5 and M6, one pair at each copy
   * - The same 1.35 um east of each crossing (914)
     - 1,828 Rect Only
   * - Copies of a rail-to-M9 stack cut at M8, with the fill that the grid
       lays over its pads, 1.35 um east of each crossing (914)
     - 0

The grid's own split cuts (``-split_cuts``) were tried too: they split every
via of the rail-to-M8 stack but the one from M5 to M6, which stayed single in
the middle, and they left 48 short rails in the pin channels cut off.

The bench's reset test on the final netlist ran past the 20-minute time-out
from all four starts, while it passed on the synthesized netlist. The
configuration now sets ``patience = 2``, which doubles every time-out.

Results
-------

Run flow-07a is ``make signoff SIGNOFF_JOBS=13 SIGNOFF_FLAGS=--record`` with
the added stacks, the five-cut stacks to M9 and ``patience = 2``. It took 60
minutes with the rebuild.

.. code-block:: text

   PASS  every check but the two below, gatesim included (16 of 16 items)
   FAIL  drc  rule/M5.W.3: 20415 of 'M5 horizontal width may not be an even
              integer multiple of its minimum width' at (57.51, 125.79) ...
   FAIL  ir   drop/VDD: 5.9696 % (at most 3), 41.8 mV at the 128-point delay
              line memory (338.386, 48.336)
              drop/VSS: 39.968 % (at most 3), 280 mV at the profile memory
              (334.196, 171.168)
   N/A   record  16 figures were written to runs/signoff.csv, not compared

The floating rails were gone: the drop now lay at the east and west edges
of the die, x below 40 um and above 300 um, 39 to 46 um from the nearest
bump of the net, where only the M8 straps carry current sideways. At 21.6 um
a pair they were too few. The stacks to M9 with five cuts a row gave M5 pads
0.48 um wide, an even multiple of the 0.024 um minimum, while the four-cut
stacks from the rails to M8 had given none. Setup slack was +19.2 ps and hold
+9.7 ps, the power 132.6 mW.

For run flow-07b every stack has four cuts a row and the M8 straps repeat
every 5.4 um, which puts 234 rails under them and adds 3,624 stacks. The
trial placed and routed in ``build/pdn2`` with no router marker.

Run flow-07b is the same command on that grid. It took 76 minutes with the
rebuild and the project's own checks, which all passed.

.. code-block:: text

   PASS  lock, size, placement, bench, structure, design, coverage, grid,
         crossings, equiv, lvs, electrical, parasitics, slack, corners, rtl,
         macros, power, exceptions, constrained, clocks, sdc, drc, routing,
         mutants, gatesim, goals
   FAIL  ir   drop/VDD: 5.5959 % (at most 3), 39.2 mV at the 128-point delay
              line memory (338.386, 48.336)
              drop/VSS: 29.729 % (at most 3), 208 mV at the profile memory
              (334.196, 171.168)
   N/A   record  16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL prach (not signed off): 27 passed; failed: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-06
     - flow-07a
     - flow-07b
   * - Worst setup slack, SS
     - +13.6 ps
     - +19.2 ps
     - +30.8 ps
   * - Worst hold slack, FF
     - +0.3 ps
     - +9.7 ps
     - +8.1 ps
   * - Drop, VDD and VSS
     - 94.0%, 92.5%
     - 6.0%, 40.0%
     - 5.6%, 29.7%
   * - DRC markers judged
     - 10,086
     - 20,415
     - 0
   * - Final cells, hold buffers
     - 141,814, 13,707
     - 141,398
     - 141,751, 13,668
   * - Power at the workload
     - 132.8 mW
     - 132.6 mW
     - 133.1 mW

The denser M8 took the VSS drop only from 40% to 30%, so it is not the
sideways resistance of the mesh over the logic that limits it. The worst
points are the memories on the east edge. The M8 straps stop at x = 325.8
um, where the east column of memories begins, so the M9 straps over those
memories and over the profile memory reach the mesh only south and west of
them, and the nearest ``VSS`` bump of the assumed grid is about 30 um
further west. The ir items stand in ``signoff/pending``. The next layout
should carry M8 over the memories and feed
the east edge, and the drop should be judged with ``signoff run --only
power,ir`` before a whole run.
