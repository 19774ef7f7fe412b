# Memory accesses and known read data

ifndef CHECK_SIMULATE
include tools/checks.mk
endif

RTL_SOURCES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

POWER_BUILD := build/power-tests

.PHONY: accesses accesses-release-1.2 known-data known-data-netlist known-data-demo known-data-netlist-demo

# Bench run in the simulator, failing without the bench's pass line:
# $(call power_bench,FILES,CASE,LOG,PLUSARGS)
power_bench = $(CHECK_SIMULATE) --top prach_tb $1 tb/prach_tb.sv +test=$2 $4 2>&1 | tee $3 \
	&& grep -q '^BENCH PASS' $3

# Bench run with the known-data checker, timed, failing on any of its
# assertions: $(call known_run,FILES,CASE,LOG)
known_run = echo "known data: $2" \
	&& start=$$(date +%s) \
	&& $(call power_bench,$1,$2,$3) \
	&& ! grep -q 'known data: FAIL' $3 \
	&& echo "known data: run time $$(($$(date +%s) - start)) s" | tee -a $3

# Access counts
# Count the accesses of every macro in the workload run, on the working tree
ACCESS_TITLE = Memory accesses in the workload run
accesses:
	mkdir -p $(POWER_BUILD)/accesses
	echo "accesses: workload on the working tree"
	$(call power_bench,$(RTL_SOURCES) $(wildcard macros/*.v) tests/power/access_monitor.sv,workload,$(POWER_BUILD)/accesses/workload.log)
	python3 tests/power/access_table.py $(POWER_BUILD)/accesses/workload.log $(POWER_BUILD)/accesses.txt \
	  --title "$(ACCESS_TITLE), working tree"

# Release 1.2 is its commit's RTL with the scheduler patch applied, both
# taken from git, so the working tree does not matter here
RELEASE_COMMIT := 97f2b7a
RELEASE_TREE := $(POWER_BUILD)/release-1.2
accesses-release-1.2:
	rm -rf $(RELEASE_TREE)
	mkdir -p $(RELEASE_TREE)
	echo "accesses: sources of release 1.2 from commit $(RELEASE_COMMIT)"
	git show $(RELEASE_COMMIT):design.json \
	  | python3 -c 'import json, sys; print("\n".join(json.load(sys.stdin)["files"]))' > $(RELEASE_TREE)/files.txt
	git ls-tree --name-only $(RELEASE_COMMIT) macros/ >> $(RELEASE_TREE)/files.txt
	while read -r file; do \
	  mkdir -p $(RELEASE_TREE)/$$(dirname $$file); \
	  git show $(RELEASE_COMMIT):$$file > $(RELEASE_TREE)/$$file; \
	done < $(RELEASE_TREE)/files.txt
	git show $(RELEASE_COMMIT):eco/prach_scheduler.patch | patch -d $(RELEASE_TREE) -p1
	echo "accesses: workload on release 1.2"
	$(call power_bench,$$(sed 's|^|$(RELEASE_TREE)/|' $(RELEASE_TREE)/files.txt) tests/power/access_monitor.sv,workload,$(RELEASE_TREE)/workload.log)
	python3 tests/power/access_table.py $(RELEASE_TREE)/workload.log $(POWER_BUILD)/accesses-release-1.2.txt \
	  --title "$(ACCESS_TITLE), release 1.2 (commit $(RELEASE_COMMIT) with its scheduler patch)"

# Known read data on the RTL
# Every locked case whose engine runs a frame after its gate has closed. Only
# preempt captures a word that an idle delay line read as unknown, because
# elsewhere the gate closes on an even number of engine cycles and reopens
# on a read cycle.
KNOWN_DATA_CASES := workload backpressure fullscale overrun preempt refused_lte resets spacing
KNOWN_DATA_FILES = $(RTL_SOURCES) $(wildcard macros/*.v) tests/power/known_ports.sv tests/power/known_transform.sv
known-data:
	mkdir -p $(POWER_BUILD)/known-data
	for name in $(KNOWN_DATA_CASES); do \
	  $(call known_run,$(KNOWN_DATA_FILES),$$name,$(POWER_BUILD)/known-data/$$name.log) || exit 1; \
	done
	python3 tests/power/known_data_summary.py --rtl $(POWER_BUILD)/known-data.txt \
	  $(foreach name,$(KNOWN_DATA_CASES),$(POWER_BUILD)/known-data/$(name).log)

# Known report data on a netlist
# The netlist starts from random flop values. From an unknown start the
# four-state cells cannot resolve the clk side of the commit crossing, which
# samples the request before the reg_clk reset has reached it, and STATUS
# then reads unknown until the next clk reset.
KNOWN_DATA_NETLIST_CASES ?= overrun
NETLIST_CELLS := $(foreach vt,R L SL,$(POWER_BUILD)/cells/cells_$(vt).v)
KNOWN_NETLIST_FILES = $(NETLIST_CELLS) $(wildcard macros/*.v) $(NETLIST) tests/power/known_ports.sv tests/power/access_monitor.sv

# Copy the kit's cell models once for each threshold voltage, with the
# project's own clock gate model in place of the kit's
$(POWER_BUILD)/cells/cells_%.v: $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v)
	mkdir -p $(@D)
	cat $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v \
	  | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e '/^module ICGx1_ASAP7_75t_L /,/^endmodule/d' > $@

known-data-netlist: $(NETLIST_CELLS)
	test -n "$(NETLIST)" || { echo "known-data-netlist: FAIL give the netlist as NETLIST=FILE"; exit 1; }
	test -f $(NETLIST) || { echo "known-data-netlist: FAIL $(NETLIST) does not exist"; exit 1; }
	mkdir -p $(POWER_BUILD)/known-data-netlist
	for name in $(KNOWN_DATA_NETLIST_CASES); do \
	  $(call known_run,$(CHECK_RANDOM_START) $(KNOWN_NETLIST_FILES),$$name,$(POWER_BUILD)/known-data-netlist/$$name.log) || exit 1; \
	done
	python3 tests/power/known_data_summary.py --netlist $(NETLIST) $(POWER_BUILD)/known-data-netlist.txt \
	  $(foreach name,$(KNOWN_DATA_NETLIST_CASES),$(POWER_BUILD)/known-data-netlist/$(name).log)

# Failing demonstrations
# Show the transform check failing on a register file that reads word 5 as
# unknown, and the port check failing on a report register whose bit 0 is
# loaded unknown. The bench keeps going so that the checker sees the beats.
POWER_DEMO := $(POWER_BUILD)/known-data-demo
known-data-demo:
	mkdir -p $(POWER_DEMO)
	sed "s/rdata_out <= mem\[raddr_in\];/rdata_out <= raddr_in == 6'd5 ? {64{1'bx}} : mem[raddr_in];/" \
	  macros/fakeregfile_64x64.v > $(POWER_DEMO)/fakeregfile_64x64.v
	! cmp -s macros/fakeregfile_64x64.v $(POWER_DEMO)/fakeregfile_64x64.v
	if $(call power_bench,$(RTL_SOURCES) $(filter-out %/fakeregfile_64x64.v,$(wildcard macros/*.v)) $(POWER_DEMO)/fakeregfile_64x64.v \
	  tests/power/known_ports.sv tests/power/known_transform.sv,overrun,$(POWER_DEMO)/memory.log,+keep_going) \
	  && ! grep -q 'known data: FAIL' $(POWER_DEMO)/memory.log; then \
	  echo "known-data-demo: FAIL the spoiled register file passed"; exit 1; fi
	grep -m 1 -A 1 'known data: FAIL transform_out_data' $(POWER_DEMO)/memory.log
	sed "s/: entries\[read_pointer\]\[63:0\];/: {entries[read_pointer][63:1], 1'bx};/" \
	  rtl/prach_detector_report.sv > $(POWER_DEMO)/prach_detector_report.sv
	! cmp -s rtl/prach_detector_report.sv $(POWER_DEMO)/prach_detector_report.sv
	if $(call power_bench,$(filter-out rtl/prach_detector_report.sv,$(RTL_SOURCES)) $(POWER_DEMO)/prach_detector_report.sv $(wildcard macros/*.v) \
	  tests/power/known_ports.sv tests/power/known_transform.sv,overrun,$(POWER_DEMO)/report.log,+keep_going) \
	  && ! grep -q 'known data: FAIL' $(POWER_DEMO)/report.log; then \
	  echo "known-data-demo: FAIL the spoiled report register passed"; exit 1; fi
	grep -m 1 -A 1 'known data: FAIL report_tdata' $(POWER_DEMO)/report.log
	echo "known-data-demo: PASS both spoiled inputs failed"

# Show the port check failing on the netlist with the D input of
# report_tdata[0] unknown
known-data-netlist-demo: $(NETLIST_CELLS)
	test -n "$(NETLIST)" || { echo "known-data-netlist-demo: FAIL give the netlist as NETLIST=FILE"; exit 1; }
	mkdir -p $(POWER_DEMO)
	sed "/u_report\.report_tdata\[0\]/,/;/s/\.D([^)]*)/.D(1'bx)/" $(NETLIST) > $(POWER_DEMO)/report_bit.v
	! cmp -s $(NETLIST) $(POWER_DEMO)/report_bit.v
	if $(call power_bench,$(CHECK_RANDOM_START) $(NETLIST_CELLS) $(wildcard macros/*.v) $(POWER_DEMO)/report_bit.v \
	  tests/power/known_ports.sv,overrun,$(POWER_DEMO)/netlist.log,+keep_going) \
	  && ! grep -q 'known data: FAIL' $(POWER_DEMO)/netlist.log; then \
	  echo "known-data-netlist-demo: FAIL the spoiled netlist passed"; exit 1; fi
	grep -m 1 -A 1 'known data: FAIL report_tdata' $(POWER_DEMO)/netlist.log
	echo "known-data-netlist-demo: PASS the spoiled netlist failed"
