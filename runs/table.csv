run,design,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,record
flow-01,prach RTL (DECIM_MULTIPLIERS 8),place,19.4,0.0,-3.3,,not run,36090 (synthesis),runs/flow-01-first-rtl.rst
flow-02a,prach RTL with clock gates (DECIM_MULTIPLIERS 6),cts (memories on the clock port net),-394.6 (scan_en in the flow only),not kept,not kept,,not run,not kept,runs/flow-02-clock-tree.rst
flow-02b,prach RTL with clock gates (DECIM_MULTIPLIERS 6),cts (walk across gates),-159.8 (rst_n to sample_tready),-159.8,+15.0 (margin met),,not run,not kept,runs/flow-02-clock-tree.rst
flow-02c,prach RTL with clock gates (DECIM_MULTIPLIERS 6),cts (delay and tap buffers),+2.9,0.0,+15.0 (margin met),,not run,39274 (55.5%),runs/flow-02-clock-tree.rst
flow-03a,prach RTL with clock gates (DECIM_MULTIPLIERS 6),global route (DRT-0073 on 3284 memory pins),,,,,,,runs/flow-03-first-route.rst
flow-03b,prach RTL with clock gates (DECIM_MULTIPLIERS 6),detailed route,not kept,not kept,not kept,149 edges listed,113,not kept,runs/flow-03-first-route.rst
flow-03c,prach RTL with clock gates (DECIM_MULTIPLIERS 6),detailed route,not kept,not kept,not kept,153 edges listed,6,not kept,runs/flow-03-first-route.rst
flow-03d,prach RTL with clock gates (DECIM_MULTIPLIERS 6),GDS,+16.2 (SS extracted),0.0,+10.0 (FF extracted),not kept,3,not kept,runs/flow-03-first-route.rst
flow-03e,prach RTL with clock gates (DECIM_MULTIPLIERS 6),GDS,+15.8 (SS extracted),0.0,+8.2 (FF extracted),146 edges listed,0,39274 (56%),runs/flow-03-first-route.rst
signoff-a,prach RTL with clock gates (DECIM_MULTIPLIERS 6),sign-off (stopped at 58 min),+22.3 (SS func),0.0,-2.8 (FF shift),146 edges listed,0 router; DRC 4 of 154 windows,39274 (56%),runs/flow-04-first-signoff.rst
flow-05,prach RTL with clock gates (DECIM_MULTIPLIERS 6),sign-off (DRC 24 of 154 windows at 75 min),+12.1 (SS func),0.0,+16.7 (FF shift),113 edges listed,0 router; DRC not finished,40984 (58%),runs/flow-05-signoff.rst
ci-place,prach RTL of flow-05 (DECIM_MULTIPLIERS 6),place (CI from a clean checkout),+6.5,0.0,-2.2 (before hold repair),,not run,,make timing in CI
flow-06a,frozen RTL (DECIM_MULTIPLIERS 6),GDS (outline from the synthesized area),+37.2 (SS func),0.0,+9.8 (FF),"143 edges listed, none short",0 router,39385 (55.5%),runs/flow-06-freeze.rst
flow-06b,frozen RTL (DECIM_MULTIPLIERS 6),GDS (frozen outline),+13.6 (SS func),0.0,+0.3 (FF shift),"127 edges listed, none short",0 router,39445 (54.9%),runs/flow-06-freeze.rst
flow-06,frozen RTL (DECIM_MULTIPLIERS 6),whole sign-off (ir; drc; gatesim time-out; record),+13.6 (SS func),0.0,+0.3 (FF shift),"127 edges listed, none short","0 router; 10,086 DRC (M7.W.2)",39445 (54.9%),runs/flow-06-freeze.rst
flow-07a,frozen RTL (DECIM_MULTIPLIERS 6),whole sign-off (ir 40% VSS; drc),+19.2 (SS func),0.0,+9.7 (FF),not kept,"0 router; 20,415 DRC (M5.W.3)",39413 (54.8%),runs/flow-07-grid.rst
flow-07b,frozen RTL (DECIM_MULTIPLIERS 6),whole sign-off (ir 29.7% VSS),+30.8 (SS func),0.0,+8.1 (FF shift),"24 edges listed, none short",0 router; 0 DRC,39441 (54.9%),runs/flow-07-grid.rst
ci-place-07,frozen RTL (DECIM_MULTIPLIERS 6),place (CI from a clean checkout of commit 5d054bc),-85.1,-7670.5,-0.4 (before hold repair),,not run,,make timing in CI
flow-08a,frozen RTL (DECIM_MULTIPLIERS 6),GDS (rebuild of commit f97c1ad; ir 30.45% VDD with the centred feed),+30.8 (SS func),0.0,+8.1 (FF shift),,0 router,39441 (55%),runs/flow-08-closure.rst
flow-08b,frozen RTL (DECIM_MULTIPLIERS 6),GDS (M8 over the memories; ir 5.37% VDD),not run,not run,not run,,976 router,38889 (54%),runs/flow-08-closure.rst
flow-08c,frozen RTL (DECIM_MULTIPLIERS 6),GDS (rail stacks on their own rail; ir 5.38% VDD),+23.4 (SS func),0.0,+6.2 (FF),,0 router,39393 (55%),runs/flow-08-closure.rst
place2,frozen RTL (DECIM_MULTIPLIERS 6),place (repair at high effort),-13.9,-57.5,,,not run,,make timing; runs/flow-08-closure.rst
flow-08d,frozen RTL (DECIM_MULTIPLIERS 6),GDS (chains by leaf; hold margins by class; ir 5.37% VDD),+33.5 (SS func),0.0,+6.6 (FF shift),,0 router,38644 (54%),runs/flow-08-closure.rst
flow-08e,frozen RTL (DECIM_MULTIPLIERS 6),GDS (M8 every 2.7 um; drop estimate 4.42% VDD),not run,not run,not run,,0 router,38817 (54%),runs/flow-08-closure.rst
flow-08f,frozen RTL (DECIM_MULTIPLIERS 6),GDS (M8 and M9 every 2.7 um; drop estimate 3.31% VDD),+23.8 (SS func),0.0,+5.7 (FF),,0 router,38707 (54%),runs/flow-08-closure.rst
flow-08g,frozen RTL (DECIM_MULTIPLIERS 6),GDS (delay-line column aligned west; drop estimate 3.13% VDD),not run,not run,not run,,0 router,38672 (54%),runs/flow-08-closure.rst
ci-place-08,frozen RTL (DECIM_MULTIPLIERS 6),place (CI from a clean checkout of commit bc60ee2),+6.4,0.0,-0.8 (before hold repair),,not run,,make timing in CI
ptrial,frozen RTL (DECIM_MULTIPLIERS 6),place (port buffers kept from global placement on),-27.6,-352.2,-1.4 (before hold repair),,not run,,make timing; runs/flow-08-closure.rst
swap,frozen RTL (DECIM_MULTIPLIERS 6),GDS (register file under a VDD bump row; drop estimate 3.18% VDD),not run,not run,not run,,0 router,not kept,runs/flow-09-register-file.rst
align,frozen RTL (DECIM_MULTIPLIERS 6),GDS (register file centred on a VDD strap of M9; drop estimate 3.01% VDD),not run,not run,not run,,0 router,not kept,runs/flow-09-register-file.rst
align2,frozen RTL (DECIM_MULTIPLIERS 6),GDS (register file also lowered 0.288 um; drop estimate 2.51% VDD),not run,not run,not run,,0 router,not kept,runs/flow-09-register-file.rst
flow-09,frozen RTL (DECIM_MULTIPLIERS 6),whole sign-off (SIGNOFF PASS; ir 2.52% VDD),+20.0 (SS func),0.0,+3.4 (FF shift),,0 router; 0 DRC,38689 (53.8%),runs/flow-09-register-file.rst
ci-place-09,frozen RTL (DECIM_MULTIPLIERS 6),place (CI from a clean checkout of commit 0eecdfa),-54.5,-559.7,-0.9 (before hold repair),,not run,,make timing in CI; runs/flow-09-register-file.rst
drc-seed2,frozen RTL (DECIM_MULTIPLIERS 6),DRC of the flow-09 layout (second draw of 154 windows),,,,,0 DRC,,runs/flow-09-register-file.rst
release-1.1,frozen RTL (DECIM_MULTIPLIERS 6),sign-off --release of the flow-09 layout (SIGNOFF PASS),+20.0 (SS func),0.0,+3.4 (FF shift),,0 router; 0 DRC,38689 (53.8%),runs/flow-09-register-file.rst
rel-12,frozen RTL (DECIM_MULTIPLIERS 6),make signoff from a clean checkout of commit 4b1747e (SIGNOFF PASS; final DEF and netlist identical to flow-09),+20.0 (SS func),0.0,+3.4 (FF shift),,0 router; 0 DRC,38689 (53.8%),runs/eco-01-refused-arm.rst
eco-trial-1,release 1.2 RTL (refused arm),ECO on the flow-09 layout (arm gated after its decode),-76.3 (SS func; 27 endpoints),,+3.4 (FF shift),,0 router,,runs/eco-01-refused-arm.rst
eco-trial-4,release 1.2 RTL (refused arm),ECO on the flow-09 layout (enable gated; 172 cells),+19.6 (SS func),0.0,+3.55 (FF shift),,0 router,,runs/eco-01-refused-arm.rst
eco-01,release 1.2 RTL (refused arm),make eco-signoff from a clean checkout of commit a769832 (SIGNOFF FAIL on equiv alone; own checks PASS),+19.6 (SS func),0.0,+3.55 (FF shift),,0 router; 0 DRC,38710 (53.86%),runs/eco-01-refused-arm.rst
eco-01-equiv10,release 1.2 RTL (refused arm),equiv alone on the eco-01 layout at patience 10 (FAIL: 38 of 30794 next states undecided),,,,,,,runs/eco-01-refused-arm.rst
eco-02-equiv,release 1.2 RTL (refused arm),equiv alone on the eco-01 layout against the reference built with release 1.1's synthesis choices (PASS in 145 s),,,,,,,runs/eco-02-reference.rst
eco-02,release 1.2 RTL (refused arm),make eco-signoff from a clean checkout of commit 97f2b7a (SIGNOFF PASS; own checks PASS),+19.6 (SS func),0.0,+3.55 (FF shift),,0 router; 0 DRC,38710 (53.86%),runs/eco-02-reference.rst
rel-13,frozen RTL (DECIM_MULTIPLIERS 6),make signoff from a clean checkout of commit 97f2b7a (SIGNOFF PASS; own checks PASS; final DEF identical to flow-09),+20.0 (SS func),0.0,+3.4 (FF shift),,0 router; 0 DRC,38689 (53.8%),runs/eco-02-reference.rst
power-02a,release 1.3 RTL (clock gates inferred on groups of 8 to 64 bits; delay lines enabled by the engine),make gds on the working tree; signoff slack clocks electrical (PASS) and power (logic 32.259 mW),+16.0 (SS func),0.0,+1.48 (FF),,not run,36534 (50.83%),runs/power-02-clock-gating.rst
power-02,release 1.3 RTL (clock gates inferred on groups of 8 to 64 bits; delay lines enabled by the engine),make signoff from a clean checkout of commit 034741a (SIGNOFF FAIL on gatesim alone: the final netlist's reset run had no verdict in 20 minutes; own checks PASS),+16.0 (SS func),0.0,+1.48 (FF),,0 router; 0 DRC,36534 (50.83%),runs/power-02-clock-gating.rst
power-03,release 1.3 RTL (clock gates inferred on groups of 8 to 64 bits; delay lines enabled by the engine),make signoff from a clean checkout of commit 251181f with patience 8 (SIGNOFF PASS; own checks PASS; final DEF identical to power-02),+16.0 (SS func),0.0,+1.48 (FF),,0 router; 0 DRC,36534 (50.83%),runs/power-02-clock-gating.rst
ir-01,release 1.3 layout rebuilt from commit 7c5e2c4,signoff power and ir at SS (ir FAIL: VDD 3.10% at the register file; VSS 1.36%),,,,,not run,,runs/fix-01-four-faults.rst
ir-02a,release 1.4 RTL with the register file on the VDD bump row (trial),place; static drop at SS with release 1.3's instance power (VDD 3.03%; VSS 2.78%),,,,,not run,,runs/fix-01-four-faults.rst
ir-02b,release 1.4 RTL with the register file between the bump columns (trial),place; static drop at SS with release 1.3's instance power (VDD 2.39%; VSS 1.88%),,,,,not run,,runs/fix-01-four-faults.rst
fix-01,commit ba3a787 RTL (forward transform halving in six stages; zero-peak rule; commit aligned with the frame load; synchronizers off the chains),make signoff from a clean checkout of commit ba3a787 (SIGNOFF PASS without the lock; own checks PASS; VDD 2.39% and VSS 1.88% at SS; CI refused it on lock),+21.8 (SS func),0.0,+5.0 (FF shift),,0 router; 0 DRC,36502 (50.78%),runs/fix-01-four-faults.rst
fix-02,release 1.4 RTL (release 1.3's transform scaling; zero-peak rule; commit aligned with the frame load; synchronizers off the chains),make signoff from a clean checkout of commit b65339a with the lock beside it (SIGNOFF PASS; own checks PASS; VDD 2.39% and VSS 1.88% at SS),+24.9 (SS func),0.0,+7.8 (FF shift),,0 router; 0 DRC,36504 (50.79%),runs/fix-02-release-1.4.rst
fix-03,release 1.4 RTL as fix-02,make signoff without --record from a clean checkout of commit a49275a with the lock beside it (SIGNOFF PASS with record; own checks PASS; final DEF identical to fix-02),+24.9 (SS func),0.0,+7.8 (FF shift),,0 router; 0 DRC,36504 (50.79%),runs/fix-02-release-1.4.rst
fix-04,release 1.5 RTL (forward transform halving in six stages; zero-peak rule; commit aligned with the frame load; synchronizers off the chains),make signoff from a clean checkout of commit 66e5099 with the lock beside it (SIGNOFF PASS; own checks PASS; VDD 2.39% and VSS 1.88% at SS; final DEF identical to fix-01),+21.8 (SS func),0.0,+5.0 (FF shift),,0 router; 0 DRC,36502 (50.78%),runs/fix-04-release-1.5.rst
fix-05,release 1.5 RTL as fix-04,make signoff without --record from a clean checkout of commit eaa6ec4 with the lock beside it (SIGNOFF PASS with record; own checks PASS; figures equal to fix-04's; DRC --seed 2 PASS),+21.8 (SS func),0.0,+5.0 (FF shift),,0 router; 0 DRC in each of two draws,36502 (50.78%),runs/fix-04-release-1.5.rst
