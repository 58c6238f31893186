# ECO round on the routed design: repair, then route only what changed

source [file join [file dirname [info script]] common.tcl]

set input [env_or ECO_INPUT 6_final]
set output [env_or ECO_OUTPUT 6_eco]

read_corner_views
read_db $results_dir/$input.odb
set block [ord::get_db_block]

# Modes
set ::clock_tree_built 1
define_modes
source $kit_layer_rc
set_dont_use $kit_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $kit_tie_cell -left 1 -right 1

# Margins
# Sign-off takes no margin, so the last round aims at zero setup slack and
# keeps only the hold margin for the spread between corners' extraction.
set setup_margin [env_or ECO_SETUP_MARGIN 0.0]
set hold_margin [env_or ECO_HOLD_MARGIN 0.03]

# Slew limit of the repair
# A share under 1 holds every net below the SDC's limit, for an extraction
# that reads lower than sign-off's.
set slew_share [env_or ECO_SLEW_SHARE 1.0]
set slew_limit ""
foreach line [split [read [set file [open [dict get $modes func]]]] "\n"] {
    regexp {^\s*set_max_transition\s+(\S+)\s+\[current_design\]} $line -> slew_limit
}
close $file
if {$slew_limit eq ""} {
    puts "ERROR: the functional SDC sets no design-wide slew limit"
    exit 1
}
# The SDCs are read again once the wires are extracted, and the limit with them.
proc read_eco_modes {} {
    read_modes $::modes
    foreach mode [dict keys $::modes] {
        set_mode $mode
        set_max_transition [expr {$::slew_share * $::slew_limit}] [current_design]
    }
    set_mode func
}
read_eco_modes
puts [format "eco: slew limit %.3f ns, %.0f%% of the SDC's" [expr {$slew_share * $slew_limit}] [expr {100 * $slew_share}]]

proc report_slack {name} {
    set report [open $::reports_dir/$name.txt w]
    put_scene_slack $report
    close $report
    puts [exec cat $::reports_dir/$name.txt]
}

# Parasitics
# Sign-off's own SPEF files are read where given, else the routed wires are
# extracted with the kit's rules, maximum at the slow corner and minimum at
# the fast one.
remove_fillers
set rules_dir [file join $env(PDK_ROOT) sky130A libs.tech openlane]
foreach {corner rules} {slow max fast min} {
    set spef [env_or ECO_SPEF_[string toupper $corner] ""]
    if {$spef eq ""} {
        set spef $results_dir/${output}_before_$corner.spef
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef $spef
    }
    read_corner_spef $corner $spef
    dict set spef_files $corner $spef
}
read_eco_modes
report_slack ${output}_before

# State before the edits
# Each net's pins and each instance's master and place, so that the nets
# that the repair touches can be found afterwards.
proc instance_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
proc layout_state {} {
    set instances [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set instances [$inst getName] [instance_state $inst]
    }
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set nets [$net getName] [net_pins $net]
        }
    }
    return [list $instances $nets]
}

# Standing cells are locked while the new and resized ones are legalized,
# so that only these move.
proc lock_placed {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked [$inst getName]
        }
    }
    return $locked
}
proc unlock_placed {locked} {
    foreach name $locked {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    check_placement -verbose
}

# Touched nets
# A net is touched if its pins changed, or if one of its cells was added,
# resized or moved. Its old wires go, the router routes it anew, and the
# layout is extracted again. Rerouted long nets can break antenna rules
# again, so antenna repair with the routing stage's margin and jumpers
# only, and detailed routing, run at least once more and repeat while a
# violation is left. Returns the counts of changed cells and touched nets.
proc route_changes {state} {
    lassign $state instances_before nets_before
    set block [ord::get_db_block]
    set changed_instances [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne [instance_state $inst]} {
            dict set changed_instances $name 1
        }
    }
    set touched 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set redo [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
        if {!$redo} {
            foreach iterm [$net getITerms] {
                if {[dict exists $changed_instances [[$iterm getInst] getName]]} {
                    set redo 1
                    break
                }
            }
        }
        if {$redo} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr touched
        }
    }
    puts "eco: [dict size $changed_instances] cells added, resized or moved, $touched nets to route again"
    global_route -end_incremental

    set drc_report $::reports_dir/${::output}_drc.rpt
    detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}[detailed_route_options]
    for {set round 1} {$round <= 3 && ($round == 1 || [check_antennas] > 0)} {incr round} {
        repair_antennas $::kit_diode_cell -ratio_margin 30 -jumper_only
        detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}[detailed_route_options]
    }

    foreach {corner rules} {slow max fast min} {
        extract_parasitics -ext_model_file $::rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef $::results_dir/${::output}_$corner.spef
    }
    foreach corner {slow fast} {
        read_corner_spef $corner $::results_dir/${::output}_$corner.spef
        dict set ::spef_files $corner $::results_dir/${::output}_$corner.spef
    }
    read_eco_modes
    return [list [dict size $changed_instances] $touched]
}

# Clock taps on the routed wires
# The clock-tree stage pads the taps to one latency on the placement
# estimate, which prices the distribution's long runs at about 0.6 of
# their routed capacitance. Here they are padded again on the extracted
# wires, and only the pads' nets are routed again.
source [file join [file dirname [info script]] cts_taps.tcl]
set changed_total 0
set touched_total 0
proc pad_on_routes {latency target delay} {
    set state [layout_state]
    set locked [lock_placed]
    global_route -start_incremental
    # The extracted wires of the nets that the pads split no longer fit
    # them, so the timer takes estimates until the next extraction.
    estimate_parasitics -placement
    set changes [pad_taps $latency $target $delay]
    unlock_placed $locked
    if {[dict size $changes] == 0} {
        global_route -end_incremental
        foreach corner {slow fast} {
            read_corner_spef $corner [dict get $::spef_files $corner]
        }
        read_eco_modes
        return $changes
    }
    lassign [route_changes $state] changed touched
    keep_distribution
    incr ::changed_total $changed
    incr ::touched_total $touched
    return $changes
}
set taps [clock_taps]
if {[llength $taps] > 0} {
    balance_taps $taps [env_or ECO_TAP_ROUNDS 3] "eco: taps" pad_on_routes
}

# Port buffers
# A buffer alone on a port's net is kept from optimization once the tree is
# built, so that repair cannot take it out, which bars repair from sizing it
# too. One whose output is over the slew limit on the extracted wires is
# sized up here a drive at a time. On one placement a buf_1 drove 87 um of
# wire and a port's 20 fF at 0.79 ns.
proc port_buffers_over_slew {} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    set names {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)/X\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+} $line -> name]} {
            continue
        }
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || ![$inst isDoNotTouch]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {[llength [$net getBTerms]] > 0 && [regexp {__buf_\d+$} [[$inst getMaster] getName]]} {
            lappend names $name
        }
    }
    return [lsort -unique $names]
}
set port_sized 0
for {set round 1} {$round <= 3} {incr round} {
    set names [port_buffers_over_slew]
    if {[llength $names] == 0} {
        break
    }
    set state [layout_state]
    set locked [lock_placed]
    global_route -start_incremental
    foreach name $names {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set drives {1 2 4 6 8 12 16}
        regexp {_(\d+)$} $master -> drive
        set next [lindex $drives [expr {[lsearch $drives $drive] + 1}]]
        if {$next eq ""} {
            continue
        }
        $inst setDoNotTouch 0
        replace_cell [get_cells $name] [regsub {_\d+$} $master _$next]
        $inst setDoNotTouch 1
        $inst setPlacementStatus PLACED
        incr port_sized
    }
    unlock_placed $locked
    lassign [route_changes $state] changed touched
    incr changed_total $changed
    incr touched_total $touched
}
puts "eco: $port_sized port buffer sizes raised for slew"

# Rounds
# A round repairs what the last extraction shows, routes the touched nets
# again and extracts the result. A rerouted net can come out far longer than
# its global route (one buffer's net in a crowded channel end took 0.52 pF),
# so another round runs while a limit or a slack is still missed.

# A repair of the router's own, where the stage hook gives one, takes the
# place of these rounds. It routes and extracts as it goes, and the layout
# is extracted again at both corners after it. It repairs limits with the
# cases set, so it never sees the nets behind ports under case analysis
# (scan_en's tree), which an antenna repeater of the routing stage left at
# 0.97 ns of slew on the labeler change's layout. Where such nets still
# break a limit, these rounds follow it.
set own_rounds 3
set eco_round 0
if {[info commands ::eco_repair] ne ""} {
    set own_rounds 0

    # Its changes count with the rounds' own, cells added, resized, moved
    # or removed alike; fill cells come later.
    set router_before [dict create]
    foreach inst [$block getInsts] {
        dict set router_before [$inst getName] [instance_state $inst]
    }
    ::eco_repair $setup_margin $hold_margin $rules_dir/rules.openrcx.sky130A.max.calibre
    set router_changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $router_before $name]} {
            incr router_changed
        } else {
            if {[dict get $router_before $name] ne [instance_state $inst]} {
                incr router_changed
            }
            dict unset router_before $name
        }
    }
    incr router_changed [dict size $router_before]
    incr changed_total $router_changed
    puts "eco: the router's repair added, resized, moved or removed $router_changed cells"
    foreach {corner rules} {slow max fast min} {
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef $results_dir/${output}_$corner.spef
    }
    foreach corner {slow fast} {
        read_corner_spef $corner $results_dir/${output}_$corner.spef
    }
    read_eco_modes
    drt::check_drc -output_file $reports_dir/${output}_drc.rpt
    set case_limits [expr {[limit_violations_lifted $modes] - [limit_violations]}]
    puts "eco: $case_limits pins over a limit on nets behind ports under case analysis"
    if {$case_limits > 0} {
        set own_rounds 2
    }
}
for {set eco_round 1} {$eco_round <= $own_rounds} {incr eco_round} {
    set state [layout_state]

    # Edits
    set locked [lock_placed]
    global_route -start_incremental
    repair_case_nets $modes -case_ports
    set setup_repair_options [expr {[info exists ::setup_repair_options] ? $::setup_repair_options : {}}]
    repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
    unlock_placed $locked

    lassign [route_changes $state] changed touched
    incr changed_total $changed
    incr touched_total $touched
    set limits [limit_violations_lifted $modes]
    set setup [sta::worst_slack -max -scene slow]
    set hold [tcl::mathfunc::min {*}[lmap scene $all_scenes {sta::worst_slack -min -scene $scene}]]
    puts [format "eco round %d: %d limit violations, setup %.3f ns, hold %.3f ns" $eco_round $limits $setup $hold]
    if {($limits == 0 && $setup >= 0 && $hold >= 0) || $changed == 0} {
        break
    }
}
filler_placement $kit_fill_cells
global_connect
check_placement -verbose

check_spares "the ECO"
save_stage $output

# Reports
set file [open $reports_dir/${output}_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set antenna_count [check_antennas]
report_slack $output
set report [open $reports_dir/$output.txt a]
set rounds_run {}
if {[info commands ::eco_repair] ne ""} {
    lappend rounds_run router
}
if {$own_rounds > 0} {
    lappend rounds_run [expr {min($eco_round, $own_rounds)}]
}
puts $report "eco_rounds [join $rounds_run +]"
puts $report "cells_changed $changed_total"
puts $report "nets_rerouted $touched_total"
puts $report "drc_violations $drc_count"
puts $report "antenna_violations $antenna_count"
close $report
if {$drc_count > 0 || $antenna_count > 0} {
    puts "ERROR: the ECO route left $drc_count rule and $antenna_count antenna violations"
    exit 1
}
