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

## Sign-off

`prach` is **signed off**: run flow-09, `make signoff THREADS=8
SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record` from a clean build on commit
cdca9fc, ended in SIGNOFF PASS (28 checks passed, 6 with nothing to judge)
and the project's own checks passed on the same layout. `signoff/pending`
is empty. The figures below come from that run and stand in
`runs/signoff.csv`; the record is
[runs/flow-09-register-file.rst](runs/flow-09-register-file.rst). Later
commits change documents only. `make handoff` builds the hand-off views
from that layout.

`signoff run signoff/prach.toml -D build=build/flow --release` on the same
layout also ended in SIGNOFF PASS (29 checks passed, the record check
among them, whose figures stayed within its bounds of flow-09's). Release 1.1
is the commit that records it, with the layout of cdca9fc.

Release 1.0 (commit 4d8ce9b) came before it and was not signed off: its
run, flow-08, missed the static drop on `VDD` (3.13%) and the port buffer
of `sample_tvalid`.

## Targets and results

Figures come from the runs named in the last column: flow-09 is the whole
sign-off run on commit cdca9fc, and the CI trial is `.ci/run` on a clean
checkout of commit 0eecdfa. Run records are in [runs/](runs/).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` | 1,105.92 MHz (904.22 ps), SS 0.63 V 100 C, 27 ps setup uncertainty, 5% OCV | worst setup slack +20.0 ps routed (func, SS), in the interpolator's multiplier; placed with ideal clocks -54.5 ps in CI (6.0% of the period) | sign-off, flow-09; CI trial |
| Hold | 8 ps uncertainty, FF too | worst hold slack +5.4 ps (func, FF) and +3.4 ps (shift, FF), both on the same scan link | sign-off, flow-09 |
| Clock `reg_clk` | 100 MHz, asynchronous | met in both modes | sign-off, flow-09 |
| Scan shift | 100 MHz on both clocks, 12 chains | 12 chains (11 x 2,690 on `clk`, 1,194 on `reg_clk`), 30,784 scan flops; every chain shifts | sign-off slack, `make scan-shift`, flow-09 |
| Cells | about 50,000 | 118,497 after synthesis at 6 decimator lanes (the nearest setting); 130,808 in the final layout, 4,249 of them hold buffers (13,668 in flow-07b); see State | synthesis and flow-09 |
| SRAM macros | 14, no 256x256 instance | 14; no withdrawn shape in the netlist or GDS | synthesis, `make final-withdrawn`, flow-09 |
| LTE report latency | at most 150,000 cycles, 16 roots | 142,349 | bench `workload`, flow-09 |
| NR report latency | at most 25,000 cycles, 8 roots | 19,356 | bench `workload`, flow-09 |
| Sample stalls | none | 0 in every run | bench, flow-09 |
| Outline | rectangle 1.6 to 1, long edge south, 53% utilization | frozen: die 344.736 x 215.460 um (74,277 um2), core 340.416 x 211.140 um; 53.8% in the final layout with the tree and hold buffers | `make final-targets`, flow-09 |
| SLVT share | at most 25% of cells | 4.2% (5,498 of 130,808 cells) | `make final-targets`, flow-09 |
| South pin order | fabric order, stream 0 westmost, I before Q, LSB first | 327 pins in order in the placed layout, the abstract and the GDS labels | `make check-layout`, `make pin-order`, flow-09 |
| Layers | signals M1 to M7, power M8 and M9 | as specified | `make check-layout`, sign-off routing |
| Static IR drop | at most 3% per rail | `VDD` 2.52% (17.6 mV) and `VSS` 1.11% (7.8 mV), both at the register file; the memories count at their Liberty power plus the specified power | sign-off, flow-09 |
| Port buffers | a buffer at every port | every port buffered | sign-off electrical, flow-09 |
| DRC, routing, LVS | kit deck clean, no open or short | DRC passes (154 of 770 windows, as the command samples, and 154 more in a second draw), 0 router markers, routing and LVS pass | sign-off, flow-09; `--only drc --seed 2` |
| Power | workload activity for the drop | 132.2 mW at the workload (estimate: the memories count their typical-only Liberty power plus the specified power) | sign-off, flow-09 |
| Bench, coverage, mutants | 90% lines and branches | 8 runs pass on the RTL and on the synthesized and final netlists; 99.3% lines and 98.2% branches; 28 of 30 and 18 of 20 mutants caught (27 of 30 in the CI trial) | sign-off, flow-09; CI trial |
| Equivalence | placed netlist equal to the RTL; final netlist equal to the synthesized one | EQUIVALENT in CI; sign-off equiv passes | CI, flow-09 |

## State

The block is signed off at commit cdca9fc (run flow-09). The RTL is frozen
(specification, RTL freeze) at commit 795bdd5, and the outline with it
(specification, Floorplan; `flow/outline.mk`).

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
  gate simulation and mutants quick.
- An occasion that still runs at beat 0 of the next armed subframe or slot
  of its technology is reported wrongly, and the interface does not say
  what should happen. The arm stops the interpolator's grid, so the
  capture takes its remaining samples from the next occasion, which counts
  as an overrun. A probe on the RTL (NR, 12 repetitions, `NR_START`
  10,000, slots 0 and 1 armed; a scratch case, not in the bench) sent the
  first occasion's first packet 141 beats after the second occasion's last
  sample, with one overrun in its header. Only a start beat that puts an occasion
  past the end of its subframe or slot (`LTE_START` above 6,144, or an NR
  occasion past beat 30,719 of its slot), with the next one armed, reaches
  it.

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
shows each own check failing on a spoiled input. `make handoff` writes the
hand-off views of the final layout into `build/handoff/` (GDS, abstract,
netlist, Liberty and SPEF at SS, TT and FF, and the constraints of both
modes) and holds their south pins to the fabric's order;
[doc/integration.rst](doc/integration.rst) says which view serves which
step. `make floorplan-image`, `make image`, `make clock-report` and
`make read-path` draw and report the final layout.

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
| `tb/`, `tests/` | Top-level testbench, case generator and generated cases, unit tests |
| `constraints/` | SDC of the functional and shift modes |
| `flow/`, `tools/` | Technology set-up, floorplan, grid, scan, placement, checks and hand-off views; the tool layer |
| `checks/` | The project's own checks of the final layout |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `runs/` | Table of layout runs and a record of each run that decided something |
| `doc/` | Specification, chapters, integration notes and the rebank record |
