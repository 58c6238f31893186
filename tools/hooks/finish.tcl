# Checks that end a checked finishing run
# Timed is left out for the reason given in the clock-tree hook. Setup and
# limits are left to the ECO stage, which repairs the few ends and slews
# that detailed routing pushes just over and is judged on them; with setup
# judged here, a finished layout 0.033 ns short at two ends stopped the
# build before the ECO.
check_run {placement clocked hold power_grid routed route_violations antennas}
