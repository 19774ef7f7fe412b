# Nakusp-PRACH: PRACH detector for one 8T8R sector

`prach` detects LTE and NR random-access preambles for one sector of a 20 MHz
FDD carrier that the two technologies share. It takes eight antenna streams at
30.72 Msps on a 256-bit AXI4-Stream port, moves the LTE and NR PRACH
allocations to DC, decimates and resamples them, transforms each occasion and
correlates it against up to 16 LTE or 8 NR Zadoff-Chu roots. Each root's
detections leave on a 64-bit report stream with their timing advance and
power. The block is flat, on ASAP7, clocked at 1,105.92 MHz, with 14 SRAM
macros on the memory release without the 256x256 instance.

![Floorplan of the final layout: eleven 256x128 memories along the north edge, the delay-line column at the east edge, the placed logic below, sample, strobe and report pins on the south edge and the register port, clocks, resets and scan on the west edge](doc/images/floorplan.png)

The specification is [doc/specification.rst](doc/specification.rst), with the
ports and registers in [doc/interface.rst](doc/interface.rst), the review of
the plan in [doc/design_review.rst](doc/design_review.rst), the integration
notes for the SoC in [doc/integration.rst](doc/integration.rst) and the
record of the memory rebank in [doc/rebank.rst](doc/rebank.rst).

## Releases and sign-off

Release 1.2 is release 1.1's routed layout with one functional ECO in the
scheduler, and it is not signed off yet. An arm of a technology that comes
while that technology's capture still runs is refused, so the running
occasion is reported on its own samples and the refused occasions count as
overruns (interface specification, Occasions). Release 1.1 took such an arm and reported that
occasion from two occasions' samples. The integration notes (Releases,
Known limits) give each release's limits, and
[doc/images/eco_cells.png](doc/images/eco_cells.png) shows the ECO's new
cells in the scheduler's area.

| Release | Commit | Layout | Sign-off |
|---|---|---|---|
| 1.2 | not released: layout of a769832, not signed off | release 1.1's routed layout with 172 gates added by `eco/refused_arm.tcl` | run eco-01: `make eco-signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record` from a clean build on commit a769832, `signoff/prach-eco.toml`: SIGNOFF FAIL, on `equiv` alone (161 next states outside the edit undecided; the item stands in `tb/pending`); own checks PASS |
| 1.1 | 78a17e0 | the frozen RTL placed and routed by the flow (layout of commit cdca9fc) | run flow-09: SIGNOFF PASS (28 passed, 6 with nothing to judge), own checks PASS; `--release` on the same layout SIGNOFF PASS; run rel-12: `make signoff THREADS=8 SIGNOFF_JOBS=10` from a clean checkout of commit 4b1747e, without a lock folder: SIGNOFF PASS (28 passed, 6 with nothing to judge), own checks PASS, the same figures, and a final DEF and netlist identical to flow-09's |

Release 1.0 (commit 4d8ce9b) came before them and was not signed off: its
run, flow-08, missed the static drop on `VDD` (3.13%) and the port buffer
of `sample_tvalid`.

The records are [runs/eco-01-refused-arm.rst](runs/eco-01-refused-arm.rst)
and [runs/flow-09-register-file.rst](runs/flow-09-register-file.rst), and
both runs' figures stand in `runs/signoff.csv`. `tb/pending` holds the one
open item of release 1.2, the `equiv` check. Commits after a769832 change
documents, the ECO picture and its drawing script only. CI trials on this
work passed: the function half (`make ci-function`, with release 1.2's unit
test, bench and demonstration) on a clean checkout of 5b88a46, and the
layout half (`make ci-layout`, placed slack -54.5 ps as before) on one of
3af97ed. `make handoff`
builds the hand-off views of release 1.1 and `make eco-handoff` those of
release 1.2.

## Targets and results

Figures come from the runs named: flow-09 is release 1.1's whole sign-off
run on commit cdca9fc, eco-01 release 1.2's on commit a769832, and the CI
trial `.ci/run` on a clean checkout of the commit named. Run records are in
[runs/](runs/).

| Target | Specification | Release 1.1 (flow-09) | Release 1.2 (eco-01) |
|---|---|---|---|
| Clock `clk` | 1,105.92 MHz (904.22 ps), SS 0.63 V 100 C, 27 ps setup uncertainty, 5% OCV | worst setup slack +20.0 ps routed (func, SS), in the interpolator's multiplier; placed with ideal clocks -54.5 ps in CI (6.0% of the period, CI trial of 0eecdfa) | +19.6 ps (func, SS), the same interpolator path; the paths that the ECO touches keep at least +13.4 ps by own timing with the flow's parasitics (`make eco-paths`) |
| Hold | 8 ps uncertainty, FF too | +5.4 ps (func, FF) and +3.4 ps (shift, FF), both on the same scan link | +3.55 ps (shift, FF), on the same scan link |
| Clock `reg_clk` | 100 MHz, asynchronous | met in both modes | met in both modes |
| Scan shift | 100 MHz on both clocks, 12 chains | 12 chains (11 x 2,690 on `clk`, 1,194 on `reg_clk`), 30,784 scan flops; every chain shifts | the same chains; every chain shifts |
| Cells | about 50,000 | 118,497 after synthesis at 6 decimator lanes (the nearest setting); 130,808 in the final layout, 4,249 of them hold buffers; see State | 118,849 after synthesis of the patched RTL, the reference netlist; 130,980 in the layout, 172 of them added by the ECO |
| SRAM macros | 14, no 256x256 instance | 14; no withdrawn shape in the netlist or GDS | 14; no withdrawn shape |
| LTE report latency | at most 150,000 cycles, 16 roots | 142,349 | 142,349 |
| NR report latency | at most 25,000 cycles, 8 roots | 19,356 | 19,356 |
| Sample stalls | none | 0 in every run | 0 in every run |
| Outline | rectangle 1.6 to 1, long edge south, 53% utilization | frozen: die 344.736 x 215.460 um (74,277 um2), core 340.416 x 211.140 um; 53.8% in the final layout | unchanged (frozen outline, pins and pin order); 53.86% |
| SLVT share | at most 25% of cells | 4.2% (5,498 of 130,808 cells) | 4.3% (5,665 of 130,980 cells) |
| South pin order | fabric order, stream 0 westmost, I before Q, LSB first | 327 pins in order in the placed layout, the abstract and the GDS labels | 327 pins in order in the abstract and the GDS labels, also in `make eco-handoff`'s views |
| Layers | signals M1 to M7, power M8 and M9 | as specified | as specified |
| Static IR drop | at most 3% per rail | `VDD` 2.52% (17.6 mV) and `VSS` 1.11% (7.8 mV), both at the register file | `VDD` 2.52% and `VSS` 1.11%, as in release 1.1 |
| Port buffers | a buffer at every port | every port buffered | every port buffered |
| DRC, routing, LVS | kit deck clean, no open or short | DRC passes (154 of 770 windows, and 154 more in a second draw), 0 router markers, routing and LVS pass | DRC passes (154 windows), 0 router markers, routing and LVS pass |
| Power | workload activity for the drop | 132.2 mW (estimate: the memories count their typical-only Liberty power plus the specified power) | 132.2 mW (estimate, as for release 1.1) |
| Bench, coverage, mutants | 90% lines and branches | 8 runs pass on the RTL and on the synthesized and final netlists; 99.3% lines and 98.2% branches; 28 of 30 and 18 of 20 mutants caught | 10 runs pass on the RTL (54 s in all) and 20 on the netlists; 99.3% lines and 98.1% branches; 27 of 30 mutants caught and 1 proved equivalent, 18 of 20 |
| Equivalence | placed netlist equal to the RTL; final netlist equal to the synthesized one | EQUIVALENT in CI; sign-off equiv passes | `equiv` fails: 161 next states of the transform's and interpolator's multipliers undecided against the resynthesized reference; `rtl` passes; the project's equivalence check: EQUIVALENT |
| ECO size | no start cell moved, frozen ports, pins, pin order, outline, clock tree and placement | | 172 cells added, none moved, removed or resized; 280 nets routed again; ports, pins, pin order, outline, clock tree and placement unchanged |

## State

Release 1.2 is not signed off: run eco-01 passed every check but `equiv`, whose undecided points lie outside the edit. Release 1.1 is signed off at commit cdca9fc (run
flow-09). The RTL is frozen (specification, RTL freeze) at commit 795bdd5,
and the outline with it (specification, Floorplan; `flow/outline.mk`).
Release 1.2 leaves both as they are: its RTL and bench changes are patches
in `eco/`, which make applies to copies.

Closed:

- The specification with its chapters, the port and register interface, and
  the review table with a test or run for every finding of the plan's review.
- Bit-accurate models of every unit, the RTL of every unit at full size with
  12 clock gates, unit tests against the models, and the top-level testbench
  with its eight runs and the workload's latency figures.
- Constraints for the functional and shift modes; synthesis, floorplan,
  power grid over the memories, scan, placement, clock tree with the memory
  clock pins on the register tree, routing with no router marker, and GDS
  without any 256x256 view.
- The static drop: the grid over the memories, the centred feed model and
  the register file aligned to the mesh took `VDD` from 30.5% to 2.52%
  ([runs/flow-08-closure.rst](runs/flow-08-closure.rst),
  [runs/flow-09-register-file.rst](runs/flow-09-register-file.rst)).
- Hold repair by class: margins set from the measured correlation, and the
  scan chains ordered by clock-tree leaf after the tree, which cut the hold
  buffers from 13,668 to about 4,250.
- The port buffers stay from global placement on.
- The hand-off views (`make handoff`) with the pin-order check, the
  integration notes and the record of the rebank.
- The project's own checks: scan shift through all 12 chains, four-state
  reset, the three-cycle store read, the layout targets and the pin order,
  each shown failing on a spoiled input ([doc/checks.rst](doc/checks.rst)).
- The refused arm (release 1.2): the rule in the interface specification,
  the model, two bench runs (`refused_nr`, `refused_lte`) that fail on
  release 1.1's RTL and pass on the ECO's, the scheduler unit test with
  two refused cases, and the ECO as a scripted stage on release 1.1's
  routed database (172 gates, no register, no start cell moved), proved
  equal to the patched RTL, with its own sign-off configuration
  ([runs/eco-01-refused-arm.rst](runs/eco-01-refused-arm.rst)).

Open:

- Release 1.2 is not signed off. In run eco-01 every check passed but
  `equiv`, which left 161 next states undecided between the final netlist
  and the synthesis of the patched RTL: the transform's butterflies and
  twiddle rounding and the interpolator's addends, which the ECO does not
  touch but the resynthesis mapped differently. The `rtl` check and the
  project's equivalence check prove the final netlist equal to the patched
  RTL. `equiv` alone at patience 10 left 38 undecided. The next steps are
  in [runs/eco-01-refused-arm.rst](runs/eco-01-refused-arm.rst).
- Only 154 of the die's 770 DRC windows are checked in a run, as the
  sign-off command samples them. A second draw (`--seed 2`) on the flow-09
  layout passed as well, so at most 308 windows are checked.
- The cell count is 118,497 after synthesis against the planned 50,000, at
  the smallest decimator setting. The specification (Size) gives the counts
  and the correction.
- Hold margins are thin at the scan links: +3.4 ps at FF in shift.
- Placement-stage timing: the placement repair at the tool's higher effort
  took CI's placed slack from -85.1 ps to +6.4 ps at release 1.0, but it
  moves with small changes to the layout, and on the signed-off flow it is
  -54.5 ps (6.0% of the period, against about 5%). Ten of its 22 failing
  ends, the worst among them, start at one register of the detector's noise
  divider (`u_detector.u_noise.divisor_2[6]`), and all close after the tree.
- Four mutants survive; the test plan argues them equivalent without a
  machine proof. A fifth (23) was proved equivalent by the sign-off's
  mutant check in flow-09, but survives in CI, where the same proof runs out
  of its CPU limit on a loaded machine.
- The bench's runs take 43 s in all (flow-09), over the 40 s that keeps
  gate simulation and mutants quick, and release 1.2's ten take 54 s in eco-01
  (51 to 64 s on a loaded machine).
- Release 1.1 reports an occasion whose capture still runs at its
  technology's next armed beat 0 from two occasions' samples. Release 1.2
  refuses that arm. The refusal's thresholds are not tested at their edges
  or under beat jitter, and an arm refused just after an overrun of the
  running slot has no bench run ([doc/verification.rst](doc/verification.rst),
  Known gaps).
- In both releases an occasion that has not started by its technology's
  next taken arm is dropped without a count; the interface specification
  asks for every occasion to start within its subframe or slot.

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It runs the bench, coverage and mutant checks of the sign-off command on the
RTL, the unit tests of every unit against its model, release 1.2's scheduler
unit test and the design and bench checks of its configuration on the
patched copies, with the new runs shown failing on release 1.1's RTL,
synthesis, floorplan and placement with their checks, equivalence of the
placed netlist with the RTL, the early sign-off on the placed layout, and
the layout target check with its failing demonstration. `make place`, `make timing`, `make bench` and
`make unit` run the steps alone. Results go to `build/`, which you can make a
link to a cache folder.

`make signoff` rebuilds the layout from a clean build folder to GDS, runs the
whole sign-off (`signoff run signoff/prach.toml`, both modes at the slow,
typical and fast corners) with `SIGNOFF_JOBS` cores, and then the project's
own checks of the same layout (`make own-checks`). `make own-checks-demo`
shows each own check failing on a spoiled input. `make handoff` writes the
hand-off views of the final layout into `build/handoff/` (GDS, abstract,
netlist, Liberty and SPEF at SS, TT and FF, and the constraints of both
modes) and holds their south pins to the fabric's order;
[doc/integration.rst](doc/integration.rst) says which view serves which
step. `make floorplan-image`, `make image`, `make clock-report` and
`make read-path` draw and report the final layout.

Release 1.2 has targets of its own. `make eco-sources` applies the patches
in `eco/` to copies under `build/eco/src`, `make eco-synth` synthesizes the
patched RTL with the release's script as the reference netlist, and
`make eco-gds` edits release 1.1's routed database in `build/flow` with
`eco/refused_arm.tcl` and finishes it into `build/eco`. `make eco-signoff`
rebuilds release 1.1 from a clean build, applies the ECO, runs
`signoff run signoff/prach-eco.toml` and the project's own checks of the
ECO layout. `make eco-paths` times the touched paths on both layouts,
`make eco-bench`, `make eco-bench-demo` and `make eco-unit` run the ECO's
bench, its demonstration on release 1.1 and its unit test, and
`make eco-handoff` writes release 1.2's hand-off views into
`build/handoff-eco/`.

Needed tools: the sign-off command `signoff`, Verilator, OpenROAD with
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys, KLayout, ImageMagick and
Python 3 with numpy. The synthesis, place-and-route, simulation and
equivalence tools that the flow runs, and which step each one runs, are
listed in [tools/README.rst](tools/README.rst).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, one module a file, and the wrappers of the SRAMs, clock gate and synchronizers |
| `macros/` | Simulation models of the macros whose kit views are empty or have other ports |
| `model/` | Bit-accurate Python models and the filter and table generators |
| `tb/`, `tests/` | Top-level testbench and the pending list, case generator and generated cases, unit tests |
| `constraints/` | SDC of the functional and shift modes |
| `flow/`, `tools/` | Technology set-up, floorplan, grid, scan, placement, checks and hand-off views; the tool layer |
| `checks/` | The project's own checks of the final layout |
| `signoff/` | Sign-off configurations of both releases and the locked limits |
| `eco/` | Release 1.2: the RTL and unit-test patches, the design file of the patched copies, the edit of the routed database and its make targets |
| `runs/` | Table of layout runs and a record of each run that decided something |
| `doc/` | Specification, chapters, integration notes and the rebank record |
