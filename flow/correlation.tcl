# Correlation data of one stage: setup paths and slack, functional mode, slow corner

source [file join [file dirname [info script]] common.tcl]

set step [env_or CORRELATION_STEP routed]
set stages {routed 6_eco cts 4_cts grt 5_1_grt}
if {![dict exists $stages $step]} {
    puts "ERROR: unknown correlation step $step, not one of [dict keys $stages]"
    exit 1
}
set stage [env_or CORRELATION_STAGE [dict get $stages $step]]
set work_dir [env_or CORRELATION_DIR $results_dir/correlation]
set layer_rc [env_or CORRELATION_LAYER_RC $kit_layer_rc]
file mkdir $work_dir
foreach path [list $results_dir/$stage.odb $layer_rc] {
    if {![file exists $path]} {
        puts "ERROR: missing $path"
        exit 1
    }
}

read_views
read_db $results_dir/$stage.odb
set ::clock_tree_built 1
# The SDC is read again on each set of parasitics, as the stages and
# sign-off read it, since its port budgets count from the mean clock arrival
# that it measures on them.
proc read_constraints {} {
    read_sdc [env_or SDC_FILE constraints/wcd_func.sdc]
    set_propagated_clock [all_clocks]
}
read_constraints

proc ns {seconds} {
    return [format %.6f [expr {$seconds * 1e9}]]
}

# Setup ends, worst first
# Recovery checks on the reset paths are left out.
proc setup_ends {args} {
    set found {}
    foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -sort_by_slack {*}$args] {
        if {[$end check_role] in {setup {output setup}}} {
            lappend found $end
        }
    }
    return $found
}

# Data path delay
# It counts from the launching clock edge at the start cell's clock pin, the
# latest one before the start pin switches, so that clock-to-output delay is
# part of it. An input counts from its own arrival. Without a clock edge the
# delay is written as missing, which fails the tables.
proc path_delay {end} {
    set start [get_property $end startpoint]
    set start_arrival [[[$end path] start_path] arrival]
    set launch $start_arrival
    if {![$start is_top_level_port]} {
        set launch ""
        foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock==1"] {
            foreach edge {arrival_max_rise arrival_max_fall} {
                set time [expr {[get_property $pin $edge] * 1e-9}]
                if {$time <= $start_arrival && ($launch eq "" || $time > $launch)} {
                    set launch $time
                }
            }
        }
        # Under set_max_delay -ignore_clock_latency (the crossings between
        # clk and pclk) the path starts at the ideal edge at the clock's
        # source, before any register clock pin switches.
        if {$launch eq ""} {
            foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock==1"] {
                foreach clock [get_property $pin clocks] {
                    foreach source [get_property $clock sources] {
                        foreach edge {arrival_max_rise arrival_max_fall} {
                            set time [expr {[get_property $source $edge] * 1e-9}]
                            if {$time <= $start_arrival && ($launch eq "" || $time > $launch)} {
                                set launch $time
                            }
                        }
                    }
                }
            }
        }
        if {$launch eq ""} {
            return missing
        }
    }
    return [ns [expr {[$end data_arrival_time] - $launch}]]
}

if {$step eq "routed"} {
    # Extraction
    # The extracted side is sign-off's own slow-corner parasitics of this
    # layout (CORRELATION_SPEF), on which it times setup with the maximum
    # rules. The layout tool's extraction with the same rules read setup
    # 0.108 ns worse at the median of the 500 worst ends of one layout, while
    # its timer on sign-off's parasitics read within 2 ps of sign-off (run
    # record Correlation at its causes). Without CORRELATION_SPEF the layout
    # tool extracts, before the layer RC is read, because set_layer_rc -via
    # also sets the cut resistance that extraction reads.
    set reference_spef [env_or CORRELATION_SPEF ""]
    if {$reference_spef ne ""} {
        if {![file exists $reference_spef]} {
            puts "ERROR: missing $reference_spef"
            exit 1
        }
        read_spef $reference_spef
    } else {
        set rules_corner [env_or CORRELATION_RULES max]
        set rules [file join $env(PDK_ROOT) sky130A libs.tech openlane rules.openrcx.sky130A.$rules_corner.calibre]
        extract_parasitics -ext_model_file $rules
        write_spef $work_dir/${stage}_$rules_corner.spef
        read_spef $work_dir/${stage}_$rules_corner.spef
    }
    read_constraints

    set ends [lrange [setup_ends] 0 499]
    # Each path keeps its pins, so that the estimate times the same path.
    # Timed only from its startpoint to its endpoint, the estimate took the
    # worst path between them, which on the input region_ready ran through
    # other cells than the extracted one and read 12% short.
    # Each pin keeps its transition as well: timed through the same pins
    # alone, the estimate of the input region_ready took the other edge at
    # the end, whose setup time is 0.37 ns longer, and read 10% short in
    # delay with the slack 0.07 ns apart.
    set paths {}
    foreach end $ends {
        set points [get_property $end points]
        set inner {}
        foreach point [lrange $points 1 end-1] {
            lappend inner [get_property $point pin] [$point edge]
        }
        lappend paths [list [$end pin] [get_property $end startpoint] [ns [$end slack]] [path_delay $end] \
            $inner [$end end_transition]]
    }

    # Estimate
    # The global-route estimate of the routed database, as the routing
    # stage's repair sees it. Each path is timed again from its own
    # startpoint.
    source $layer_rc
    estimate_parasitics -global_routing
    read_constraints

    set table [open $work_dir/routed.tsv w]
    puts $table "endpoint\tstartpoint\textracted_slack_ns\textracted_delay_ns\testimated_slack_ns\testimated_delay_ns"
    foreach path $paths {
        lassign $path endpoint startpoint slack delay inner end_edge
        set names "[sta::get_full_name $endpoint]\t[sta::get_full_name $startpoint]\t$slack\t$delay"
        set through {}
        foreach {pin edge} $inner {
            lappend through [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}] $pin
        }
        set to [expr {$end_edge eq "^" ? "-rise_to" : "-fall_to"}]
        set again [setup_ends -from $startpoint {*}$through $to $endpoint]
        if {$again eq ""} {
            puts $table "$names\tmissing\tmissing"
        } else {
            set end [lindex $again 0]
            puts $table "$names\t[ns [$end slack]]\t[path_delay $end]"
        }
    }
    close $table
    puts "correlation: [llength $paths] paths of $stage written to $work_dir/routed.tsv"
} else {
    # Estimate
    # Both stages time their global routes, the clock-tree stage a trial
    # route, each with propagated clocks. The clock-tree stage's own
    # estimate is read, since the saved database estimated again read 1 to
    # 4% more wire capacitance on the same routes.
    if {$step eq "cts"} {
        set stage_spef [env_or CORRELATION_STAGE_SPEF $results_dir/${stage}_estimate_slow.spef]
        if {![file exists $stage_spef]} {
            puts "ERROR: missing $stage_spef, the clock-tree stage's estimate"
            exit 1
        }
        read_spef $stage_spef
    } else {
        source $layer_rc
        estimate_parasitics -global_routing
    }
    read_constraints
    set table [open $work_dir/$step.tsv w]
    puts $table "endpoint\tslack_ns"
    set count 0
    foreach end [setup_ends] {
        puts $table "[sta::get_full_name [$end pin]]\t[ns [$end slack]]"
        incr count
    }
    close $table
    puts "correlation: $count setup ends of $stage written to $work_dir/$step.tsv"
}
