# Tool commands of the project's own checks

CHECK_THREADS ?= 4

# Simulator in four states, so that netlist flops start unknown. The cells'
# specify blocks are off because no delays are annotated.
CHECK_SIMULATE = poppy sim -nospecify --timescale 1ns/1ps --seed 1 \
	--threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# Random flop values at the start, for netlist runs of the bench that a
# four-state start cannot take through the commit crossing
CHECK_RANDOM_START = -initreg random:1

# Layout database scripts
CHECK_LAYOUT = laypnr -exit -threads $(CHECK_THREADS)
