Flow 09: the register file on the supply mesh
=============================================

Run flow-08 missed the static drop on ``VDD`` alone: 3.13% (21.9 mV) at
the register file of the 128-point delay line, against 3% a rail. Its
electrical check also failed on the port buffer of ``sample_tvalid``, whose
fix (commits 0d5363a and 6128d4e) came after it. This record traces the
remaining drop, fixes it in the floorplan, and gives the whole run that
judges both fixes.

Cause
-----

The sign-off's ``ir/VDD.current.csv`` of flow-08 gives the current in every
segment of the grid. The drop analysis feeds the register file at one node
on each of its M4 supply stripes, at the stripe's middle (x = 330.016 um),
and ties those nodes together. From there the 10.8 mA of the memory went
through 28 stacks only:

.. list-table::
   :header-rows: 1

   * - ``VDD`` stripes (18 in all)
     - Connection
     - Current a stack
   * - 8
     - A stack to each of the three ``VDD`` straps of M9 that cross them,
       1.2 to 3.8 um from the feed node along 0.096 um M4 (5.1 ohm/um)
     - 0.27 to 0.45 mA
   * - 4
     - Under a ``VDD`` strap of M8: one array of four cuts to it, at the
       middle
     - 0.57 to 0.69 mA
   * - 6
     - Within 0.3 um of a ``VSS`` strap of M8, or partly under a ``VDD``
       one: no stack
     - none

Every stack from a memory stripe has a single V5 cut (11.8 ohm, of about
20 ohm for the stack), because the pad that the four V4 cuts leave on M5
has no room for a second. ``flow/ir_path.py`` on the same files put 7.8 mV
of the worst path in the M4 stripe, 11.3 mV in the stack and 9.7 mV in the
M8 and M9 mesh. The middle of the register file lay under a ``VSS`` strap
of M9, which is why every ``VDD`` stack stood away from the feed node.

Fix
---

Three trials on the synthesized netlist of the frozen RTL, each taken to a
routed GDS in its own build folder, changed only the place of the register
file. They were judged by the drop estimate of flow-08 (OpenROAD's
``analyze_power_grid`` with the sign-off's sheet and cut resistances, the
instance powers of flow-08's power check and the same feed points), which
gave 3.14% on the flow-08 layout against the sign-off's 3.13%.

.. list-table::
   :header-rows: 1

   * - Trial
     - Register file
     - ``VDD`` stripes with three stacks
     - ``VDD`` drop
     - ``VSS`` drop
   * - flow-08 (sign-off)
     - Bottom of the column, (325.836, 34.416)
     - 8
     - 3.13%
     - 1.52%
   * - swap
     - Above the 256-point delay line, centred on the ``VDD`` bump row at
       y = 70.2 um
     - not counted
     - 3.18%
     - 1.95%
   * - align
     - Bottom of the column, centred on a ``VDD`` strap of M9
       (327.348, 34.416)
     - 8
     - 3.01%
     - 1.57%
   * - align2
     - The same, lowered by 0.288 um to (327.348, 34.128)
     - 13
     - 2.51%
     - 1.11%

Moving the register file under a bump row gained nothing, because most of
the drop lies in its own stripes and stacks, not in the mesh between it and
the bumps. Centring it on a ``VDD`` strap of M9 puts a stack at each feed
node. Lowering it to where 13 of its 18 ``VDD`` stripes lie at least 0.3 um
from every M8 strap centre gives 39 stacks to M9 instead of 24.
``flow/macros.tcl`` now does both for the register file, by query of the
memory's supply pins and the pitch of the M8 and M9 straps, and prints the
number of clear stripes. The column's other two memories stay where they
were.

Whole run
---------

Flow-09 is ``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``
from a clean build on commit cdca9fc, which carries the register file's new
place and the port-buffer fix, with ``signoff/pending`` emptied. It ended in
SIGNOFF PASS after 95 minutes of checks, and the project's own checks
passed on the same layout (``make own-checks``, run by ``make signoff``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1426 s
   PASS  slack        36 of 36 items passed, 1440 s
   PASS  power        4 of 4 items passed, 4265 s
   PASS  ir           2 of 2 items passed, 5174 s
           note: static, with ideal supplies: VDD at the 480 points of power.sources; VSS at the 504 points of power.sources
   PASS  drc          3 of 3 items passed, 5464 s
           note: the deck ran on 154 of the die's 770 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 5512 s
   PASS  routing      6 of 6 items passed, 5701 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS prach: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   drop/VDD 2.5183 % (at most 3), 17.6 mV at u_transform.g_pair[0].u_first.g_memory.u_delay.g_128.u_sram.u_macro (331.528, 48.048)
   drop/VSS 1.107 % (at most 3), 7.75 mV at u_transform.g_pair[0].u_first.g_memory.u_delay.g_128.u_sram.u_macro (331.528, 48.048)
   port_buffers 0 ports meet logic with no buffer or pad between

   scan shift: PASS 12 chains
   reset: PASS no unknown control output after reset
   store latency: PASS every point 3 cycles after its request
   targets: PASS every target met
   pin order: PASS
   own checks: PASS

The sign-off's drop equals the estimate of trial align2 (2.51% and 1.11%).

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-08
     - flow-09
   * - Setup, func SS
     - +40.2 ps
     - +20.0 ps (``u_farrow.mu[0]`` to the interpolator's multiplier)
   * - Hold, func FF and shift FF
     - +8.6 ps and +6.6 ps
     - +5.4 ps and +3.4 ps (a scan link, ``u_detector.u_scan.entries[1][20]``
       to ``u_scheduler.job[1][26]/SI``)
   * - Cells in the final layout
     - 132,221
     - 130,808
   * - Hold buffers
     - 4,261
     - 4,249
   * - SLVT share
     - 5.2%
     - 4.2%
   * - Power at the workload
     - 131.4 mW
     - 132.2 mW
   * - Drop, ``VDD`` and ``VSS``
     - 3.13% and 1.52%
     - 2.52% (17.6 mV) and 1.11% (7.8 mV)
   * - Port buffers
     - ``sample_tvalid`` unbuffered
     - every port buffered
   * - Worst store read path, SS
     - +97.3 ps
     - +114.7 ps
   * - Router markers, DRC
     - 0, 0 (154 of 770 windows)
     - 0, 0 (154 of 770 windows)

Setup lost 20 ps against flow-08 and hold 3 ps, both still met. The worst
setup path is now the interpolator's multiplier, which flow-08 met with
more margin; the run did not separate how much of the change comes from
the kept port buffers, which change timing-driven global placement, and
how much from the register file's move. Nothing was traded for area.

CI placement
------------

``.ci/run`` on a clean checkout of commit 0eecdfa passed every step, with
placed slack at -54.5 ps and TNS -559.7 ps with ideal clocks (``make
timing``), against -27.6 ps in the CI trial of the port-buffer fix and
+6.4 ps at release 1.0. Of its 22 failing ends, 10 start at one register
of the detector's noise divider (``u_detector.u_noise.divisor_2[6]`` to
``remainder[4][*]``, the worst at -54.5 ps), 6 in the root multiplier of
``prach_zc`` (down to -27.1 ps), 3 at the scan's read pointer, 2 at
``scan_in`` ports and 1 in the store's write-back. These close after the tree: the routed
layout's worst path is elsewhere, at +20.0 ps. The figure is 6.0% of the
period, against the 5% asked, and is left open.

Second DRC draw
---------------

``signoff run signoff/prach.toml -D build=build/flow --only drc --seed 2``
on the flow-09 layout drew another 154 windows and passed in 1,535 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1535 s
           note: the deck ran on 154 of the die's 770 windows; --seed draws others
           note: 338630 markers lie in 20 rules that stock blocks break too, and are not judged

Release run
-----------

``signoff run signoff/prach.toml -D build=build/flow --release`` on the
same layout, without ``--record``, applied the release bars and compared
its figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not checked
-----------

DRC ran on the 154 windows of the whole run and on 154 of a second draw,
which may share some of them, so at most 308 of the 770 windows are
checked. The
timing of trials swap, align and align2 was not run, and their drop figures
are estimates until flow-09, which confirms align2's.
