# Checks that end a checked placement run
# Pulse width waits for the clock tree: before it, the ideal clock at the
# clock gates' outputs carries the port's full input slew.
check_run {placement timed power_grid}
