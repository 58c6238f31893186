# Flow settings for wcd, by stage

# Design and run
DESIGN_NAME = wcd
NUM_CORES = 4

# Floorplan
# Core at 1.6 to 1 for the 713,000 um2 of cells that the whole RTL gives
# after the scan swap. At 45% the timing-driven repair inside global
# placement (+14% of area) took the pocket and edge channels to 61 to 62%,
# so the core gives 44% and every region stays under 60%. The outline is
# frozen from the measured area at RTL freeze. Global routing does not close
# on this core yet (runs/): the first routed layout was made on 3,000 x
# 1,875 um with GRT_ADJUST at "met1 0.05 met2 0 met3-met4 0", given on make's command line.
CORE_WIDTH = 2500
CORE_HEIGHT = 1563

# Placement
# No region may pass 60% before taps, the clock tree and repair are added.
PLACE_DENSITY = 0.55
ROUTE_TRIAL = 1

# Clock tree
# Setup and hold margins shrink stage by stage and reach zero at sign-off.
CTS_SETUP_MARGIN = 0.30
CTS_HOLD_MARGIN = 0.10
CTS_MAX_SLEW = 0.16
CTS_MAX_SKEW = 0.20

# Routing
GRT_SETUP_MARGIN = 0.15
GRT_HOLD_MARGIN = 0.05
ROUTE_SETUP_FLOOR = -0.25
ROUTE_HOLD_FLOOR = -0.05
GRT_ADJUST = met1 0.45 met2 0.35 met3-met4 0.1
DECAP_SHARE = 0.10

# Timing fixes on the final layout
ECO_SETUP_MARGIN = 0.0
ECO_HOLD_MARGIN = 0.03

# Equivalence
EQUIV_WALL_S = 3600
