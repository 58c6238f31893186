# Flow settings for wcd, by stage

# Design and run
DESIGN_NAME = wcd
NUM_CORES = 4

# Floorplan
# Core at 1.6 to 1 and a starting utilization of 45% for the 703,000 um2 of
# cells that the first synthesis of the whole RTL gives after the scan swap.
# The outline is frozen from the measured area at RTL freeze.
CORE_WIDTH = 2480
CORE_HEIGHT = 1550

# Placement
# No region may pass 60% before taps, the clock tree and repair are added.
PLACE_DENSITY = 0.55
ROUTE_TRIAL = 1

# Equivalence
EQUIV_WALL_S = 3600
