Project checks
==============

The sign-off command judges timing, layout, power, the testbench and
equivalence, but some targets of the ``prach`` block are outside its reach.
A few short scripts of the project cover them. They run after the sign-off
command in ``make signoff``, and you can run them on their own with::

   make own-checks

After them ``make signoff`` runs the known-data check on the final netlist
and the power breakdown, which :doc:`verification` describes.

Each check prints its progress and ends with a line that holds ``PASS`` or
``FAIL``. A check that cannot run, for example because an input file is
missing or the simulator stops with an error, fails. The checks write into
``build/checks``.

By default the checks read the routed design: the DEF and GDS that the
sign-off configuration names in the layout's build folder (``BUILD``,
``build/flow`` unless you set it), and the netlist ``prach.v`` beside the
DEF. To run them on another layout, set ``FINAL_DEF``, ``FINAL_NETLIST``
and ``FINAL_GDS`` on the make command line, for example to the placed files
in ``build/flow/results/place``. ``final-pin-table`` reads the abstract that
``pin-order`` writes into ``build/checks/pins``, so run ``pin-order`` first
when you run it alone.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 16 40 24 20

   * - Target
     - What the design is held to
     - Figure printed
     - Spoiled input of the demonstration
   * - ``scan-shift``
     - Every one of the 12 chains shifts a pattern from ``scan_in`` to
       ``scan_out`` with the length traced in the netlist
     - Traced length, cycles until the marker, bits checked, bits wrong or
       unknown, for each chain
     - One flop's scan enable tied low
   * - ``reset-state``
     - No control output is unknown after both resets of minimum length
     - Cycles checked on each clock, cycles with an unknown output
     - The first stage of the ``clk`` reset synchronizer cut from ``rst_n``
   * - ``store-latency``
     - Every point of a store or accumulator pass is on ``read_data`` exactly
       three cycles after the pass request
     - Passes, points, lowest and highest latency in cycles
     - A 256x128 bank model whose read takes one more cycle
   * - ``final-targets``
     - Utilization, outline, SLVT share and the supply mesh layers
     - Each figure against its target
     - A square die, and every RVT cell made SLVT
   * - ``final-layout``
     - Macro placement, keep-outs, the south pin order, routing layers and
       chains, and every flop but the synchronizers' on a chain, by the
       placed-layout check of the flow
     - As the placed-layout check
     - Shown by ``check-layout-demo``
   * - ``final-withdrawn``
     - No 256x256 memory named in the netlist or the GDS
     - Files checked and withdrawn names found
     - Shown by ``check-withdrawn-demo``
   * - ``pin-order``
     - The abstract's south pins and the GDS pin labels stand west to east
       in the fabric's order of :doc:`interface`
     - Pin count, first and last x and layer, for each view
     - Two neighbouring south pins of the abstract swapped
   * - ``final-pin-table``
     - The abstract's outline and pins, and the GDS die, pin shapes and
       labels, equal to release 1.2's (``flow/pins.csv``) to 1 nm
     - Outline, pins and rectangles of the table and of each view, and the
       first five differing pins
     - ``report_tlast`` moved 1 nm east in the abstract, and the label of
       ``clk`` moved 0.2 um east, off its pin, in the GDS
       (``pin-table-demo``, on the hand-off views)
   * - ``gate-enables``
     - Every clock gate's test enable comes from ``scan_en`` through
       buffers and inverter pairs
     - Clock gates found, the first ten that fail, and the count that fail
     - The last clock gate's test enable tied low

Run ``make own-checks-demo`` to see each check with a spoiled input fail on
its spoiled input. A demonstration passes only when its check fails with the
expected ``FAIL`` line, and it also fails when the spoiling edit did not
change the input.

Scan shift
----------

``checks/scan_chains.py`` traces each chain in the netlist, from the
``scan_in`` port through buffers and inverters to the ``SI`` pin of a scan
flop, then from that flop's ``QN`` to the next, until it reaches the
``scan_out`` port. It fails where a chain forks, stops, loops or holds a
flop other than a rising-edge scan flop. The ASAP7 scan flop has only an
inverting output, so the tracer also counts whether the chain inverts.

The testbench ``checks/scan_shift_tb.sv`` then simulates the netlist in four
states from an unknown start, with ``scan_en`` and ``test_mode`` high and
both clocks at 100 MHz. The same pattern enters every chain: 16 zeros, a
single one as a marker, 15 zeros and then ``0011`` repeated. Each output is
sampled in the middle of the cycle. A chain passes when the marker arrives
after exactly the traced number of cycles and every bit from then on equals
the input bit of that many cycles before, inverted where the chain inverts.
At least 160 bits pass through every flop of every chain. Chain 11 is the
``reg_clk`` chain and chains 0 to 10 are the ``clk`` chains.

Clock gate test enables
-----------------------

``checks/gate_enables.py`` follows the ``SE`` pin of every ICG cell in the
final netlist back through buffers and inverters. A gate passes when the
path reaches the ``scan_en`` port through an even number of inverters, and
the check fails when any gate does not. Synthesis ties the test enable of
every gate that it infers low, and the scan swap after the floorplan moves
each one to ``scan_en``. The check therefore fails on the synthesized
netlist, with 378 of its 390 gates, and must pass from the floorplan on. A
gate left tied low stops its registers in shift whenever its functional
enable is low. The scan shift check then loses bits on the chains through
it, and this check names the gate.

Reset state
-----------

The testbench ``checks/reset_tb.sv`` simulates the netlist in four states.
Every flop and both reset inputs start unknown, and both clocks run at
their functional rates. ``rst_n`` is then held low for 16 ``clk`` cycles and
``reg_rst_n`` for 4 ``reg_clk`` cycles, the minimum lengths of the
interface specification (section Resets). From the third rising edge after
each release, ``sample_tready``, ``report_tvalid`` and ``report_tlast`` are
checked in every ``clk`` cycle and ``reg_ack`` in every ``reg_clk`` cycle,
for about 3,600 and 320 cycles. The check also needs the one abort beat
that follows the ``clk`` reset and one acknowledge of a read of ``ID``, so
that each output changes at least once while it is watched.

Store read latency
------------------

The testbench ``checks/store_latency_tb.sv`` runs ``prach_store`` and
``prach_accumulator`` at RTL with the bank model of ``macros/``. It fills
all ten banks with words that name their bank, word and lane, then offers a
forward and an inverse pass of every stream of both memories, 32 passes in
all. The latency of point n is the number of cycles from the cycle in which
``pass_valid`` and ``pass_ready`` are both high to the cycle in which that
point's word is on ``read_data``, less n. Every point must have a latency of
three cycles, with ``read_valid`` high and ``read_index`` equal to n. This
measures the address register, the macro read and the data register behind
the bank and lane select, as the memory chapter gives them.

Layout targets
--------------

``checks/targets.tcl`` reads the final DEF and checks the targets below.
The flow's placed-layout check, run again on the final DEF by
``final-layout``, covers the macro placement, keep-outs, pin sides, the
south pin order of the interface specification (section Ports), the signal
layers of the flow settings, the absence of supply straps on M3 to M7, and
the chain structure. The sign-off command itself holds signal wires to M7
and supply wires to M9.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Rule
   * - Utilization
     - Area of cells, taps and macros over the core area, without filler
       and decap cells, reported. RTL freeze fixed the outline for 53% of
       the placed design, and the placed-layout check fails a placement
       that fills more than 55%. Later releases keep the frozen outline and
       may fill less of it (release 1.3's placement takes 49.6%). The clock
       tree and the hold buffers come on top, so the final figure is
       reported and not held to 53%.
   * - Outline
     - Die width and height equal to the frozen outline of
       ``flow/outline.mk``, and width over height within 1% of 1.6, so the
       long edge is south
   * - SLVT share
     - SLVT cells at most 25% of all cells, without taps, filler and decap
       cells and macros
   * - Supply mesh
     - ``VDD`` and ``VSS`` each have straps longer than 10 um on both M8
       and M9

Pin table
---------

Release 1.3 keeps release 1.2's footprint, so its abstract and GDS must
carry exactly the same outline and pins. ``flow/pins.csv`` holds them as
release 1.2's abstract (commit 97f2b7a) gives them: the macro name and size
in a comment line, then one row for each pin rectangle with the pin's name,
direction and layer, 442 pins in 692 rows. ``flow/pin_table.py`` writes the
table from an abstract. You write it again only for a release that is
meant to change its pins::

   python3 flow/pin_table.py --lef LEF --release "1.2 (commit 97f2b7a)" --output flow/pins.csv

``checks/pin_table.py`` compares an abstract and a GDS with the table,
exact to 1 nm:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Rule
   * - Abstract
     - Macro name and size equal. The same pins, each with the same
       direction and the same set of rectangles on the same layers
   * - GDS
     - One top cell named as the macro, and a die outline from the origin
       to the table's size. The pin shapes on the metal pin layers are
       exactly the table's rectangles. Every pin has a label, every label
       names a pin of the table, and each stands on one of its pin's
       rectangles on the same layer

The same script runs in three places. ``final-pin-table`` checks the
final layout among the own checks. ``make handoff`` runs ``pin-table`` on
the hand-off views, and you can point ``pin-table`` at other views with
``LEF=FILE`` and ``GDS=FILE``. ``pin-table-demo`` spoils copies of the
same views. The check passes on the abstracts and GDS of releases 1.1 and
1.2.

Clock slew
----------

The constraints set no slew limit on clock paths (no ``set_max_transition
-clock_path`` in ``constraints/``), so the project has no check of clock
slew. The sign-off command's slew check applies to every pin. If such a
limit is added, a check that reads the slew at every pin of the clock tree
at each corner and mode must be added with it.

Results
-------

``make signoff`` runs every check on the final layout after the sign-off
command. Runs flow-09 and rel-13 (release 1.1) and eco-02 (release 1.2)
passed every check that stood at their commits, and their records give the
``PASS`` lines. The figures below were last written down in full for run
flow-07b, an earlier layout of the frozen RTL, where every check of that
time passed and each demonstration failed on its spoiled input. The two
newer checks were tried on the layouts named. Release 1.3's figures come
from its sign-off run (``runs/power-02``).

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Check
     - Layout
     - Figure
   * - ``scan-shift``
     - flow-07b
     - Chains 0 to 10 of 2,690 flops, chain 11 of 1,194, 30,784 in all.
       Every marker after its traced length, no bit wrong or unknown
   * - ``reset-state``
     - flow-07b
     - 3,635 ``clk`` cycles and 322 ``reg_clk`` cycles checked, none
       unknown
   * - ``store-latency``
     - RTL
     - 32 passes, 20,480 points, every one after 3 cycles
   * - ``final-targets``
     - flow-07b
     - Utilization 54.87% (39,441 um2 in 71,875 um2), outline 344.736 by
       215.460 um as frozen (1.600), SLVT 5.0%, 114 ``VDD`` and 120 ``VSS``
       straps on M8 and 63 of each on M9
   * - ``final-layout``
     - flow-07b
     - Every item met
   * - ``final-withdrawn``
     - flow-07b
     - No withdrawn shape in the netlist or the GDS
   * - ``final-pin-table``
     - Releases 1.1 and 1.2
     - Passes on both releases' abstracts and GDS. ``pin-table-demo``
       fails on both spoiled views
   * - ``gate-enables``
     - Release 1.2, and release 1.3's first trial layout
     - Passes on both (12 gates in release 1.2, 390 in the trial layout,
       where the scan swap moved 378). Fails on release 1.3's synthesized
       netlist (378 of 390 gates) and in ``gate-enables-demo``
