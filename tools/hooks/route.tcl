# Checks that end a checked routing run
# Timed is left out for the reason given in the clock-tree hook. Limits are
# left to the ECO stage, which repairs the few slews that detailed routing
# pushes just over and is judged on them.
check_run {placement clocked setup hold power_grid routed route_violations antennas}

# Setup repair sizes only the cells of failing paths
set ::setup_repair_options {-few_cells}
