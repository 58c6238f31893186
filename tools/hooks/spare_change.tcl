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

# Long new wires of a change get wider spacing, which cuts their coupling,
# so that a spare inverter holds the slew limit over the gaps between spare
# groups: four times the spacing, and six over 500 um (a list of net and
# length pairs, in microns).
proc long_wire_rule {lengths} {
    set block [ord::get_db_block]
    foreach {rule spacing} {change_long *4 change_longest *6} {
        if {[$block findNonDefaultRule $rule] eq "NULL"} {
            create_ndr -name $rule -width *1 -spacing $spacing
        }
    }
    dict for {net length} $lengths {
        assign_ndr -ndr [expr {$length > 500 ? "change_longest" : "change_long"}] -net $net
    }
}
