Flow 03: first routes
=====================

The first layouts past the clock tree were taken to GDS in ``build/route``
with the stock global and detailed router settings. Four faults stopped or
marred them, each found in the router's log and fixed in the floorplan or a
hook before the next run.

No access to the memory pins
----------------------------

Global route stopped at pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_detector.u_profile.u_profile.u_macro/rd_out[0] (fakeram_256x128).
   3284 pins have none (fakeram_256x128/addr_in[0] FN: 5, fakeram_256x128/addr_in[0] N: 6, ...

Every memory pin is a 24 nm square on M4 whose centre lies on the M4 track
grid (offset 0.012 um, pitch 0.048 um) only when the macro's origin is a
multiple of 0.048 um. The macro script snapped y to the 0.27 um rows, so the
north row at y = 128.76 um put every pin between two tracks. The macros now
snap to the M4 pitch in y (128.448 um for the row), which leaves the row
0.042 um below the core edge.

Spacing at the backs of the memory pairs
----------------------------------------

The first complete route ended with 113 markers, all of them M4 spacing in
the slot between the backs of two banks:

.. code-block:: text

   Violations left: 113 Metal Spacing on M4.
     3 at ( 119.75 128.45 ) - ( 119.82 212.45 ): pins or wires hemmed in by obstructions or supply wires

The script advanced x by each width rounded up to whole sites, so
neighbouring pairs stood 0.020 um apart and their M4 obstructions broke the
spacing rule. With the exact width the gap became 0.034 um, because x was
taken before the site snap, and six markers remained on M1 to M4 at the
same backs. The next pair now starts at the placed bank's right edge, so the
backs touch.

Markers near the south pins
---------------------------

With the backs closed, three markers were left on M2 beside a scan flop at
(252.31, 5.98), where many nets run to the south pins:

.. code-block:: text

   Violations left: 2 Lef58EolKeepOut on M2, 1 Lef58SpacingEndOfLine on M2.
     3 at ( 252.31 5.98 ) - ( 252.34 5.99 ): more nets than tracks

A hook after detailed routing now takes the wires off every net with a pin
within 2 um of a marker and routes them again, for up to three rounds with
their own seeds, and from the second round moves the cells under a marker
to the nearest free sites in their row. Rerouting alone did not clear this
case (121 nets, the same 3 markers in each round). The next layout, with a
different tree, routed with no marker, so the cell move is not yet tried on
a real case.

Global route
------------

Global route ends without ``-allow_congestion``, and the router reports no
part of the die above its capacity. Its summary still lists gcell edges at
one track over the adjusted capacity, scattered over the core with a small
group under the backs of the first two pairs. Keeping back less of M2 and
M3 (a seventh in place of a quarter) did not change that count, and the
detailed router closes around these edges.

.. list-table::
   :header-rows: 1

   * - Layout
     - Edges listed over
     - Router markers
     - Wire (um)
   * - Pins between tracks
     - not routed
     - not routed
     -
   * - Backs 0.020 um apart
     - 149
     - 113
     - 785,571
   * - Backs 0.034 um apart, M2 and M3 at a seventh
     - 153
     - 6
     - 783,417
   * - Backs touching
     - not kept
     - 3
     - 783,289
   * - New tree, reroute hook
     - 146
     - 0
     - 785,402

The whole flow from synthesis to GDS takes about seven minutes with six
threads. DRC, LVS and sign-off timing were not run on these layouts; the
sign-off run follows in the next record.
