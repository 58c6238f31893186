# Checks that end a checked ECO run
# Timed is left out for the reason given in the clock-tree hook.
check_run {placement clocked setup hold limits power_grid routed route_violations antennas}

# Setup repair sizes only the cells of failing paths
set ::setup_repair_options {-few_cells}
