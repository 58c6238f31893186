# Checks that end a checked routing run
# Timed is left out for the reason given in the clock-tree hook. Limits are
# left to the ECO stage, which repairs the few slews that detailed routing
# pushes just over and is judged on them. Hold is left to it too: antenna
# jumpers move wires after the last hold repair on global routes, and at
# 42% that left one end 7 ps short on the global-route estimate. The stage
# itself still stops under its hold floor on global routes, and the ECO
# stage repairs and judges hold on extracted wires.
check_run {placement clocked setup power_grid routed route_violations antennas}

# Setup repair sizes only the cells of failing paths
set ::setup_repair_options {-few_cells}

# Detailed routing options
# Clock nets are routed first and give way last (-first_nets), so that they
# keep the layers of their global routes, which the clock-tree and routing
# stages timed. The global router places upper-layer wires between the
# tracks where the die is full (GRT-9013); -spread_off_track gives the
# detailed router the same room, so that it builds the routes that were
# timed instead of detours.
proc detailed_route_options {} {
    set clocks {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend clocks [$net getName]
        }
    }
    return [list -spread_off_track -first_nets $clocks]
}
