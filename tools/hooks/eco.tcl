# Checks that end a checked ECO run
# Timed is left out for the reason given in the clock-tree hook.
check_run {placement clocked setup hold limits power_grid routed route_violations antennas}

# Setup repair sizes only the cells of failing paths
set ::setup_repair_options {-few_cells}

# Repair on the routed layout
# The router's own repair extracts, repairs, routes again and undoes a round
# that loses slack or breaks limits. In crowded channels the stage's plain
# rounds diverged, because new buffers were routed far round the channel
# ends; this one moves new repeaters to where their wires went. It extracts
# with the slow corner's rules, and the stage extracts both corners after.
# It prices every net exactly. The timer gives a net that is constant under
# case analysis no transition, so the nets of scan_en's tree are left to
# the stage's own rounds, which lift the cases.
# Its repair_design keeps 10% of each limit in hand, since without that a
# buffered net came out over the slew limit once routed and the round was
# undone, and it takes the nets of ports under case analysis too.
# Its cures of nets that switching neighbours could flip (nets into the
# SRAMs and reset nets, RSZ-9970 and RCX-0932) are turned off here. No limit
# or sign-off check asks for them, and on the routed layout of ff61d72 they
# put 45 buffers on SRAM write nets after the last stage that predicts
# slack, which cost those paths up to 0.44 ns. The stages before keep them.
proc eco_repair {setup_margin hold_margin rules_file} {
    set_signoff_parts -noise_cures 0
    repair_routed_timing -rounds 3 -more_rounds \
        -setup_margin $setup_margin -hold_margin $hold_margin \
        -design_args {-case_ports -slew_margin 10 -cap_margin 10} \
        -extract_args [list -ext_model_file $rules_file -exact] \
        -route_args [concat {-bottom_routing_layer met1 -top_routing_layer met4} [detailed_route_options]]
}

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
