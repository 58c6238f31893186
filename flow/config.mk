# Flow settings for wcd, by stage

# Design and run
DESIGN_NAME = wcd
# Placement and routing repeat exactly only at one thread count, and the
# count changes the result: release 1.9 was built with 3.
NUM_CORES = 3

# Kit set-up
# SRAMs whose views the kit set-up prepares for this block
KIT_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

# Floorplan
# The specification starts the block at 45% of the core less the macros:
# 638,104 um2 of cells after the scan swap give 2,432 x 1,520 um at 1.6 to 1,
# and with the 10 um margin a die of 3,781,973 um2. Inner channels of 89 um
# overflowed at global route where all three macro rows are closed, while the
# 55 um edge channels had room. Edge channels of 40 um give the inner ones
# 105 um, and global routing then closes (run record The 45% outline).
CORE_WIDTH = 2432.02
CORE_HEIGHT = 1520.48
EDGE_CHANNEL = 40

# Placement
# The cells fill 55.8% of the placer's free area with the run queue of 136
# entries, and placement refuses a target below that. The plan's 60% in
# every part is a listed miss (signoff/pending).
PLACE_DENSITY = 0.58
ROUTE_TRIAL = 1
# Spare cells for metal-only changes: groups of 15 cells. Along the channels
# no place outside the lanes is more than half a link from a group, which
# takes 39 groups, and the rest go where the logic is densest (plan, Spare
# cells).
SPARE_GROUPS = 64
SPARE_LINK = 600
# A change taps registers and gates of drive 2 or more (plan, Spare cells).
# The weakest such driver, sdfxtp_1, holds the change's 0.66 ns of slew up
# to 44.3 fF at the slow corner. Less 10 fF already on its net (85% of
# register outputs) and 4.6 fF of buf_6 input, 29.7 fF is left: 124 um of
# routed wire at 0.24 fF/um, 100 um of straight distance. Tap groups of a
# buf_6 and its tie cell keep every place outside the lanes that close to a
# spare buf_6. The placement of the queue of 136 entries needs 141.
SPARE_TAP = 100
SPARE_TAP_GROUPS = 150

# Clock tree
# Setup and hold margins shrink stage by stage and reach zero at sign-off.
CTS_SETUP_MARGIN = 0.30
CTS_HOLD_MARGIN = 0.10
CTS_MAX_SLEW = 0.16
CTS_MAX_SKEW = 0.20
# A spare flop hangs no farther from its leaf driver than 99% of the tree's
# own sinks do (98.6 um on release 1.5, whose farthest sink hangs 198 um).
SPARE_CLOCK_HANG = 100
# The routed layout's repair holds every net to 85% of the slew limit with
# 10% of that in hand, 76.5% in all. Repair on the trial and final global
# routes aims at 75%, so that the repeaters that the slews need are placed
# and timed before routing. Aimed at 80% and 90%, the routed layout left
# the ECO 422 pins and 0.26 ns of setup slack to take (run record
# Correlation at 45%).
REPAIR_SLEW_MARGIN = 25

# Routing
GRT_SETUP_MARGIN = 0.15
GRT_HOLD_MARGIN = 0.05
ROUTE_SETUP_FLOOR = -0.25
ROUTE_HOLD_FLOOR = -0.05
GRT_ADJUST = met1 0 met2 0 met3-met4 0
# Global routing must end with no overflow: a gcell edge left over to the
# detailed router is a detour that the repairs never timed. The 246 places
# that the signed-off layout of ba1a5c7 left lay beside SL0, where placement
# had spread the labeler's cells and repeaters into the strip at the core
# edge (run record Correlation at its causes).
GRT_OVERFLOW_LIMIT = 0
DECAP_SHARE = 0.10

# Timing fixes on the final layout
# The ECO prices every net exactly. The 0.15 ns by which its slack once read
# over sign-off's on an input path came from reading the SDC before the
# parasitics (run record Port budgets and the scan enable tree), so it now
# aims at zero, the sign-off's margin. Its extraction reads some nets' wire
# capacitance about 4% under sign-off's (0.72 ns of slew where sign-off read
# 0.751 on the fitted layout), so it holds nets to 95% of the slew limit.
ECO_SETUP_MARGIN = 0.0
ECO_HOLD_MARGIN = 0.03
ECO_SLEW_SHARE = 0.95

# Metal-only change
# Sign-off read the change's nets of release 1.6 at up to 1.07 times the
# stage's own slew, so the stage holds them to 0.95 / 1.07 = 0.888 of the
# limit, taken as 0.88 (0.66 ns).
CHANGE_SLEW_SHARE = 0.88

# Equivalence
EQUIV_WALL_S = 3600
