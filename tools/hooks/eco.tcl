# Checks that end a checked ECO run
# Timed is left out for the reason given in the clock-tree hook.
check_run {placement clocked setup hold limits power_grid routed route_violations antennas}
