# Flow settings for wcd, by stage

# Design and run
DESIGN_NAME = wcd
NUM_CORES = 4

# Floorplan
# Core of 2,360 by 1,475 um (1.6 to 1) at a starting utilization of 45%,
# until the outline is frozen from the measured area.
CORE_WIDTH = 2360
CORE_HEIGHT = 1475

# Placement
# No region may pass 60% before taps, the clock tree and repair are added.
PLACE_DENSITY = 0.55
ROUTE_TRIAL = 1

# Equivalence
EQUIV_WALL_S = 3600
