# Checks that end a checked run of a metal-only change
# Timed is left out for the reason given in the clock-tree hook.
check_run {placement clocked setup hold limits power_grid routed route_violations antennas}

# Detailed routing options, as in the ECO stage
# Antennas are cured with metal bridges alone, since a metal-only change
# adds no diode or load gate.
proc detailed_route_options {} {
    set clocks {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend clocks [$net getName]
        }
    }
    return [list -spread_off_track -bridge_antennas -first_nets $clocks]
}
