# Tool commands for the top-level Makefile
#
# Synthesis is gatesyn, place and route laypnr inside OpenROAD-flow-scripts,
# equivalence eqcheck and simulation Poppy. Every other file names only the
# step.

THREADS ?= 6

# Synthesis
SYNTH = gatesyn tools/synth.tcl
SYNCHRONIZERS = gatesyn tools/synchronizers.tcl
SYNTH_REFERENCE = gatesyn ref --threads $(THREADS)

# Layout: the flow's makefile with laypnr in place of openroad
LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT_SCRIPT = $(LAYOUT_EXE) -exit -threads $(THREADS)
# The flow's steps run one after another: a parallel make would start a
# later step before the database that it reads exists.
LAYOUT_FLOW = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	OPENROAD_EXE=$(LAYOUT_EXE) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN*"

# Equivalence: reference, scan handling and job in one script
EQUIVALENCE = bash tools/equivalence.sh

# Log lines that fail a stage: a constraint that matched nothing
LAYOUT_SDC_MISSES = \[WARNING STA-[0-9]+\].*(not found|no matching)
SYNTH_SDC_MISSES = \[SDC-00[0-9]\].*(matches nothing|no object|not found)

# Settings of the layout tool's repair, sourced by the flow's repair hooks
export REPAIR_SETTINGS_TCL = $(abspath tools/repair_settings.tcl)
