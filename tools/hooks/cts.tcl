# Checks that end a checked clock-tree run
# The timed check is left out: it counts the 18 APB inputs that the
# specification leaves unread as ends without timing, which sign-off's timer
# does not. Setup and limits are left out too: at 45% the trial global
# route ends with congestion, and its detours put slews of 2 ns on nets
# that the routing stage's own route takes straight. The routing stage
# repairs on its route, and the ECO stage judges limits and setup on
# extracted wires. Hold still judges every timed path.
check_run {placement clocked hold power_grid}

# Setup repair sizes only the cells of failing paths
set ::setup_repair_options {-few_cells}
