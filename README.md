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

Release 1.3 is release 1.2's function, built anew from `rtl/` at release
1.2's footprint with clock gates on the load-enabled register groups, and
with the transform's delay-line memories accessed only while the engine
runs. It draws 32.26 mW of logic power on the workload, against release
1.2's 47.66 mW, for the same results and cycle counts at the ports. Release
1.2 is release 1.1's routed layout with one functional ECO in the
scheduler: an arm of a technology that comes while that technology's
capture still runs is refused, so the running occasion is reported on its
own samples and the refused occasions count as overruns (interface
specification, Occasions). The integration notes (Releases, Known limits)
give each release's changes and limits.

| Release | Commit | Build | Sign-off |
|---|---|---|---|
| 1.3 | 251181f | `make signoff` at the commit: synthesis with inferred clock gates, placed and routed anew, `signoff/prach.toml` with the release's power, cell and area goals | run power-02: `make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record` from a clean checkout of commit 034741a: SIGNOFF FAIL on `gatesim` alone (the final netlist's reset run had no verdict within its 20-minute time-out), 26 passed, every goal met, own checks PASS; `rtl` noted that 1,608 of 94,296 compare points rest on 20,000 random cycles. Commit 251181f lengthens the time-outs; run power-03: `make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record` from a clean checkout of commit 251181f: SIGNOFF PASS (27 passed, 7 with nothing to judge), every goal met, own checks PASS; `rtl` noted that 1,608 of 94,296 compare points rest on 20,000 random cycles |
| 1.2 | 97f2b7a | `make eco-signoff` at the commit: release 1.1's routed layout with 172 gates added by the ECO script | run eco-02 from a clean checkout of the commit, `signoff/prach-eco.toml`: SIGNOFF PASS (28 passed, 6 with nothing to judge), own checks PASS; `rtl` noted that 1,591 of 94,296 compare points rest on 20,000 random cycles |
| 1.1 | 78a17e0 | `make signoff` at the commit (layout of commit cdca9fc) | run flow-09: SIGNOFF PASS, own checks PASS, `--release` PASS; run rel-13 at commit 97f2b7a, `make signoff`: SIGNOFF PASS (28 passed, 6 with nothing to judge), own checks PASS, final DEF identical to flow-09's; `rtl` noted that 1,604 of 94,296 compare points rest on 20,000 random cycles |

Release 1.0 (commit 4d8ce9b) came before them and was not signed off: its
run, flow-08, missed the static drop on `VDD` (3.13%) and the port buffer
of `sample_tvalid`.

The records are [runs/power-02-clock-gating.rst](runs/power-02-clock-gating.rst)
(release 1.3, with [runs/power-01-baseline.rst](runs/power-01-baseline.rst),
where release 1.2's power went), [runs/eco-02-reference.rst](runs/eco-02-reference.rst)
(release 1.2) and [runs/flow-09-register-file.rst](runs/flow-09-register-file.rst)
(release 1.1), and the figures of release 1.3's run power-03 stand in
`runs/signoff.csv`. Runs power-02 and power-03 ran without a lock folder
beside the checkout, so `lock` had nothing to compare. Commits after 251181f add
documents, the layout pictures, the run's figures and one fix to CI's
placed-layout check (commit 8ecddd2), which had held the placement to 53%
utilization from below, where release 1.3's takes 49.6% of the frozen
outline. A CI trial, `.ci/run` on a clean checkout of 8ecddd2 with an empty
home, passed in 29 minutes on a machine that was running a sign-off beside
it (placed slack -77.6 ps, equivalence EQUIVALENT in 131 s). `tb/pending`
is empty.

## Targets and results

Figures come from the runs named: eco-02 is release 1.2's whole sign-off
run on commit 97f2b7a, power-02 release 1.3's on commit 034741a (its layout
is the one that commit 251181f builds, which changes only the sign-off's
time-outs), and power-02a the trial layout of the same content. Release 1.1's
figures are in its record and, for timing and layout, equal release 1.2's
but where the ECO touched them. Run records are in [runs/](runs/).

| Target | Specification | Release 1.2 (eco-02) | Release 1.3 (power-02, power-03) |
|---|---|---|---|
| Clock `clk` | 1,105.92 MHz (904.22 ps), SS 0.63 V 100 C, 27 ps setup uncertainty, 5% OCV | worst setup slack +19.6 ps routed (func, SS) | +16.0 ps routed (func, SS), in the interpolator's result; placed with ideal clocks -77.6 ps (8.6% of the period, trial power-02a) |
| Hold | 8 ps uncertainty, FF too | +3.55 ps (shift, FF), on a scan link | +1.48 ps (FF, both modes), from `scan_in[11]` into the first flop of the `reg_clk` reset synchronizer |
| Clock `reg_clk` | 100 MHz, asynchronous | met in both modes | met in both modes |
| Scan shift | 100 MHz on both clocks, 12 chains | 12 chains (11 x 2,690 on `clk`, 1,194 on `reg_clk`), 30,784 scan flops; every chain shifts | the same chains; every chain shifts, and all 390 clock gates open in shift |
| Clock gating | full scan and clock gating | 12 gates, 50.8% of the flip-flops behind a gate | 390 gates (378 inferred on groups of 9 to 64 bits), 93.1% of the flip-flops behind a gate |
| Power on the workload | the logic at most four fifths of release 1.2's (goal of release 1.3) | 132.16 mW, of which logic 47.66 mW | 116.76 mW, of which logic 32.26 mW (67.7% of release 1.2's, goal 38.13 mW); clock tree 6.80 mW, flip-flops 18.01 mW |
| Memory accesses on the workload | memories judged by accesses (goal of release 1.3) | 3,735,195 in 1,162,637 cycles; each delay line in every cycle | 727,032; each delay line in 159,912 cycles (13.8%) |
| Cells | about 50,000 | 118,429 after synthesis (the reference); 130,980 in the layout | 101,256 after synthesis (goal at most 118,429); 116,536 in the layout, 7,421 of them hold buffers |
| Cell area | at most release 1.2's (goal of release 1.3) | 21,735 um2 | 19,560 um2 |
| SRAM macros | 14, no 256x256 instance | 14; no withdrawn shape | 14; no withdrawn shape in the netlist or GDS |
| LTE report latency | at most 150,000 cycles, 16 roots | 142,349 | 142,349 |
| NR report latency | at most 25,000 cycles, 8 roots | 19,356 | 19,356 |
| Sample stalls | none | 0 in every run | 0 in every run |
| Outline | rectangle 1.6 to 1, long edge south, 53% utilization | frozen: die 344.736 x 215.460 um, core 340.416 x 211.140 um; 53.86% | unchanged (frozen outline); 50.83%, since the gates replaced the enable multiplexers |
| SLVT share | at most 25% of cells | 4.3% | 6.0% (7,035 of 116,536 cells) |
| Pins | release 1.2's abstract (release 1.3) and the south order: fabric order, stream 0 westmost, I before Q, LSB first | 327 south pins in order in the abstract and the GDS labels | every one of the 442 pins on its layer and place of release 1.2's table, and the south order, in the final layout's abstract and GDS and in `make handoff`'s views |
| Layers | signals M1 to M7, power M8 and M9 | as specified | as specified |
| Static IR drop | at most 3% per rail | `VDD` 2.52% and `VSS` 1.11% | `VDD` 2.52% (17.6 mV) and `VSS` 1.11%, at the register file |
| Port buffers | a buffer at every port | every port buffered | every port buffered |
| DRC, routing, LVS | kit deck clean, no open or short | DRC passes (154 windows), 0 router markers, routing and LVS pass | DRC passes (154 windows), 0 router markers, routing and LVS pass |
| Bench, coverage, mutants | 90% lines and branches | 10 runs pass on the RTL (51 s) and 20 on the netlists; 99.3% lines and 98.1% branches; 27 of 30 mutants caught and 1 proved equivalent, 18 of 20 | 10 runs pass on the RTL (49 s in power-03, 58 s in power-02) and 20 of 20 on the netlists in power-03; 99.3% lines and 98.1% branches; 27 of 30 caught and 1 proved equivalent, 18 of 20 |
| Equivalence | placed netlist equal to the RTL; final netlist equal to the synthesized one | `equiv` and `rtl` pass; the project's check EQUIVALENT | `equiv` passes (every next state proved) and `rtl` passes; the project's check of the placed netlist EQUIVALENT in 74 s, with each clock gate taken as its registers' enable |

## State

Release 1.3 is signed off at commit 251181f (run power-03). Run power-02 at
commit 034741a had passed every check and goal but `gatesim`, whose reset
run on the final netlist timed out. Release 1.2 is
signed off at commit 97f2b7a (run eco-02), and release 1.1 at commit
cdca9fc (run flow-09) and again at 97f2b7a (run rel-13). The RTL changed
after its freeze (specification, RTL freeze) in two places for release 1.3,
each with its reason, and the outline stays frozen (`flow/outline.mk`).

Closed:

- The specification with its chapters, the port and register interface, and
  the review table with a test or run for every finding of the plan's
  reviews, release 1.3's P1 to P6 among them.
- Bit-accurate models of every unit, the RTL of every unit at full size,
  unit tests against the models, and the top-level testbench with its ten
  sign-off runs and the workload's latency figures.
- Constraints for the functional and shift modes; synthesis with inferred
  clock gates, floorplan, power grid over the memories, scan with every
  gate's test enable on `scan_en`, placement, clock tree with the memory
  clock pins on the register tree, routing with no router marker, and GDS
  without any 256x256 view.
- The static drop: the grid over the memories, the centred feed model and
  the register file aligned to the mesh took `VDD` from 30.5% to 2.52%
  ([runs/flow-08-closure.rst](runs/flow-08-closure.rst),
  [runs/flow-09-register-file.rst](runs/flow-09-register-file.rst)).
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
- Power recovery (release 1.3): the breakdown of release 1.2's power, 378
  clock gates inferred on groups of 8 to 64 bits beside their registers,
  93.1% of the flip-flops behind a gate, the delay-line memories enabled
  only while the engine runs, the memories' accesses counted, and no
  unknown read data reaching a result, in four-state runs of the RTL and
  the netlists ([runs/power-02-clock-gating.rst](runs/power-02-clock-gating.rst)).

Open:

- Only 154 of the die's 770 DRC windows are checked in a run, as the
  sign-off command samples them. On release 1.1's layout a second draw
  (`--seed 2`) passed as well; release 1.3's layout had one draw.
- The cell count is 101,256 after synthesis against the planned 50,000, at
  the smallest decimator setting. The specification (Size) gives the counts
  and the correction.
- Hold margins are thin: +1.48 ps at FF in both modes, on the path from
  `scan_in[11]` into the first flop of the `reg_clk` reset synchronizer
  (release 1.2: +3.55 ps on a scan link). Release
  1.3 needs 7,421 hold buffers against release 1.2's 4,249, because the
  fine gates put neighbouring flops of shift registers on separate
  branches.
- Placement-stage timing: with ideal clocks the placed slack is -77.6 ps
  (8.6% of the period) at 309 ends, against -54.5 ps in release 1.2's CI.
  Every one closes after the tree (+16.0 ps routed).
- The gate-level runs of the bench on release 1.3's final netlist run about
  1.5 times slower than release 1.2's, so the sign-off configuration gives
  every tool four times the time-out (`patience = 8`).
- Four mutants survive; the test plan argues them equivalent without a
  machine proof. A fifth (23) is proved equivalent by the sign-off's
  mutant check, but survives in CI, where the same proof can run out of its
  CPU limit on a loaded machine.
- The bench's ten sign-off runs take 49 s in all in power-03 and 58 s in
  power-02 (51 s in eco-02), over the 40 s that keeps gate simulation and mutants quick. The
  gates did not lengthen the RTL runs; the two refused runs are as long as
  their cases need, so five further runs stand outside sign-off.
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
- The memories' power figures rest on their typical-only views, which
  charge every clock edge, so `power_mw` does not show the delay lines'
  saving; the access counts do.

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It runs the bench, coverage and mutant checks of the sign-off command on the
RTL, the unit tests of every unit against its model, the runs at the refusal
thresholds with the refused runs shown failing on a scheduler that takes the
arm, the known-data runs on the RTL with their failing demonstration,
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

Releases 1.1 and 1.2 build from their own commits: `make signoff` at
78a17e0 and `make eco-signoff` at 97f2b7a, each in a clean checkout.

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
| `signoff/` | Sign-off configuration with the release's goals, and the locked limits |
| `runs/` | Table of layout runs and a record of each run that decided something |
| `doc/` | Specification, chapters, integration notes and the rebank record |
