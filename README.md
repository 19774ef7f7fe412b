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

Release 1.5 is release 1.4 with the forward transform's headroom mended,
placed, routed and signed off anew at the same footprint. A forward frame
now halves in the first six stages that it passes, a gain of 1/64 at both
sizes, so no stage saturates for a preamble up to full scale. Release 1.4
saturated for strong wideband input well under full scale and reported a
false detection half a transform from the true peak. PEAK and NOISE read
about a quarter of release 1.4's values for LTE and a sixteenth for NR, and
a threshold keeps its meaning. Release 1.4 is release 1.3 with three faults
mended (a window whose peak is 0 is detected only at a threshold of 0, a
subframe never takes the configuration of one commit and the frame number
of another, and every synchronizer flop stays off the scan chains) and the
register file of the 128-point delay line between a `VDD` and a `VSS` bump
column, with the static drop judged at the slow corner. Release 1.3 is
release 1.2's function with clock gates on the load-enabled register groups
and the delay-line memories accessed only while the engine runs. Release
1.2 is release 1.1's routed layout with one functional ECO in the
scheduler, the refused arm (interface specification, Occasions). The
integration notes (Releases, Known limits) give each release's changes and
limits.

| Release | Commit | Build | Sign-off |
|---|---|---|---|
| 1.5 | eaa6ec4 | `make signoff` at the commit: release 1.4's RTL with six forward halvings, synthesis with inferred clock gates, placed and routed anew, `signoff/prach.toml` with the locked limits, which judge the drop at SS | run fix-04: `make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record` from a clean checkout of commit 66e5099 (the same flow and test inputs), with the lock folder beside it: SIGNOFF PASS (28 passed, 6 with nothing to judge), `lock` passed, every goal met, own checks PASS, known-data run on the final netlist PASS; `rtl` noted that 928 of 94,299 compare points rest on 20,000 random cycles. The final DEF and netlist are identical to those of run fix-01 (commit ba3a787). Run fix-05, `make signoff THREADS=8 SIGNOFF_JOBS=10` without `--record` on a clean checkout of eaa6ec4 with the lock folder beside it: SIGNOFF PASS (29 passed, `lock` and `record` among them), own checks PASS, known-data run PASS, every figure equal to fix-04's, and a second DRC draw (`--seed 2`) on its layout PASS. |
| 1.4 | a49275a | `make signoff` at the commit: RTL of the three mends, synthesis with inferred clock gates, placed and routed anew, `signoff/prach.toml` with the locked limits | run fix-02 from a clean checkout of commit b65339a with the lock folder beside it: SIGNOFF PASS (28 passed, 6 with nothing to judge), own checks PASS; run fix-03 without `--record` at a49275a: SIGNOFF PASS (29 passed, `record` among them), final DEF and netlist identical to fix-02's |
| 1.3 | 251181f | `make signoff` at the commit: synthesis with inferred clock gates, placed and routed anew, `signoff/prach.toml` with the release's power, cell and area goals | run power-03: `make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record` from a clean checkout of commit 251181f: SIGNOFF PASS (27 passed, 7 with nothing to judge) with the drop judged at the typical corner; at SS its drop on `VDD` is 3.10% (run ir-01), over the limit |
| 1.2 | 97f2b7a | `make eco-signoff` at the commit: release 1.1's routed layout with 172 gates added by the ECO script | run eco-02 from a clean checkout of the commit, `signoff/prach-eco.toml`: SIGNOFF PASS (28 passed, 6 with nothing to judge), own checks PASS |
| 1.1 | 78a17e0 | `make signoff` at the commit (layout of commit cdca9fc) | run flow-09: SIGNOFF PASS, own checks PASS, `--release` PASS; run rel-13 at commit 97f2b7a, `make signoff`: SIGNOFF PASS, own checks PASS, final DEF identical to flow-09's |

Release 1.0 (commit 4d8ce9b) came before them and was not signed off: its
run, flow-08, missed the static drop on `VDD` (3.13%) and the port buffer
of `sample_tvalid`.

Run fix-01 signed off commit ba3a787, which holds release 1.5's RTL and
flow, with no lock folder beside its checkout. The lock then held release
1.3's expected packets, so `lock` failed on that commit and continuous
integration refused it. It is not a release.

The records are [runs/fix-04-release-1.5.rst](runs/fix-04-release-1.5.rst)
(release 1.5), [runs/fix-02-release-1.4.rst](runs/fix-02-release-1.4.rst)
(release 1.4), [runs/fix-01-four-faults.rst](runs/fix-01-four-faults.rst)
(the four faults and the drop at SS),
[runs/power-02-clock-gating.rst](runs/power-02-clock-gating.rst) (release
1.3, with [runs/power-01-baseline.rst](runs/power-01-baseline.rst)),
[runs/eco-02-reference.rst](runs/eco-02-reference.rst) (release 1.2) and
[runs/flow-09-register-file.rst](runs/flow-09-register-file.rst) (release
1.1), and the figures of run fix-04 stand in `runs/signoff.csv`. `eco/`
keeps release 1.2's ECO script and patches, which run at commit 97f2b7a
(`make eco-signoff`); nothing at the head includes them, and CI does not run
them. Commits after eaa6ec4 add documents, the run records and the layout
pictures. A CI trial, `.ci/run` on a clean checkout of commit b74ff83 (the
flow and test inputs of the release) with the lock folder beside it and an
empty home, passed in 15 minutes (placed slack -7.9 ps with ideal clocks,
equivalence EQUIVALENT in 46 s).
`tb/pending` is empty.

## Targets and results

Figures come from the runs named: fix-02 is release 1.4's whole sign-off
run and fix-04 release 1.5's, each with power and drop at SS, and the CI
trial is `.ci/run` on a clean checkout of the head. Run records are in
[runs/](runs/).

| Target | Specification | Release 1.4 (fix-02) | Release 1.5 (fix-04) |
|---|---|---|---|
| Clock `clk` | 1,105.92 MHz (904.22 ps), SS 0.63 V 100 C, 27 ps setup uncertainty, 5% OCV | +24.9 ps routed (func, SS) | +21.8 ps routed (func, SS), in the root spectrum's product; placed with ideal clocks -7.9 ps, total -15.3 ps (CI trial), closed after the tree |
| Hold | 8 ps uncertainty, FF too | +7.8 ps (FF, shift) and +9.8 ps (FF, func); 5,776 hold buffers | +5.0 ps (FF, shift) and +7.0 ps (FF, func), into a decimator ring register; 7,194 hold buffers |
| Clock `reg_clk` | 100 MHz, asynchronous | met in both modes | met in both modes |
| Scan shift | 100 MHz on both clocks, 12 chains, every flop but the synchronizers on a chain | 12 chains, 30,776 scan flops, the 19 synchronizer flops off the chains | 12 chains (2,689 or 2,690 flops on `clk`, 1,190 on `reg_clk`), 30,776 scan flops; the 19 flops of the 7 synchronizers off the chains; every chain shifts, and all 391 clock gates open in shift |
| Clock gating | full scan and clock gating | 391 gates, every test enable on `scan_en` | 391 gates (379 inferred on groups of 8 to 64 bits), 93.0% of the flip-flops behind a gate, every test enable on `scan_en` |
| Power on the workload | the logic at most four fifths of release 1.2's (goal of release 1.3, 38.13 mW) | SS: 109.77 mW, of which logic 25.27 mW | SS: 111.67 mW, of which logic 27.17 mW; clock tree with its gates 5.31 mW, flip-flops 15.55 mW |
| Cells | about 50,000 | 101,573 after synthesis; 115,848 in the layout | 101,528 after synthesis (goal at most 118,429); 116,366 in the layout |
| Cell area | at most release 1.2's 21,735 um2 (goal of release 1.3) | 19,530 um2 | 19,527 um2 |
| SRAM macros | 14, no 256x256 instance | 14; no withdrawn shape | 14; no withdrawn shape in the netlist or GDS |
| LTE report latency | at most 150,000 cycles, 16 roots | 142,349 | 142,349 |
| NR report latency | at most 25,000 cycles, 8 roots | 19,356 | 19,356 |
| Sample stalls | none | 0 in every run | 0 in every run |
| Outline | rectangle 1.6 to 1, long edge south, 53% utilization | frozen: die 344.736 x 215.460 um, core 340.416 x 211.140 um; 50.79% | unchanged (frozen outline); 50.78% |
| SLVT share | at most 25% of cells | 5.5% (6,317 of 115,848 cells) | 5.0% (5,775 of 116,366 cells) |
| Pins | release 1.2's abstract and the south order: fabric order, stream 0 westmost, I before Q, LSB first | every pin as in release 1.2's table | every one of the 442 pins on its layer and place of release 1.2's table, and the south order, in the final layout's abstract and GDS |
| Layers | signals M1 to M7, power M8 and M9 | as specified | as specified |
| Static IR drop | at most 3% per rail, at SS (0.63 V, so 18.9 mV) | SS: `VDD` 2.39% (15.1 mV) and `VSS` 1.88% (11.9 mV), at the register file | SS: `VDD` 2.39% (15.1 mV) and `VSS` 1.88% (11.9 mV), at the register file |
| Port buffers | a buffer at every port | every port buffered | every port buffered |
| DRC, routing, LVS | kit deck clean, no open or short | DRC passes (154 windows, and 154 others with `--seed 2`), 0 router markers, routing and LVS pass | DRC passes (154 windows, and 154 others with `--seed 2`), 0 router markers, routing and LVS pass |
| Transform headroom | 16-bit samples on every stream, preambles reported with their power | saturates for strong wideband input; the headroom tests fail | no stage saturates for a preamble up to full scale; the `headroom` run, the unit test's check and the generator's comparison with an exact chain pass |
| Bench, coverage, mutants | 90% lines and branches | 11 runs pass on the RTL (31.6 s) and 22 of 22 on the netlists; 99.3% lines and 98.1% branches; 28 of 30 mutants caught and 2 proved equivalent, 18 of 20 | 12 runs pass on the RTL (26.4 s) and 24 of 24 on the netlists; 99.3% lines and 98.1% branches; 28 of 30 mutants caught and 2 proved equivalent, 18 of 20 |
| Equivalence | placed netlist equal to the RTL; final netlist equal to the synthesized one | `equiv` and `rtl` pass | `equiv` passes and `rtl` passes; the project's check of the placed netlist EQUIVALENT in 46 s in the CI trial, with each clock gate taken as its registers' enable |

## State

Release 1.5 is signed off at commit eaa6ec4 (runs fix-04 and fix-05), with the static
drop judged at the slow corner. Release 1.4 is signed off at commit a49275a
(runs fix-02 and fix-03). Release 1.3 (commit 251181f, run power-03) was
signed off with the drop at the typical corner and misses it at SS (3.10%
on `VDD`, run ir-01). Release 1.2 is signed off at commit 97f2b7a (run
eco-02), and release 1.1 at commit cdca9fc (run flow-09) and again at
97f2b7a (run rel-13). The RTL changed after its freeze (specification, RTL
freeze) in two places for release 1.3, in two for release 1.4 and in one
for release 1.5, each for a stated reason, and the outline stays frozen
(`flow/outline.mk`).

Closed:

- The specification with its chapters, the port and register interface, and
  the review table with a test or run for every finding of the plan's
  reviews, release 1.3's P1 to P6 among them.
- Bit-accurate models of every unit, the RTL of every unit at full size,
  unit tests against the models, and the top-level testbench with its
  twelve sign-off runs and the workload's latency figures.
- Constraints for the functional and shift modes; synthesis with inferred
  clock gates, floorplan, power grid over the memories, scan with every
  gate's test enable on `scan_en` and every synchronizer flop off the
  chains, placement, clock tree with the memory clock pins on the register
  tree, routing with no router marker, and GDS without any 256x256 view.
- The static drop at the slow corner: the grid over the memories, the
  centred feed model and the register file placed between a `VDD` and a
  `VSS` bump column give 2.39% on `VDD` and 1.88% on `VSS` at SS
  ([runs/flow-08-closure.rst](runs/flow-08-closure.rst),
  [runs/flow-09-register-file.rst](runs/flow-09-register-file.rst),
  [runs/fix-01-four-faults.rst](runs/fix-01-four-faults.rst),
  [runs/fix-02-release-1.4.rst](runs/fix-02-release-1.4.rst),
  [runs/fix-04-release-1.5.rst](runs/fix-04-release-1.5.rst)). The
  integration notes (Power) give the SoC its share at SS.
- Three faults of release 1.3 (release 1.4), each with a test that fails on
  release 1.3 and passes now: windows with no power (bench run `zero_input`
  and the detector unit test), a commit that meets a subframe's beat 0
  (`tests/unit/control/commit_tb.sv`), and the synchronizers on the scan
  chains (the placed-layout check, which fails on release 1.3's layout and
  in its demonstration) ([runs/fix-01-four-faults.rst](runs/fix-01-four-faults.rst)).
- The forward transform's headroom (release 1.5): six forward halvings at
  both sizes, so that no stage saturates for a preamble up to full scale,
  with three tests that fail on release 1.4 and pass now, in sign-off and
  CI: the bench run `headroom`, the transform unit test's check on 48
  full-scale wideband frames of each size, and the generator's comparison
  of the model with an exact chain (`make cases-headroom`)
  ([runs/fix-04-release-1.5.rst](runs/fix-04-release-1.5.rst)).
- Hold repair by class, with margins set from the measured correlation and
  the scan chains ordered by clock-tree leaf after the tree.
- The port buffers stay from global placement on.
- The hand-off views (`make handoff`) with the pin-order check and the pin
  table of release 1.2's abstract, the integration notes and the record of
  the rebank.
- The project's own checks: scan shift through all 12 chains, four-state
  reset, the three-cycle store read, the layout targets, the pin order, the
  pin table and the clock gates' test enables, each shown failing on a
  spoiled input ([doc/checks.rst](doc/checks.rst)).
- The refused arm (release 1.2, now in `rtl/`): the rule in the interface
  specification, the model, two sign-off runs and five runs outside
  sign-off at the thresholds (`make bench-edges`), shown failing on a
  scheduler that takes the arm (`make bench-demo`), and the scheduler unit
  test ([runs/eco-01-refused-arm.rst](runs/eco-01-refused-arm.rst),
  [runs/eco-02-reference.rst](runs/eco-02-reference.rst)).
- Power recovery (release 1.3): the breakdown of release 1.2's power, clock
  gates inferred on groups of 8 to 64 bits beside their registers, the
  delay-line memories enabled only while the engine runs, the memories'
  accesses counted, and no unknown read data reaching a result, in
  four-state runs of the RTL and the netlists
  ([runs/power-02-clock-gating.rst](runs/power-02-clock-gating.rst)).

Open:

- Only 154 of the die's 770 DRC windows are checked in a run, as the
  sign-off command samples them. On the layouts of releases 1.4 and 1.5
  a second draw (`--seed 2`) passed as well.
- The cell count is 101,528 after synthesis against the planned
  50,000, at the smallest decimator setting. The specification (Size) gives
  the counts and the correction.
- Hold margins are thin: +5.0 ps at FF in shift and +7.0 ps in func.
  Release 1.5 needs 7,194 hold buffers, because the fine gates put
  neighbouring flops of shift registers on separate branches.
- Placement-stage timing: with ideal clocks the placed slack is -7.9 ps
  (total -15.3 ps) in the CI trial, against -143.3 ps in release 1.4's.
  Every end closes after the tree (+21.8 ps routed).
- The gate-level runs of the bench on the final netlist run about 1.5 times
  slower than release 1.2's, so the sign-off configuration gives every tool
  four times the time-out (`patience = 8`).
- Four mutants survive (18, 21, 97 and 107); the test plan argues them equivalent
  without a machine proof.
- The bench's twelve runs took 26.4 s in fix-04, under the 40 s
  that keeps gate simulation and mutants quick, but 45 s in the CI trial,
  beside its own placement, so the margin depends on the load.
  Five further runs at the refusal thresholds stand outside sign-off.
- The refusal thresholds are tested at a ratio of 1.0 with beats on their
  grid, outside sign-off, so mutants and gate-level runs do not use those
  runs. The one case that beat jitter can change has no run
  ([doc/verification.rst](doc/verification.rst), Known gaps).
- In every release an occasion that has not started by its technology's
  next taken arm is dropped without a count; the interface specification
  asks for every occasion to start within its subframe or slot.
- From an all-unknown start, a four-state run of a netlist leaves the `clk`
  side of the register commit crossing unknown after the `clk` reset, so
  the netlist runs of the known-data check start from random flop values.
  No spurious commit was seen in 90 random two-state starts of `registers`
  on the RTL, but no proof covers it.
- The NR sensitivity that the 256-point forward gain of 1/64 costs where
  the input noise is near 60 rms is estimated at 2 to 3 dB against an exact
  chain, and no run measures it.
- The memories' power figures rest on their typical-only views, which
  charge every clock edge, so `power_mw` does not show the delay lines'
  saving; the access counts do. The drop analysis counts the register file
  at about 7.6 mW for the same reason.

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It runs the bench, coverage and mutant checks of the sign-off command on the
RTL, the unit tests of every unit against its model, the case generator's
comparison of the model with an exact chain on the `headroom` case, the
runs at the refusal thresholds with the refused runs shown failing on a
scheduler that takes the arm, the known-data runs on the RTL with their failing demonstration,
synthesis, floorplan and placement with their checks, equivalence of the
placed netlist with the RTL, the known-data run on the synthesized netlist,
the early sign-off on the placed layout, and the layout target check with
its failing demonstration. `make place`, `make timing`, `make bench` and
`make unit` run the steps alone. Results go to `build/`, which you can make a
link to a cache folder.

`make signoff` rebuilds the layout from a clean build folder to GDS, runs the
whole sign-off (`signoff run signoff/prach.toml`, both modes at the slow,
typical and fast corners) with `SIGNOFF_JOBS` cores, then the project's own
checks of the same layout (`make own-checks`), the known-data run on its
netlist and the power breakdown (`make power-breakdown`). `make
own-checks-demo` shows each own check failing on a spoiled input. `make
handoff` writes the hand-off views of the final layout into `build/handoff/`
(GDS, abstract, netlist, Liberty and SPEF at SS, TT and FF, and the
constraints of both modes) and holds their pins to the fabric's order and to
release 1.2's table; [doc/integration.rst](doc/integration.rst) says which
view serves which step. `make accesses` and `make accesses-release-1.2`
count the memories' accesses in the workload run. `make floorplan-image`,
`make image`, `make clock-report` and `make read-path` draw and report the
final layout.

Releases 1.1 to 1.4 build from their own commits: `make signoff` at
78a17e0, `make eco-signoff` at 97f2b7a, and `make signoff` at 251181f and at
a49275a, each in a clean checkout.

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
| `tb/`, `tests/` | Top-level testbench and the pending list, case generator and generated cases, unit tests, the deliberate fault of the bench demonstration, the access and known-data tests |
| `constraints/` | SDC of the functional and shift modes |
| `flow/`, `tools/` | Technology set-up, floorplan, grid, scan, placement, checks, hand-off views, the pin table of release 1.2 and the power breakdown; the tool layer |
| `checks/` | The project's own checks of the final layout |
| `eco/` | Release 1.2's ECO script and patches, which run at commit 97f2b7a and not at the head |
| `signoff/` | Sign-off configuration with the release's goals, and the locked limits |
| `runs/` | Table of layout runs and a record of each run that decided something |
| `doc/` | Specification, chapters, integration notes and the rebank record |
