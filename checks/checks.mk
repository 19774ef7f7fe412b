# Project checks of the final layout and netlist

include tools/checks.mk

CHECK_BUILD := build/checks

# Final layout files, as the sign-off configuration names them for this
# build folder
FINAL_FILES := $(shell python3 -c 'import string, sys, tomllib; \
	config = tomllib.load(open("signoff/prach.toml", "rb")); \
	names = config.get("vars", {}) | dict(arg.split("=", 1) for arg in sys.argv[1:]); \
	print(*(string.Template(config["files"][key]).substitute(names) for key in ("def", "gds")))' \
	$(if $(BUILD),build=$(BUILD)))
FINAL_DEF ?= $(word 1,$(FINAL_FILES))
FINAL_GDS ?= $(word 2,$(FINAL_FILES))
FINAL_NETLIST ?= $(FINAL_DEF:.def=.v)

.PHONY: own-checks own-checks-demo scan-shift scan-shift-demo reset-state reset-state-demo \
	store-latency store-latency-demo final-targets final-targets-demo final-layout final-withdrawn \
	pin-order pin-order-demo handoff-pins pin-table pin-table-demo final-pin-table gate-enables gate-enables-demo

.NOTPARALLEL: own-checks own-checks-demo

own-checks: scan-shift reset-state store-latency final-targets final-layout final-withdrawn pin-order final-pin-table \
	gate-enables
	@echo "own checks: PASS"

own-checks-demo: scan-shift-demo reset-state-demo store-latency-demo final-targets-demo pin-order-demo \
	pin-table-demo gate-enables-demo
	@echo "own checks: every demonstration failed as it should"

# Cell models
# Copy the kit's models once for each threshold voltage. The project's own
# model of ICGx1_ASAP7_75t_L replaces the kit's, which is dropped.
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(foreach vt,R L SL,$(CHECK_BUILD)/cells/cells_$(vt).v)
NETLIST_MODELS = $(CELL_MODELS) $(wildcard macros/*.v)

$(CHECK_BUILD)/cells/cells_%.v: $(wildcard $(KIT_CELLS)/*.v)
	mkdir -p $(@D)
	cat $(KIT_CELLS)/asap7sc7p5t_*.v $(KIT_CELLS)/empty.v \
	  | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e '/^module ICGx1_ASAP7_75t_L /,/^endmodule/d' > $@

# Scan shift through every chain: $(call scan_shift,NETLIST,FOLDER)
scan_shift = mkdir -p $2 \
	&& python3 checks/scan_chains.py $1 $2/chains.args \
	&& $(CHECK_SIMULATE) --top scan_shift_tb $(NETLIST_MODELS) $1 checks/scan_shift_tb.sv $$(cat $2/chains.args) 2>&1 \
	  | tee $2/scan_shift.log \
	&& grep -q '^scan shift: PASS' $2/scan_shift.log

scan-shift: $(CELL_MODELS)
	$(call scan_shift,$(FINAL_NETLIST),$(CHECK_BUILD)/scan)

# Show the scan check failing on a flop whose scan enable is tied low
scan-shift-demo: $(CELL_MODELS)
	mkdir -p $(CHECK_BUILD)/demo
	sed "0,/\.SE([^)]*)/s//.SE(1'b0)/" $(FINAL_NETLIST) > $(CHECK_BUILD)/demo/scan_enable_low.v
	! cmp -s $(FINAL_NETLIST) $(CHECK_BUILD)/demo/scan_enable_low.v
	if $(call scan_shift,$(CHECK_BUILD)/demo/scan_enable_low.v,$(CHECK_BUILD)/demo/scan); then \
	  echo "scan-shift-demo: FAIL the spoiled netlist passed"; exit 1; fi
	grep '^scan shift: FAIL' $(CHECK_BUILD)/demo/scan/scan_shift.log
	echo "scan-shift-demo: PASS the spoiled netlist failed"

# Control outputs after both resets from an unknown start: $(call reset_state,NETLIST,FOLDER)
reset_state = mkdir -p $2 \
	&& $(CHECK_SIMULATE) --top reset_tb $(NETLIST_MODELS) $1 checks/reset_tb.sv 2>&1 | tee $2/reset.log \
	&& grep -q '^reset: PASS' $2/reset.log

reset-state: $(CELL_MODELS)
	$(call reset_state,$(FINAL_NETLIST),$(CHECK_BUILD)/reset)

# Show the reset check failing on a clk reset synchronizer cut from rst_n
reset-state-demo: $(CELL_MODELS)
	mkdir -p $(CHECK_BUILD)/demo
	sed "/u_reset_sync\.stage1/,/;/s/\.D([^)]*)/.D(1'bx)/" $(FINAL_NETLIST) > $(CHECK_BUILD)/demo/reset_cut.v
	! cmp -s $(FINAL_NETLIST) $(CHECK_BUILD)/demo/reset_cut.v
	if $(call reset_state,$(CHECK_BUILD)/demo/reset_cut.v,$(CHECK_BUILD)/demo/reset); then \
	  echo "reset-state-demo: FAIL the spoiled netlist passed"; exit 1; fi
	grep '^reset: FAIL' $(CHECK_BUILD)/demo/reset/reset.log
	echo "reset-state-demo: PASS the spoiled netlist failed"

# Store read latency from the pass request to the data: $(call store_latency,BANK_MODEL,FOLDER)
store_latency = mkdir -p $2 \
	&& $(CHECK_SIMULATE) --top store_latency_tb rtl/prach_pkg.sv macros/ICGx1_ASAP7_75t_L.v $1 \
	  rtl/prach_clock_gate.sv rtl/prach_sram_256x128.sv rtl/prach_accumulator.sv rtl/prach_store.sv \
	  checks/store_latency_tb.sv 2>&1 | tee $2/store_latency.log \
	&& grep -q '^store latency: PASS' $2/store_latency.log

store-latency:
	$(call store_latency,macros/fakeram_256x128.v,$(CHECK_BUILD)/store)

# Show the latency check failing on a bank whose read takes one cycle more
store-latency-demo:
	mkdir -p $(CHECK_BUILD)/demo
	sed -e 's/rd_out <= /late <= /' \
	  -e 's/^\(  reg \[127:0\] mem \[0:255\];\)/\1\n  reg [127:0] late;\n\n  always @(posedge clk)\n    rd_out <= late;/' \
	  macros/fakeram_256x128.v > $(CHECK_BUILD)/demo/fakeram_256x128.v
	! cmp -s macros/fakeram_256x128.v $(CHECK_BUILD)/demo/fakeram_256x128.v
	if $(call store_latency,$(CHECK_BUILD)/demo/fakeram_256x128.v,$(CHECK_BUILD)/demo/store); then \
	  echo "store-latency-demo: FAIL the slow bank passed"; exit 1; fi
	grep '^store latency: FAIL' $(CHECK_BUILD)/demo/store/store_latency.log
	echo "store-latency-demo: PASS the slow bank failed"

# Utilization, outline, SLVT share and supply mesh: $(call final_targets,DEF,FOLDER)
FROZEN_DIE := $(shell awk '/^export DIE_AREA/ {print $$6, $$7}' flow/outline.mk)
final_targets = mkdir -p $2 \
	&& CHECK_DEF=$(abspath $1) FROZEN_DIE="$(FROZEN_DIE)" $(CHECK_LAYOUT) checks/targets.tcl 2>&1 | tee $2/targets.log \
	&& grep -q '^targets: PASS' $2/targets.log

final-targets: $(PLATFORM_DIR)/.ready
	$(call final_targets,$(FINAL_DEF),$(CHECK_BUILD)/targets)

# Show the target check failing on a square outline with RVT cells made SLVT
final-targets-demo: $(PLATFORM_DIR)/.ready
	mkdir -p $(CHECK_BUILD)/demo
	sed -E -e 's/^DIEAREA \( 0 0 \) \( ([0-9]+) [0-9]+ \)/DIEAREA ( 0 0 ) ( \1 \1 )/' \
	  -e 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(FINAL_DEF) > $(CHECK_BUILD)/demo/targets.def
	if $(call final_targets,$(CHECK_BUILD)/demo/targets.def,$(CHECK_BUILD)/demo/targets); then \
	  echo "final-targets-demo: FAIL the spoiled layout passed"; exit 1; fi
	grep -q '^targets: FAIL outline' $(CHECK_BUILD)/demo/targets/targets.log
	grep -q '^targets: FAIL SLVT' $(CHECK_BUILD)/demo/targets/targets.log
	echo "final-targets-demo: PASS the spoiled layout failed"

# Floorplan, pin order, layers and chains of the final layout, by the
# placed-layout check (its failure is shown by check-layout-demo)
final-layout: $(PLATFORM_DIR)/.ready
	CHECK_DEF=$(abspath $(FINAL_DEF)) CHECK_SYNCHRONIZERS=$(abspath $(SYNCHRONIZER_LIST)) FLOW_CONFIG=$(abspath flow/config.mk) CHECK_FINAL=1 \
	  $(CHECK_LAYOUT) flow/check_layout_targets.tcl || { echo "final layout: FAIL"; exit 1; }
	echo "final layout: PASS"

# No withdrawn memory in the final netlist or GDS (its failure is shown by
# check-withdrawn-demo)
final-withdrawn:
	python3 flow/check_withdrawn.py $(FINAL_NETLIST) $(FINAL_GDS) || { echo "final withdrawn: FAIL"; exit 1; }
	echo "final withdrawn: PASS"

# South pin order of an abstract and a GDS against the interface
# specification: $(call pin_order,LEF,GDS,FOLDER)
pin_order = mkdir -p $3 \
	&& python3 checks/pin_order.py --order doc/interface.rst --lef $1 --gds $2 2>&1 | tee $3/pin_order.log \
	&& grep -q '^pin order: PASS' $3/pin_order.log

# Abstract of a layout for the pin check: $(call pin_abstract,DEF,FOLDER)
pin_abstract = mkdir -p $2 && rm -f $2/prach.lef \
	&& echo "pin order: abstract of $1" \
	&& { $(call write_abstract,$1,$2/prach.lef) > $2/abstract.log 2>&1 || { tail -20 $2/abstract.log; exit 1; }; }

# Abstract of the final layout and its GDS
pin-order: $(PLATFORM_DIR)/.ready
	$(call pin_abstract,$(FINAL_DEF),$(CHECK_BUILD)/pins)
	$(call pin_order,$(CHECK_BUILD)/pins/prach.lef,$(FINAL_GDS),$(CHECK_BUILD)/pins)

# Hand-off abstract and GDS, for make handoff
handoff-pins: $(HANDOFF)/prach.lef $(HANDOFF)/prach.gds
	$(call pin_order,$(HANDOFF)/prach.lef,$(HANDOFF)/prach.gds,$(HANDOFF)/logs)

# Show the pin check failing on an abstract with the MSB of stream 0's I and
# the LSB of its Q swapped
pin-order-demo: $(PLATFORM_DIR)/.ready
	$(call pin_abstract,$(FINAL_DEF),$(CHECK_BUILD)/demo/pins)
	sed -e '/^  \(PIN\|END\) sample_tdata\[15\]$$/{s/15/16/;b}' -e '/^  \(PIN\|END\) sample_tdata\[16\]$$/s/16/15/' \
	  $(CHECK_BUILD)/demo/pins/prach.lef > $(CHECK_BUILD)/demo/pins/swapped.lef
	test $$(diff $(CHECK_BUILD)/demo/pins/prach.lef $(CHECK_BUILD)/demo/pins/swapped.lef | grep -c '^>') -eq 4
	if $(call pin_order,$(CHECK_BUILD)/demo/pins/swapped.lef,$(FINAL_GDS),$(CHECK_BUILD)/demo/pins); then \
	  echo "pin-order-demo: FAIL the spoiled abstract passed"; exit 1; fi
	grep '^pin order: FAIL abstract: south pin' $(CHECK_BUILD)/demo/pins/pin_order.log
	echo "pin-order-demo: PASS the spoiled abstract failed"

# Outline, pins, layers and pin places of an abstract and a GDS against the
# released table: $(call pin_table,LEF,GDS,FOLDER)
pin_table = mkdir -p $3 \
	&& python3 checks/pin_table.py --table flow/pins.csv --lef $1 --gds $2 2>&1 | tee $3/pin_table.log \
	&& grep -q '^pin table: PASS' $3/pin_table.log

# Abstract of the final layout, written by pin-order, and its GDS
final-pin-table:
	$(call pin_table,$(CHECK_BUILD)/pins/prach.lef,$(FINAL_GDS),$(CHECK_BUILD)/pin-table)

# Hand-off abstract and GDS by default, also for make handoff
LEF ?= $(HANDOFF)/prach.lef
GDS ?= $(HANDOFF)/prach.gds

pin-table: $(LEF) $(GDS)
	$(call pin_table,$(LEF),$(GDS),$(CHECK_BUILD)/pin-table)

# Run it after the hand-off views, beside handoff-pins
handoff: pin-table

# Show the table check failing on an abstract with report_tlast moved 1 nm
# east, and on a GDS with the label of clk moved 0.2 um east, off its pin
PIN_TABLE_DEMO = $(CHECK_BUILD)/demo/pin-table

pin-table-demo: $(LEF) $(GDS)
	mkdir -p $(PIN_TABLE_DEMO)
	awk '/^  PIN report_tlast$$/ {pin = 1} \
	  pin && $$1 == "RECT" {printf "        RECT  %.3f %s %.3f %s ;\n", $$2 + 0.001, $$3, $$4 + 0.001, $$5; pin = 0; next} \
	  {print}' $(LEF) > $(PIN_TABLE_DEMO)/moved_pin.lef
	test $$(diff $(LEF) $(PIN_TABLE_DEMO)/moved_pin.lef | grep -c '^>') -eq 1
	if $(call pin_table,$(PIN_TABLE_DEMO)/moved_pin.lef,$(GDS),$(PIN_TABLE_DEMO)/abstract); then \
	  echo "pin-table-demo: FAIL the spoiled abstract passed"; exit 1; fi
	grep '^pin table: FAIL abstract: report_tlast has' $(PIN_TABLE_DEMO)/abstract/pin_table.log
	! grep '^pin table: FAIL GDS' $(PIN_TABLE_DEMO)/abstract/pin_table.log
	python3 -c 'import sys, klayout.db as db; \
	  layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
	  labels = [shape for shape in top.shapes(layout.find_layer(40, 2)).each() \
	    if shape.is_text() and shape.text_string == "clk"]; \
	  assert len(labels) == 1, "no single label clk on M4"; \
	  labels[0].dtext = labels[0].dtext.moved(db.DVector(0.2, 0)); \
	  layout.write(sys.argv[2])' $(GDS) $(PIN_TABLE_DEMO)/moved_label.gds
	if $(call pin_table,$(LEF),$(PIN_TABLE_DEMO)/moved_label.gds,$(PIN_TABLE_DEMO)/gds); then \
	  echo "pin-table-demo: FAIL the spoiled GDS passed"; exit 1; fi
	grep '^pin table: FAIL GDS: label clk on M4' $(PIN_TABLE_DEMO)/gds/pin_table.log
	! grep '^pin table: FAIL abstract' $(PIN_TABLE_DEMO)/gds/pin_table.log
	echo "pin-table-demo: PASS the spoiled abstract and GDS failed"

# Test enable of every clock gate from scan_en
gate-enables:
	mkdir -p $(CHECK_BUILD)/gates
	python3 checks/gate_enables.py $(FINAL_NETLIST) 2>&1 | tee $(CHECK_BUILD)/gates/gate_enables.log
	grep -q '^gate enables: PASS' $(CHECK_BUILD)/gates/gate_enables.log

# Show the gate check failing on a netlist whose last clock gate has its
# test enable tied low, as synthesis leaves the gates that it infers
gate-enables-demo:
	mkdir -p $(CHECK_BUILD)/demo/gates
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  gates = list(re.finditer(r"^\s*ICG\w+\s+\S+\s*\((.*?)\);", text, re.S | re.M)); \
	  body = gates[-1]; changed = re.sub(r"\.SE\([^)]*\)", ".SE(1\x27b0)", body.group(0)); \
	  assert changed != body.group(0), "no test enable found"; \
	  open(sys.argv[2], "w").write(text[:body.start()] + changed + text[body.end():])' \
	  $(FINAL_NETLIST) $(CHECK_BUILD)/demo/gates/tied_low.v
	if python3 checks/gate_enables.py $(CHECK_BUILD)/demo/gates/tied_low.v > $(CHECK_BUILD)/demo/gates/gate_enables.log 2>&1; then \
	  echo "gate-enables-demo: FAIL the spoiled netlist passed"; exit 1; fi
	grep '^gate enables: FAIL' $(CHECK_BUILD)/demo/gates/gate_enables.log
	echo "gate-enables-demo: PASS the spoiled netlist failed"
