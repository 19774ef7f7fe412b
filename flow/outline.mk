# Outline fixed at RTL freeze
# The core holds the frozen design's placed area of 38,133 um2 (cells, taps
# and macros) at 53% utilization, and the die is 1.6 to 1 with a margin of
# 2.16 um (eight rows) on each side. The specification derives the figures.
export DIE_AREA = 0 0 344.736 215.460
export CORE_AREA = 2.160 2.160 342.576 213.300
