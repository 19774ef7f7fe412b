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
scheduler, and both releases are signed off. An arm of a technology that comes
while that technology's capture still runs is refused, so the running
occasion is reported on its own samples and the refused occasions count as
overruns (interface specification, Occasions). Release 1.1 took such an arm and reported that
occasion from two occasions' samples. The integration notes (Releases,
Known limits) give each release's limits, and
[doc/images/eco_cells.png](doc/images/eco_cells.png) shows the ECO's new
cells in the scheduler's area.

| Release | Commit | Layout | Sign-off |
|---|---|---|---|
| 1.2 | 97f2b7a | release 1.1's routed layout with 172 gates added by `eco/refused_arm.tcl` | run eco-02: `make eco-signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record` from a clean checkout of commit 97f2b7a, `signoff/prach-eco.toml`: SIGNOFF PASS (28 passed, 6 with nothing to judge), own checks PASS; run rel-13: `make signoff THREADS=8 SIGNOFF_JOBS=12` from a clean checkout of the same commit, `signoff/prach.toml`: SIGNOFF PASS (28 passed, 6 with nothing to judge), own checks PASS, the figures of `runs/signoff.csv` and the final DEF of flow-09, byte for byte |
| 1.1 | 78a17e0 | the frozen RTL placed and routed by the flow (layout of commit cdca9fc) | run flow-09: SIGNOFF PASS (28 passed, 6 with nothing to judge), own checks PASS; `--release` on the same layout SIGNOFF PASS; run rel-12: `make signoff THREADS=8 SIGNOFF_JOBS=10` from a clean checkout of commit 4b1747e, without a lock folder: SIGNOFF PASS (28 passed, 6 with nothing to judge), own checks PASS, the same figures, and a final DEF and netlist identical to flow-09's |

Release 1.0 (commit 4d8ce9b) came before them and was not signed off: its
run, flow-08, missed the static drop on `VDD` (3.13%) and the port buffer
of `sample_tvalid`.

The records are [runs/eco-01-refused-arm.rst](runs/eco-01-refused-arm.rst)
(the ECO), [runs/eco-02-reference.rst](runs/eco-02-reference.rst) (its
sign-off) and [runs/flow-09-register-file.rst](runs/flow-09-register-file.rst),
and the runs' figures stand in `runs/signoff.csv`. `tb/pending` is empty.
Runs eco-02 and rel-13 ran without a lock folder beside the checkout, so
`lock` had nothing to compare. Commits after 97f2b7a add bench runs that
stand outside sign-off, their CI steps, and documents. A CI trial,
`.ci/run` on a clean checkout of c328d2f with an empty home, passed in
18 minutes (placed slack -54.5 ps as before). `make handoff`
builds the hand-off views of release 1.1 and `make eco-handoff` those of
release 1.2.

## Targets and results

Figures come from the runs named: flow-09 is release 1.1's whole sign-off
run on commit cdca9fc, eco-02 release 1.2's on commit 97f2b7a, and the CI
trial `.ci/run` on a clean checkout of the commit named. Run records are in
[runs/](runs/).

| Target | Specification | Release 1.1 (flow-09) | Release 1.2 (eco-02) |
|---|---|---|---|
| Clock `clk` | 1,105.92 MHz (904.22 ps), SS 0.63 V 100 C, 27 ps setup uncertainty, 5% OCV | worst setup slack +20.0 ps routed (func, SS), in the interpolator's multiplier; placed with ideal clocks -54.5 ps in CI (6.0% of the period, CI trial of 0eecdfa) | +19.6 ps (func, SS), the same interpolator path; the paths that the ECO touches keep at least +13.4 ps by own timing with the flow's parasitics (`make eco-paths`) |
| Hold | 8 ps uncertainty, FF too | +5.4 ps (func, FF) and +3.4 ps (shift, FF), both on the same scan link | +3.55 ps (shift, FF), on the same scan link |
| Clock `reg_clk` | 100 MHz, asynchronous | met in both modes | met in both modes |
| Scan shift | 100 MHz on both clocks, 12 chains | 12 chains (11 x 2,690 on `clk`, 1,194 on `reg_clk`), 30,784 scan flops; every chain shifts | the same chains; every chain shifts |
| Cells | about 50,000 | 118,497 after synthesis at 6 decimator lanes (the nearest setting); 130,808 in the final layout, 4,249 of them hold buffers; see State | 118,429 after synthesis of the patched RTL with release 1.1's choices, the reference netlist; 130,980 in the layout, 172 of them added by the ECO |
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
| Bench, coverage, mutants | 90% lines and branches | 8 runs pass on the RTL and on the synthesized and final netlists; 99.3% lines and 98.2% branches; 28 of 30 and 18 of 20 mutants caught | 10 runs pass on the RTL (51 s in all) and 20 on the netlists, and 5 more runs outside sign-off (`make eco-bench-edges`); 99.3% lines and 98.1% branches; 27 of 30 mutants caught and 1 proved equivalent, 18 of 20 |
| Equivalence | placed netlist equal to the RTL; final netlist equal to the synthesized one | EQUIVALENT in CI; sign-off equiv passes | `equiv` passes (every next state proved against the reference) and `rtl` passes; the project's equivalence check: EQUIVALENT |
| ECO size | no start cell moved, frozen ports, pins, pin order, outline, clock tree and placement | | 172 cells added, none moved, removed or resized; 280 nets routed again; ports, pins, pin order, outline, clock tree and placement unchanged |

## State

Release 1.2 is signed off at commit 97f2b7a (run eco-02). Release 1.1 is
signed off at commit cdca9fc (run flow-09), and again at 97f2b7a (run
rel-13). The RTL is frozen (specification, RTL freeze) at commit 795bdd5,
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
  ([runs/eco-01-refused-arm.rst](runs/eco-01-refused-arm.rst)). Its
  reference netlist follows release 1.1's synthesis choices, so `equiv`
  proves every next state, and run eco-02 gave SIGNOFF PASS
  ([runs/eco-02-reference.rst](runs/eco-02-reference.rst)). Five more runs
  outside sign-off test the refusal thresholds one beat below and at each
  edge and a refusal just after an overrun (`make eco-bench-edges`).

Open:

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
  gate simulation and mutants quick, and release 1.2's ten take 51 s in eco-02
  (51 to 64 s on a loaded machine). The two refused runs are as long as
  their cases need, so release 1.2's five further runs stand outside
  sign-off.
- Release 1.1 reports an occasion whose capture still runs at its
  technology's next armed beat 0 from two occasions' samples. Release 1.2
  refuses that arm. Its thresholds are tested at a ratio of 1.0 with beats
  on their grid, outside sign-off, so mutants and gate-level runs do not
  use those runs. The one case that beat jitter can change has no run
  ([doc/verification.rst](doc/verification.rst), Known gaps).
- In both releases an occasion that has not started by its technology's
  next taken arm is dropped without a count; the interface specification
  asks for every occasion to start within its subframe or slot.

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It runs the bench, coverage and mutant checks of the sign-off command on the
RTL, the unit tests of every unit against its model, release 1.2's scheduler
unit test and the design and bench checks of its configuration on the
patched copies, the runs at the refusal thresholds, with the refused runs
shown failing on release 1.1's RTL,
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
patched RTL with the release's script, following release 1.1's synthesis
choices, as the reference netlist, and
`make eco-gds` edits release 1.1's routed database in `build/flow` with
`eco/refused_arm.tcl` and finishes it into `build/eco`. `make eco-signoff`
rebuilds release 1.1 from a clean build, applies the ECO, runs
`signoff run signoff/prach-eco.toml` and the project's own checks of the
ECO layout. `make eco-paths` times the touched paths on both layouts,
`make eco-bench`, `make eco-bench-edges`, `make eco-bench-demo` and
`make eco-unit` run the ECO's bench, its runs outside sign-off, its
demonstration on release 1.1 and its unit test, and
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
