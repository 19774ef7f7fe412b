Flow 01: first placement of the full RTL
========================================

The first complete RTL was synthesized and placed with the flow unchanged.
Synthesis gave far more cells than the plan's 50,000 at every accepted lane
count:

.. list-table::
   :header-rows: 1

   * - DECIM_MULTIPLIERS
     - Cells
     - Registers
     - Area (um2, macros included)
   * - 6
     - 118,363
     - 30,683
     - 34,610
   * - 8
     - 125,686
     - 33,657
     - 36,090
   * - 12
     - 141,767
     - 39,605
     - 39,146

At 8 lanes the core is sized from 22,147 um2 of cells (flops at the area of
their scan twins), 16,747 um2 of macros and 371 um2 of taps, for 53% of
344.30 x 215.19 um. The pin channels of the north row are then 26.7 um wide
and the three delay-line memories fit in one column under the profile.

The swap kept seven synchronizers (16 flops) off the chains, and the 33,641
scan flops went on 11 chains of 2,950 flops on clk and one of 1,190 on
reg_clk. Placed timing at the slow corner with ideal clocks, scan, clock
gates, OCV and uncertainty:

.. code-block:: text

   worst slack max 19.4
   tns max 0.0
   worst slack min -3.3

SLVT cells are 6.4% of the placed cells. The layout check passed every
target. Hold is not repaired before the clock tree, and routing, DRC, the
early sign-off and equivalence were not run on this placement.
