# Flow settings for wcd, by stage

# Design and run
DESIGN_NAME = wcd
NUM_CORES = 4

# Kit set-up
# SRAMs whose views the kit set-up prepares for this block
KIT_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

# Floorplan
# The frozen RTL has 635,886 um2 of cells after the scan swap. At 45% of the
# core less the macros that is 2,431 x 1,519 um, but there the pocket and the
# north edge channel reach 65% and 62% at global placement, over the 60% that
# the plan allows. 2,464 x 1,540 um (42.0%) keeps every region under 60%.
# The routed layout is made on this outline. At 45% global routing does not
# close (run record Outline and routing; the plan, Size and floorplan).
CORE_WIDTH = 2464
CORE_HEIGHT = 1540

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
GRT_ADJUST = met1 0 met2 0 met3-met4 0
DECAP_SHARE = 0.10

# Timing fixes on the final layout
ECO_SETUP_MARGIN = 0.0
ECO_HOLD_MARGIN = 0.03
ECO_SLEW_SHARE = 0.85

# Equivalence
EQUIV_WALL_S = 3600
