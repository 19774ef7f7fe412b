Flow 04: first sign-off run
===========================

The first routed layout with the memory clocks on the register tree was
frozen in ``build/route/frozen/a`` and signed off with two cores. An earlier
start on the same layout had failed every check that reads the netlist,
because a delay buffer and its output net had the same name:

.. code-block:: text

   ERROR rtl  error run: yosys exited with 1: final.v:533327: ERROR: Cannot add cell
   `\macro_clock_delay_11_0' because a signal with the same name was already created

The memory clock hook now names each net after its buffer with a
``_clock`` suffix.

Results
-------

.. code-block:: text

   PASS  lock, size, design, placement, grid, lvs, parasitics, corners, equiv, rtl
   FAIL  structure    fail unread_input: ... reg_addr[0], reg_addr[1]
   FAIL  crossings    fail reset/rst_n: rst_n reaches u_detector.u_accumulate_gate.u_icg.ENA,
                      which is no flip-flop ... and 1010 more
   FAIL  electrical   fail port_buffers: 3 ports meet logic with no buffer or pad between:
                      scan_out[2], scan_out[3], scan_out[4]
   FAIL  slack        fail hold/func/FF: -0.000773 ns, u_store.capture_data_q[80]$_DFFE_PP_/QN to
                      u_store.g_store_bank[2].u_bank.u_macro/wd_in[80]; 1 of 63085 endpoints miss
                      fail hold/shift/FF: -0.002773 ns, the same path

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup slack (ps)
     - Worst hold slack (ps)
   * - func
     - SS
     - 22.3
     - 28.0
   * - func
     - TT
     - 163.9
     - 19.6
   * - func
     - FF
     - 230.8
     - -0.8
   * - shift
     - SS
     - 4,383.3
     - 26.0
   * - shift
     - TT
     - 4,818.6
     - 17.6
   * - shift
     - FF
     - 5,061.3
     - -2.8

Causes and fixes
----------------

``reg_addr[1:0]`` are unread because registers are 32 bits wide at byte
addresses, as the interface specification states. They are listed under
``[[allow]]`` with that reason.

The scan outputs were stitched after global placement, where port buffering
had passed over them while tie cells drove them. Nine of the twelve got a
buffer from later repairs, three did not. The stitch now puts a buffer
beside each scan output and keeps it from the repairs.

The one hold miss is a store bank's write data at the fast corner, 18 ps
worse than the flow's estimate with its 15 ps margin. The margin is now
25 ps.

The reset crossing fails because synthesis builds the test-mode bypass of
each reset synchronizer as an OA222 with a consensus term. With
``test_mode`` held at 0 the bypass is logically cut, but ``rst_n`` still
reaches the clock gate enables and 1,010 more pins through the redundant
term, which case analysis cannot remove. Keeping the synchronizer's cells
apart in synthesis did not change the form. The select is now built from
kit cells in the RTL and kept through synthesis and layout, which the fifth
record checks.

Not finished
------------

The run was stopped after 58 minutes to sign off the fixed layout. DRC had
checked 4 of its 154 windows by then (only stock rule classes in those, such
as the via rules V2.M3.AUX.2 to V7.M8.AUX.2 under the grid), and routing,
clocks, power, drop, the bench, gate simulation, coverage and mutants had
not reported.
