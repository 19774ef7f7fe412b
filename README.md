# Nakusp-PRACH: PRACH detector for one 8T8R sector

`prach` detects LTE and NR random-access preambles for one sector of a 20 MHz
FDD carrier that the two technologies share. It takes eight antenna streams at
30.72 Msps on a 256-bit AXI4-Stream port, moves the LTE and NR PRACH
allocations to DC, decimates and resamples them, transforms each occasion and
correlates it against up to 16 LTE or 8 NR Zadoff-Chu roots. Each root's
detections leave on a 64-bit report stream with their timing advance and
power. The block is flat, on ASAP7, clocked at 1,105.92 MHz, with 14 SRAM
macros on the memory release without the 256x256 instance.

![Routed layout: memory row along the north edge, delay-line column at the east edge, sample and report pins on the south edge](doc/images/layout.png)

The specification is [doc/specification.rst](doc/specification.rst), with the
ports and registers in [doc/interface.rst](doc/interface.rst) and the review
of the plan in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures come from the runs named in the last column, on the commit named
under State. Run records are in [runs/](runs/).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` | 1,105.92 MHz (904.22 ps), SS 0.63 V 100 C, 27 ps setup uncertainty, 5% OCV | worst setup slack +30.8 ps routed (func, SS); +15.8 ps after the tree in the flow's estimate; -85.1 ps placed with ideal clocks | sign-off, flow-07b; flow log; CI placement (ci-place-07) |
| Hold | 8 ps uncertainty, FF too | worst hold slack +8.1 ps (shift, FF; +10.1 ps in func) | sign-off, flow-07b |
| Clock `reg_clk` | 100 MHz, asynchronous | met in both modes | sign-off, flow-07b |
| Scan shift | 100 MHz on both clocks, 12 chains | 12 chains, 30,784 scan flops, 10 synchronizer flops off them | sign-off slack; `make check-layout`; `make scan-shift` |
| Cells | about 50,000 | 118,511 after synthesis at 6 decimator lanes (the nearest setting); 141,751 in the final layout, 13,668 of them hold buffers; see State | synthesis and flow-07b |
| SRAM macros | 14, no 256x256 instance | 14; no withdrawn shape in the netlist or GDS | synthesis and `make check-withdrawn`, `make final-withdrawn` |
| LTE report latency | at most 150,000 cycles, 16 roots | 142,349 | bench `workload` |
| NR report latency | at most 25,000 cycles, 8 roots | 19,356 | bench `workload` |
| Sample stalls | none | 0 in every run | bench |
| Outline | rectangle 1.6 to 1, long edge south, 53% utilization | frozen at RTL freeze: die 344.736 x 215.460 um (74,277 um2), core 340.416 x 211.140 um; 53.0% placed, 54.9% final with the tree and hold buffers | flow-06b, flow-07b; `make final-targets` |
| SLVT share | at most 25% of cells | 5.0% (7,104 of 141,751 cells) in the final layout | `make final-targets`, flow-07b |
| South pin order | fabric order, stream 0 westmost, I before Q, LSB first | 327 pins in order | `make check-layout`, `make final-layout` |
| Layers | signals M1 to M7, power M8 and M9 | as specified | `make check-layout`, sign-off routing |
| Static IR drop | at most 3% per rail | **missed**: 29.7% on VSS and 5.6% on VDD, at the memories on the east edge (listed in `signoff/pending`) | sign-off, flow-07b |
| DRC, routing, LVS | kit deck clean, no open or short | DRC passes (154 of 770 windows, as the command samples), 0 router markers, routing and LVS pass | sign-off, flow-07b |
| Power | workload activity for the drop | 133.1 mW at the workload, 84.5 mW of it in the memories (estimate: typical-only memory views) | sign-off, flow-07b |
| Bench, coverage, mutants | 90% lines and branches | 8 runs pass on the RTL, and on the synthesized and final netlists from four starts each; 99.3% lines, 98.2% branches; 28 of 30 and 18 of 20 mutants caught | CI, sign-off |
| Equivalence | placed netlist equal to the RTL; final netlist equal to the synthesized one | EQUIVALENT in 41 s; sign-off equiv passes | CI, sign-off |

## State

The block is **not signed off**. The last whole run, flow-07b, is
`make signoff SIGNOFF_JOBS=13 SIGNOFF_FLAGS=--record` on the RTL and flow of
commit a7f4356, whose own checks ran with the final-layout check of commit
5d054bc. It ended in SIGNOFF FAIL on one check, ir, with the static drop
over its 3% on both rails. Every other check passed or had nothing to judge:
gate simulation, DRC, LVS, routing, crossings, and slack in both modes at
SS, TT and FF among them. The project's own checks passed, and their
demonstrations failed as they should. The ir items stand in
`signoff/pending` with their figures and cause. The figures above come from
that run, and for the bench, coverage, mutants and equivalence also from CI
on this commit's RTL.

The RTL is frozen (specification, RTL freeze) at commit 795bdd5, and the
outline with it (specification, Floorplan; `flow/outline.mk`). Every later
RTL change names its reason.

Closed:

- The specification with its chapters, the port and register interface, and
  the review table with a test or run for every finding of the plan's review
  and of the second reading ([doc/design_review.rst](doc/design_review.rst)).
- Bit-accurate models of every unit, composed into a chain model that gives
  the expected report packets.
- The RTL of every unit at full size, with 12 clock gates; unit tests of
  every unit against its model.
- The top-level testbench, eight runs from the specification, with the
  workload's latency figures, coverage above 98% in CI and the mutant bars
  met.
- Constraints for the functional and shift modes; synthesis, floorplan,
  power grid, scan and placement; clock tree with the memory clock pins on
  the register tree, routing with no router marker, GDS without any 256x256
  view, and the hand-off views (`make handoff`).
- The project's own checks: scan shift through all 12 chains, four-state
  reset, the three-cycle store read and the layout targets, each shown
  failing on a spoiled input ([doc/checks.rst](doc/checks.rst)).
- The reset crossing: the synchronizer's test-mode select is built of kept
  terms, and each port handshake has its own last stage (runs/flow-06).
- RTL freeze and the frozen outline.
- `make signoff` end to end on the full design, both modes at three
  corners, every check: DRC clean after the grid fixes of runs/flow-07,
  gate simulation within the doubled time-out, the run's figures recorded
  in `runs/signoff.csv`.

Open:

- Static IR drop: 29.7% on `VSS` and 5.6% on `VDD` in flow-07b, at the
  memories on the east edge. The M8 straps stop where the memories begin,
  so the M9 straps over the east column and the profile memory reach the
  mesh only beyond them, about 30 um east of the last `VSS` bump of the
  assumed 50 um grid. Carrying M8 over the memories, or a bump column at the
  east edge, are the next steps (runs/flow-07-grid.rst).
- Only 154 of the die's 770 DRC windows are checked in a run, as the
  sign-off command samples them.
- The cell count is 118,511 after synthesis against the planned 50,000, at
  the smallest decimator setting, and the layout adds 13,668 hold buffers,
  most of them on scan links. The specification (Size) gives the counts and
  the correction.
- Timing margins are thin: setup +30.8 ps at SS and hold +8.1 ps at FF.
- Placed timing with ideal clocks is -85.1 ps in CI, beyond 5% of the period; the
  tree step's repair brings it to +15.8 ps before routing.
- Four mutants survive that change nothing the ports show; the test plan
  lists them.

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It runs the bench, coverage and mutant checks of the sign-off command on the
RTL, the unit tests of every unit against its model, synthesis, floorplan and
placement with their checks, equivalence of the placed netlist with the RTL,
the early sign-off on the placed layout, and the layout target check with its
failing demonstration. `make place`, `make timing`, `make bench` and
`make unit` run the steps alone. Results go to `build/`, which you can make a
link to a cache folder.

`make signoff` rebuilds the layout from a clean build folder to GDS, runs the
whole sign-off (`signoff run signoff/prach.toml`, both modes at the slow,
typical and fast corners) with `SIGNOFF_JOBS` cores, and then the project's
own checks of the same layout (`make own-checks`). `make own-checks-demo`
shows each own check failing on a spoiled input, and `make handoff` writes
the hand-off views.

Needed tools: the sign-off command `signoff`, Verilator, OpenROAD with
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys, KLayout and Python 3 with numpy.
The synthesis, place-and-route, simulation and equivalence tools that the
flow runs, and which step each one runs, are listed in
[tools/README.rst](tools/README.rst).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module a file, and the wrappers of the SRAMs, clock gate and synchronizers |
| `macros/` | Simulation models of the macros whose kit views are empty or have other ports |
| `model/` | Bit-accurate Python models and the filter and table generators |
| `tb/`, `tests/` | Top-level testbench, case generator and generated cases, unit tests |
| `constraints/` | SDC of the functional and shift modes |
| `flow/`, `tools/` | Technology set-up, floorplan, grid, scan, placement and checks; the tool layer |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `runs/` | Table of layout runs and a record of each run that decided something |
| `doc/` | Specification, chapters and integration notes |
