Rebank of the occasion memories
===============================

The memory release that the block is built on withdraws the 256x256 SRAM.
The occasion store is therefore eight fakeram_256x128 banks, one for each
stream, and the NR accumulator is two, where the old plan had four
fakeram7_256x256 banks and one. The profile and the three delay lines are
unchanged. The old plan was never synthesized or laid out, so every figure
of it on this page is an estimate. The read-path figures come from the
layout of the whole sign-off run flow-08 (commit 6b3d847), and the
floorplan figures from a rebuild of commit f97c1ad, whose memory row is the
same. Both are at the slow corner (SS, 0.63 V, 100 C) with extracted
parasitics, and both have the frozen RTL.

Macro count and area
--------------------

Sizes are taken from the LEF abstracts of the installed ASAP7 platform. The
technology set-up script leaves every 256x256 view out of the build-time
copy of the platform, so the 256x256 size was read from the installed
``lef/fakeram7_256x256.lef`` (33.250 um by 84.000 um). Every other size is
the same in the installed platform and in the copy.

.. list-table::
   :header-rows: 1

   * - Memory
     - Old plan
     - Rebank
     - Size each (um)
     - Area, old plan (um2)
     - Area, rebank (um2)
   * - Occasion store
     - 4 x 256x256
     - 8 x 256x128
     - 33.250 x 84.000, 16.720 x 84.000
     - 11,172.0
     - 11,235.8
   * - NR accumulator
     - 1 x 256x256
     - 2 x 256x128
     - as above
     - 2,793.0
     - 2,809.0
   * - Profile
     - 1 x 256x128
     - 1 x 256x128
     - 16.720 x 84.000
     - 1,404.5
     - 1,404.5
   * - Delay lines
     - 256x64, 128x64, 64x64
     - the same
     - 16.720 x 42.000, 16.720 x 21.600, 8.360 x 28.000
     - 1,297.5
     - 1,297.5
   * - Block
     - 9 macros
     - 14 macros
     -
     - 16,667.0
     - 16,746.8

The ten banks take 79.8 um2 more than the five (0.6%), because two
256x128 banks are 0.19 um wider than one 256x256. Both macros have the
same clock-to-output in their Liberty views (218 ps at every corner), and
both are typical-only views.

Floorplan cost
--------------

The banks and the profile stand in one row along the north edge of the
frozen core, which is 340.416 um wide. The banks are in facing pairs, and
each pair shares a pin channel with soft blockage. The profile faces a
channel of its own. Every macro has a hard halo of 1.08 um at its sides and
0.54 um below. The old plan's column is an estimate for the same rules in
the same outline, with the last store bank and the profile sharing a
channel.

.. list-table::
   :header-rows: 1

   * - Item
     - Old plan (estimate)
     - Rebank
   * - Macros in the row, on the site grid
     - 6, 183.1 um
     - 11, 184.1 um
   * - Pin channels
     - 3 of 52.4 um
     - 6 of 26.028 um
   * - Soft blockage in the channels
     - 12,669 um2
     - 12,029.5 um2 (23.868 um x 84.0 um each)
   * - Halo area outside the macros in the row
     - 655 um2
     - 1,203.7 um2
   * - Bank pin edges and clock pins
     - 5
     - 10
   * - Address, write enable and chip enable pins of the banks
     - 50
     - 100
   * - Read data and write data pins of the banks
     - 1,280 each
     - 1,280 each

The row is nearly as long as before, so the channel area barely changes.
The rebank costs about 550 um2 more halo, twice as many channels at half the
width, five more clock pins that each need a buffer in its channel, and
twice the address and enable pins. The 26.028 um channels are wider than
the 15 um that the specification first estimated, because the frozen
outline is wider than that estimate. In the final layout the six channels
hold 303 cells, most of them AND-OR gates and inverters beside the macro
pins.

Read path
---------

A store read still takes three cycles: the address register, the macro
read, and the data register. The bank and lane select lies between the
macro outputs and the data register, in the cycle of the macro read. It is
one AND-OR over one-hot terms for each of the 32 data bits, and the terms
are decoded and registered a cycle ahead. The rebank has 43 terms (ten
banks of four lanes, and three lanes of the word register that accumulator
forward passes read from). The old plan would have had 40 (a 4:1 store
bank select and the one accumulator bank, each with an 8:1 lane select over
a 256-bit word). With AND-OR gates of three terms and OR gates of five
inputs, 40 terms need one AND-OR level and at least two OR levels, as 43
do, so the old select would have had the same depth.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Old plan (estimate)
     - Rebank
   * - Worst read path slack, macro to data register
     - about the same, with the same select depth and a row of read pins
       10% shorter
     - +97.3 ps, accumulator bank 0 (``rd_out[116]`` to ``read_data[20]``)
   * - Read path slack over the banks
     -
     - +97.3 ps to +219.0 ps
   * - Logic levels and buffers on the worst path
     - 4 levels
     - 4 levels (AO32, OR4, OR4, OR3) and 1 buffer
   * - Routed wire of the nets on the worst path
     - about 300 um, to the farthest bank
     - 332.7 um
   * - Read pins along the row
     - x = 35.4 um to 273.3 um
     - x = 18.9 um to 282.7 um
   * - Worst path, address or enable register to a bank
     - about +240 ps, each address bit driving five banks instead of ten
     - +239.7 ps, ``read_enable_q[2]`` to store bank 2 ``addr_in[5]``

The worst read path spends its period as follows. The macro's
clock-to-output and every slack above rest on the typical-only memory
view, so they are estimates too.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget (ps)
     - Worst read path (ps)
   * - Period
     - 904.2
     - 904.2
   * - Setup uncertainty
     - 27
     - 27.0
   * - Macro clock-to-output with 10% derate
     - 240
     - 239.8
   * - Data register setup and clock skew
     - about 70
     - 45.5 (17.5 setup, 28.0 skew after pessimism removal)
   * - Wires, bank select and lane select
     - about 530
     - 494.6
   * - Slack
     -
     - 97.3

The routed wire counts every net that the path drives, branches to other
loads included. The old-plan wires are scaled from the rebank's by the
positions of the read pins, since its row would have spread them over
238 um against 264 um now. The read path is not the block's worst path,
which has +33.0 ps at SS in the same layout by the same report. The
signed-off layout of run flow-09 (commit cdca9fc), with the same memory row,
gives +114.7 ps on the worst read path (store bank 7, ``rd_out[17]`` to
``read_data[17]``) and +202.8 ps from the address registers to a bank, by the
same report. You can refresh these figures
on a finished layout with ``make read-path``, which writes them into
``results/final/read_path.rpt`` of the build folder.

Release change results
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Result
     - Run
   * - No withdrawn shape, ``make check-withdrawn``
     - no 256x256 name in the synthesized netlist or the GDS
     - 2 files checked, 0 withdrawn shapes found
     - rebuild of the layout of commit f97c1ad
   * - No withdrawn shape, ``make final-withdrawn``
     - the same in the final netlist and the GDS
     - PASS
     - rebuild of the layout of commit f97c1ad, and flow-07b
   * - Store read latency, ``make store-latency``
     - every point exactly 3 cycles after its request
     - 32 passes, 20,480 points, 3 to 3 cycles, PASS
     - RTL of commit f97c1ad
   * - LTE report latency, 16 roots
     - at most 150,000 cycles
     - 142,349 cycles
     - bench ``workload`` run in sign-off run flow-07b
   * - NR report latency, 8 roots
     - at most 25,000 cycles
     - 19,356 cycles
     - bench ``workload`` run in sign-off run flow-07b

The report latencies are the figures that run flow-07b recorded (run record
Flow 07, Results). The RTL has not changed since the freeze, so they hold
for commit f97c1ad. The bench was not run again for this page, and the old
plan's latencies were never measured. The specification fixed the
three-cycle read against the old plan and the rebank keeps it, so the
latency budget of both reports is unchanged.
