# Checks that end a checked floorplan run
check_run {placement power_grid}
