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
| Clock `clk` | 1,105.92 MHz (904.22 ps), SS 0.63 V 100 C, 27 ps setup uncertainty, 5% OCV | worst setup slack +12.1 ps routed (func, SS); +6.5 ps placed, ideal clocks | sign-off, flow-05; CI placement |
| Hold | 8 ps uncertainty, FF too | worst hold slack +16.7 ps (shift, FF) | sign-off, flow-05 |
| Clock `reg_clk` | 100 MHz, asynchronous | met in both modes | sign-off, flow-05 |
| Scan shift | 100 MHz on both clocks, 12 chains | 12 chains, 11 of about 2,680 flops on `clk` and one of 1,190 on `reg_clk`, every marker through | sign-off slack; `make scan-shift` on the placed netlist |
| Cells | about 50,000 | 117,619 after synthesis at 6 decimator lanes (the nearest setting); see State | synthesis, flow-05 |
| SRAM macros | 14, no 256x256 instance | 14; no withdrawn shape in the netlist | synthesis and `make check-withdrawn` |
| LTE report latency | at most 150,000 cycles, 16 roots | 142,340 | bench `workload` |
| NR report latency | at most 25,000 cycles, 8 roots | 19,354 | bench `workload` |
| Sample stalls | none | 0 in every run | bench |
| Outline | rectangle 1.6 to 1, long edge south, 53% utilization | 340.8 x 214.7 um die, core 336.5 x 210.3 um sized for 53.0%; 53.9% placed, 58% of the core with the tree and hold buffers | flow-05, `make own-checks` |
| SLVT share | at most 25% of cells | 7.6% placed | `make final-targets` on the placed layout |
| South pin order | fabric order, stream 0 westmost, I before Q, LSB first | 327 pins in order | `make check-layout` |
| Layers | signals M1 to M7, power M8 and M9 | as specified | `make check-layout` |
| Static IR drop | at most 3% per rail | not yet reported | sign-off running |
| DRC, routing, LVS | kit deck clean, no open or short | 0 router markers, LVS passes, DRC not finished | flow-05 |
| Power | workload activity for the drop | the power check passed; its figures were not kept, because the run ended before its report | sign-off, flow-05 |
| Bench, coverage, mutants | 90% lines and branches | 8 runs pass; 99.3% lines, 98.1% branches; 28 of 30 and 18 of 20 mutants caught | CI |
| Equivalence | placed netlist equal to the RTL | EQUIVALENT in 29 s | CI |

## State

The block is **not signed off**. The figures above come from the layout of
run flow-05 (RTL of commit d9ded0f, the RTL of this commit, with the flow of commit 52c2602) and, for the
bench, coverage, mutants and equivalence, from CI on the commit that holds
this README. The RTL is not frozen yet, so the outline is still derived
from each synthesis.

Closed:

- The specification with its chapters, the port and register interface, and
  the review table with a test or run for every finding of the plan's review
  and of the second reading ([doc/design_review.rst](doc/design_review.rst)).
- Bit-accurate models of every unit, composed into a chain model that gives
  the expected report packets.
- The RTL of every unit at full size, with 12 clock gates; unit tests of
  every unit against its model.
- The top-level testbench, eight runs from the specification, with the
  workload's latency figures, coverage above 98% and the mutant bars met.
- Constraints for the functional and shift modes; synthesis, floorplan,
  power grid, scan and placement; clock tree, routing with no router marker,
  GDS without any 256x256 view, and the hand-off views (`make handoff`).
- The project's own checks: scan shift through all 12 chains, four-state
  reset, the three-cycle store read and the layout targets
  ([doc/checks.rst](doc/checks.rst)).

Open:

- The whole sign-off run has not finished. In flow-05, DRC had checked 24 of
  its 154 windows after 75 minutes on four cores, and routing, static drop,
  DRC, gate simulation and the mutants on the final netlist had not
  reported. Gate simulation of the workload on the netlist takes many
  minutes a run.
- The reset crossing fails and stands in `signoff/pending`: synthesis builds
  the reset synchronizer's test-mode bypass with a consensus term, so
  `rst_n` reaches logic past the synchronizer even with `test_mode` held low.
  A select built from kit cells passed the crossing check but threw
  synthesis 497 ps off the clock, so it was taken back.
- The cell count is 117,619 after synthesis against the planned 50,000, at
  the smallest decimator setting, and the layout adds 36,455 hold buffers.
  The specification (Size) gives the counts and the correction.
- Slow-corner setup slack is +12.1 ps.
- Four mutants survive that change nothing the ports show; the test plan
  lists them.
- RTL freeze, and with it the fixed outline, is not declared.

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It runs the bench and mutant checks of the sign-off command on the RTL, the
unit tests of every unit against its model, synthesis, floorplan and
placement with their checks, equivalence of the placed netlist with the RTL,
the early sign-off on the placed layout, and the layout target check with its
failing demonstration. `make place`, `make timing`, `make bench` and
`make unit` run the steps alone. Results go to `build/`, which you can make a
link to a cache folder.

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
