Flow 02: memory clocks on the register tree
===========================================

The first clock trees were built on the RTL with clock gates, at
DECIM_MULTIPLIERS 6, with the memories' clock pins taken off their nets
before the tree and hung on it afterwards, each through a buffer in its pin
channel. This is the run that covers finding R11 of the design review: it
reports the slew at every memory clock pin and the store read path. All
figures are at the slow corner.

First tree
----------

The hook looked for the tree net that drives the registers which capture
each memory's read data, and hung the memory one level above it. Walking up
from those registers stopped at the first clock gate, so for the three
transform delay lines, whose registers sit behind the engine's gate, no tree
net was found and the hook fell back to the clock port's own net:

.. code-block:: text

   macro_clocks: u_transform.u_butterfly_512...u_macro/clk has no register on its data, so it hangs on clk
   worst slews:
      763.7  macro_clock_buffer_13/A
      553.5  clkbuf_0_clk/A

The long wire from the west clock pin to the east column loaded the port, so
the whole tree started 165 ps late, and the store banks arrived 45 to 70 ps
after their capture registers.

The walk now crosses clock gates, and the hook steps each memory up or down
its chain until it arrives within 10 ps of the mean of its capture
registers. The second tree left the delay lines 97 ps early even at the
capture leaf, because the gate in front of their registers adds that much.
It also showed ``rst_n`` to ``sample_tready`` at -159.8 ps: the reset's
input delay counted from the tree's mean arrival (379 ps), which the bound of
one period on the reset then had to absorb. The reset inputs now count from
the clock edge, as the bound intends.

Fix
---

Below the capture leaf, each further level adds one buffer in series beside
the memory's pin, so a memory can match registers behind a gate. A BUFx12f
tap buffer beside the chosen net's driver drives the long wire into the
channel, and the memories are balanced again after the timing repair, which
moves the tree.

.. list-table::
   :header-rows: 1

   * - Tree
     - Memory offset from capture mean (ps)
     - Worst slew on the tree (ps)
     - Register insertion delay (ps)
     - Setup after repair (ps)
   * - First
     - -56.2 to +69.5
     - 763.7
     - 548.5 to 587.6
     - not repaired further
   * - Second, walk across gates
     - -99.6 to +6.5
     - 346.1
     - 345.1 to 437.2
     - -159.8 (``rst_n``)
   * - Third, delay buffers and tap
     - -27.7 to +44.1
     - 216.9
     - 332.9 to 360.4
     - +2.9
   * - Third, routed and extracted
     - -32.7 to +9.5
     - 153.6
     - 302.2 to 349.1
     - +15.8

Memory clock pins and the store read path
-----------------------------------------

Routed and extracted, the slew at the 15 memory clock pins is 35.7 to
39.0 ps at SS and 17.7 to 27.2 ps at TT, against the 60 ps limit at
typical. The worst store read path at SS:

.. code-block:: text

   macro_clock_tap_9/Y (BUFx12f_ASAP7_75t_L)                  248.7
   macro_clock_buffer_9/Y (BUFx8_ASAP7_75t_L)                 342.2
   u_store.g_store_bank[6].u_bank.u_macro/clk                 344.6
   u_store.g_store_bank[6].u_bank.u_macro/rd_out[96]          584.4
   u_store.read_data[0]$_DFF_P_/D                            1038.2
   slack (MET)                                                130.5

The macro's clock-to-output with its 10% derate is 239.8 ps, and the bank
and lane select take 453.8 ps of the 530 ps that the budget leaves. The
timing repair after the tree added 11,870 hold buffers, most of them on scan
paths at the fast corner with the 15 ps margin.

Not checked here
----------------

The slew at the input of the channel buffers is 153.6 ps at SS, within the
library's 320 ps but above the tree's other pins, and the engine's clock
gate sees 80.6 ps at its clock pin at TT. The sign-off run judges both.
