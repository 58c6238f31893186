# Checks that end a checked floorplan run
# Cells are not placed yet, so only the power grid is judged here.
check_run power_grid
