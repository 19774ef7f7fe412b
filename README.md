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

## Release 1.0

Release 1.0 of `prach` is commit 4d8ce9b. It is **not signed off**.
`make signoff` on commit 6b3d847, whose flow and checks the release carries
unchanged, is run flow-08: SIGNOFF FAIL, 26 checks passed, electrical failed
and ir open. Two items stay open in
`signoff/pending`: the static drop on `VDD` (3.13% against 3%) and the port
buffer of `sample_tvalid`. The hand-off views come from that layout, the
best routed database: `make handoff` builds them. `signoff run
signoff/prach.toml --release` was not run, since it allows nothing open.

After the release, commits 0d5363a and 6128d4e keep the port buffers from
global placement on, which mends the `sample_tvalid` item. They pass CI,
where the placement kept that buffer at -27.6 ps placed slack, but have not
had a whole run, so the figures below are still those of flow-08.

## Targets and results

Figures come from the runs named in the last column. flow-08 is the whole
sign-off run on commit 6b3d847 (`make signoff` from a clean build, with
`--record`); its figures stand in `runs/signoff.csv`. Run records are in
[runs/](runs/).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock `clk` | 1,105.92 MHz (904.22 ps), SS 0.63 V 100 C, 27 ps setup uncertainty, 5% OCV | worst setup slack +40.2 ps routed (func, SS); placed with ideal clocks -27.6 ps in CI on the port-buffer fix (+6.4 ps before it, -85.1 ps in flow-07b's time) | sign-off, flow-08; CI trials |
| Hold | 8 ps uncertainty, FF too | worst hold slack +8.6 ps (func, FF) and +6.6 ps (shift, FF), both on a scan link | sign-off, flow-08 |
| Clock `reg_clk` | 100 MHz, asynchronous | met in both modes | sign-off, flow-08 |
| Scan shift | 100 MHz on both clocks, 12 chains | 12 chains (11 x 2,690 on `clk`, 1,194 on `reg_clk`), 30,784 scan flops, 96% of the links under one clock-tree leaf; every chain shifts | sign-off slack, `make scan-shift`, flow-08 |
| Cells | about 50,000 | 118,511 after synthesis at 6 decimator lanes (the nearest setting); 132,221 in the final layout, 4,261 of them hold buffers (13,668 in flow-07b); see State | synthesis and flow-08 |
| SRAM macros | 14, no 256x256 instance | 14; no withdrawn shape in the netlist or GDS | synthesis, `make final-withdrawn`, flow-08 |
| LTE report latency | at most 150,000 cycles, 16 roots | 142,349 | bench `workload`, flow-08 |
| NR report latency | at most 25,000 cycles, 8 roots | 19,356 | bench `workload`, flow-08 |
| Sample stalls | none | 0 in every run | bench, flow-08 |
| Outline | rectangle 1.6 to 1, long edge south, 53% utilization | frozen: die 344.736 x 215.460 um (74,277 um2), core 340.416 x 211.140 um; 53.8% in the final layout with the tree and hold buffers | `make final-targets`, flow-08 |
| SLVT share | at most 25% of cells | 5.2% (6,926 of 132,221 cells) | `make final-targets`, flow-08 |
| South pin order | fabric order, stream 0 westmost, I before Q, LSB first | 327 pins in order in the placed layout, the abstract and the GDS labels | `make check-layout`, `make pin-order`, `make handoff`, flow-08 |
| Layers | signals M1 to M7, power M8 and M9 | as specified | `make check-layout`, sign-off routing |
| Static IR drop | at most 3% per rail | **missed on `VDD`**: 3.13% (21.9 mV) at the register file; `VSS` 1.52% (10.6 mV). The memories count at their Liberty power plus the specified power (listed in `signoff/pending`) | sign-off, flow-08 |
| Port buffers | a buffer at every port | **missed** at `sample_tvalid`: the timing-driven placement took its buffer out (listed in `signoff/pending`); fixed after the release, not yet run whole | sign-off electrical, flow-08 |
| DRC, routing, LVS | kit deck clean, no open or short | DRC passes (154 of 770 windows, as the command samples), 0 router markers, routing and LVS pass | sign-off, flow-08 |
| Power | workload activity for the drop | 131.4 mW at the workload (estimate: the memories count their typical-only Liberty power plus the specified power) | sign-off, flow-08 |
| Bench, coverage, mutants | 90% lines and branches | 8 runs pass on the RTL and on the synthesized and final netlists; 99.3% lines and 98.2% branches; 27 of 30 and 18 of 20 mutants caught in CI | CI, sign-off |
| Equivalence | placed netlist equal to the RTL; final netlist equal to the synthesized one | EQUIVALENT in 152 s in CI; sign-off equiv passes | CI trial, flow-08 |

## State

The block is **not signed off**. The last whole run, flow-08, is
`make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record` from a clean
build on commit 6b3d847. It ended in SIGNOFF FAIL: 26 checks passed, and
two items stayed over their bars, both now in `signoff/pending` (the
electrical one was added after the run had started, so the run counted it
as a failure):

- The static drop on `VDD`, 3.13% (21.9 mV) at the register file of the delay-line
  column. The memories count in the drop analysis at their Liberty power
  plus the specification's per-macro power, which the command adds (the
  register file at 7.6 mW where the specification gives 1.5 mW); with the
  specification's powers alone the same grid drops 0.79% in an estimate.
  Three grid changes took the drop from 30.5% down to this
  ([runs/flow-08-closure.rst](runs/flow-08-closure.rst)). `VSS` passes
  (1.52%).
- The port buffer of `sample_tvalid`, which the repair inside timing-driven
  global placement took out. The fix, which keeps the port buffers from
  global placement on, came after the run and has not had a whole run: in
  CI its placement kept the buffer.

Everything else passed or had nothing to judge: slack and electrical
limits in both modes at SS, TT and FF apart from that port, gate
simulation, crossings, equivalence, power, goals, DRC, LVS and routing
among them. The
project's own checks passed on the same layout (`make own-checks`, run
beside the sign-off). The figures above come from flow-08 unless the table
names another run.

The RTL is frozen (specification, RTL freeze) at commit 795bdd5, and the
outline with it (specification, Floorplan; `flow/outline.mk`).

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
- Hold repair by class: margins set from the measured correlation, and the
  scan chains ordered by clock-tree leaf after the tree, which cut the hold
  buffers from 13,668 to 4,261.
- Placement-stage timing: the placement repair at the tool's higher effort
  took CI's placed slack from -85.1 ps to within 5% of the period.
- The hand-off views (`make handoff`) with the pin-order check, the
  integration notes and the record of the rebank.
- The project's own checks: scan shift through all 12 chains, four-state
  reset, the three-cycle store read, the layout targets and the pin order,
  each shown failing on a spoiled input ([doc/checks.rst](doc/checks.rst)).

Open:

- The static drop on `VDD` and the port buffer of `sample_tvalid`, as above.
  The next whole run, on commit 6128d4e or later, decides the second.
- Only 154 of the die's 770 DRC windows are checked in a run, as the
  sign-off command samples them.
- The cell count is 118,511 after synthesis against the planned 50,000, at
  the smallest decimator setting. The specification (Size) gives the counts
  and the correction.
- Hold margins are thin at the scan links: +6.6 ps at FF in shift.
- Five mutants survive; the test plan argues four of them equivalent without
  a machine proof, and the fifth (23) is not analysed.
- The bench's runs take 50 s in all, over the 40 s that keeps gate
  simulation and mutants quick.
- A possible NR hang, found by reading the RTL: an armed NR slot whose beat 0
  comes while a captured NR occasion still runs stops the interpolator's
  grid, so that capture never ends. The bench has no case for it.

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
