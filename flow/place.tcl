# Placement: global placement, repair, detailed placement

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] place_regions.tcl]

read_views
read_db $results_dir/2_floorplan.odb

# Functional mode
# Global placement is timed in the functional mode alone. The test modes
# join before the repair below, and a mode must be named before any
# constraints are read, or the layout tool drops them.
set place_libs [concat [list $kit_lib_slow] $kit_macro_libs]
set_mode func
define_scene func_slow -mode func -liberty $place_libs
read_sdc -mode func [dict get $modes func]
source $kit_layer_rc
set_dont_use $kit_dont_use
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Tie cells next to some cells break npc.2, so they keep a site free each side
set_placement_padding -masters $kit_tie_cell -left 1 -right 1

# Global placement
# The target is set in the flow's settings, with its reason. The units are
# moved to their anchors between the two passes (Unit anchors).
set place_density [env_or PLACE_DENSITY 0.58]
global_placement -skip_nesterov_place -density $place_density
move_to_anchors [unit_anchors]
# The spreading pass turns the ring's entries along the read mux's bit
# slices or keeps each together, on small changes elsewhere, and spread
# entries give their gates' trees long reaches that hold repair then pads.
# The pass is drawn several times from the same start, and the draw whose
# gated clocks span least is drawn again and kept. Drawn again after the
# others, it spans within a few percent of its first span.
save_snapshot anchored
set draws [env_or PLACE_DRAWS 12]
set best_draw ""
for {set draw 1} {$draw <= $draws} {incr draw} {
    if {$draw > 1} {
        restore_snapshot anchored
    }
    global_placement -skip_initial_place -timing_driven -random_seed $draw -density $place_density
    set span [gated_clock_span]
    puts [format "placement: draw %d, gated clocks span %.0f um" $draw $span]
    if {$best_draw eq "" || $span < $best_span} {
        set best_draw $draw
        set best_span $span
    }
}
if {$best_draw != $draws} {
    restore_snapshot anchored
    global_placement -skip_initial_place -timing_driven -random_seed $best_draw -density $place_density
}
puts [format "placement: draw %d kept, gated clocks span %.0f um" $best_draw [gated_clock_span]]

# Scan chains
# Stitched by location now that every flop has a place, so each chain runs
# between neighbours. The repair below then buffers scan_en and the chains.
source [file join [file dirname [info script]] scan_stitch.tcl]

# Spare cells
# Added after the stitch, so that no spare flop joins a chain, and before the
# layout below is written, so that the density rule counts them.
source [file join [file dirname [info script]] place_spares.tcl]

# Layout before repair, for the density rule of the floorplan check
write_def $results_dir/3_place_global.def

# Test modes
# The repair sees them as the later stages do, each in a scene at the slow
# corner, the only one read here.
foreach mode $test_modes {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $place_libs
    read_sdc -mode $mode [dict get $modes $mode]
}
set_mode func

# Repair
# Routed wires come out longer than the placement estimate, which left a few
# nets up to 40% slower at the global route trial. The margins keep most of
# them inside, and repair after global routing takes the rest. The case ports include scan_en, which reaches every flop.
estimate_parasitics -placement

# A buffer at every port that switches, so no port meets logic directly.
# Ports under case analysis (scan_en, test_mode) are left to repair, which
# gives scan_en its tree.
buffer_ports -inputs -outputs
repair_tie_fanout -separation 2 $kit_tie_cell/HI
repair_tie_fanout -separation 2 $kit_tie_cell/LO
repair_design -case_ports -slew_margin 30 -cap_margin 20

# Detailed placement
detailed_placement
check_placement -verbose

check_spares placement 0
save_stage 3_place

# Reports
estimate_parasitics -placement
set report [open $reports_dir/place.txt w]
puts $report "wns_ns [format %.3f [sta::worst_slack -max]]"
puts $report "tns_ns [format %.3f [sta::total_negative_slack -max]]"
close $report
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area
report_checks -path_delay max -group_path_count 5 -format end > $reports_dir/place_ends.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $reports_dir/place_path.txt

# Density by region
# Cell area over the row area in each part of the floorplan.
set regions [floorplan_regions]

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set w [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set h [expr {min($ay2, $by2) - max($ay1, $by1)}]
    return [expr {($w > 0 && $h > 0) ? double($w) * $h : 0.0}]
}

set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set cell_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set report [open $reports_dir/place_density.txt w]
puts $report [format "%-20s %12s %12s %8s" region row_um2 cell_um2 density]
foreach {name region} $regions {
    set row_area 0.0
    foreach box $row_boxes {
        set row_area [expr {$row_area + [overlap $box $region]}]
    }
    set cell_area 0.0
    foreach box $cell_boxes {
        set cell_area [expr {$cell_area + [overlap $box $region]}]
    }
    set scale [expr {pow([$block getDbUnitsPerMicron], 2)}]
    set density [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
    puts $report [format "%-20s %12.0f %12.0f %7.1f%%" $name \
        [expr {$row_area / $scale}] [expr {$cell_area / $scale}] $density]
}
close $report
puts [exec cat $reports_dir/place_density.txt]

# Spare cells by master and by region
# A group counts in the part that holds the centre of its cells.
set scale [expr {pow([$block getDbUnitsPerMicron], 2)}]
set by_master [dict create]
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[gt]\d+)_} [$inst getName] -> group]} {
        continue
    }
    set master [[$inst getMaster] getName]
    set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $scale}]
    if {![dict exists $by_master $master]} {
        dict set by_master $master {0 0.0}
    }
    lassign [dict get $by_master $master] count sum
    dict set by_master $master [list [incr count] [expr {$sum + $area}]]
    dict lappend groups $group [list $inst $area]
}
set by_region [dict create]
dict for {group members} $groups {
    set x 0.0
    set y 0.0
    set area 0.0
    set clocks {}
    foreach member $members {
        lassign $member inst cell_area
        set box [$inst getBBox]
        set x [expr {$x + [$box xCenter]}]
        set y [expr {$y + [$box yCenter]}]
        set area [expr {$area + $cell_area}]
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend clocks [clock_port $inst]
        }
    }
    set count [llength $members]
    set region [region_of $regions [expr {$x / $count}] [expr {$y / $count}]]
    if {![dict exists $by_region $region]} {
        dict set by_region $region {0 0 0.0 {}}
    }
    lassign [dict get $by_region $region] region_groups cells sum region_clocks
    dict set by_region $region [list [incr region_groups] [expr {$cells + $count}] [expr {$sum + $area}] \
        [lsort -unique [concat $region_clocks $clocks]]]
}
set report [open $reports_dir/spares.txt w]
puts $report [format "%-28s %6s %10s" master cells um2]
set total_cells 0
set total_area 0.0
foreach master [lsort [dict keys $by_master]] {
    lassign [dict get $by_master $master] count area
    puts $report [format "%-28s %6d %10.1f" $master $count $area]
    incr total_cells $count
    set total_area [expr {$total_area + $area}]
}
puts $report [format "%-28s %6d %10.1f" total $total_cells $total_area]
puts $report ""
puts $report [format "%-20s %6s %6s %10s  %s" region groups cells um2 clocks]
foreach {name box} $regions {
    if {[dict exists $by_region $name]} {
        lassign [dict get $by_region $name] region_groups cells area clocks
        puts $report [format "%-20s %6d %6d %10.1f  %s" $name $region_groups $cells $area [join $clocks ,]]
    }
}
puts $report ""
puts $report [format "%-20s %6s %6s %10s" kind groups cells um2]
foreach {kind pattern} {full spare_g* tap spare_t*} {
    set kind_groups 0
    set kind_cells 0
    set kind_area 0.0
    dict for {group members} $groups {
        if {[string match $pattern $group]} {
            incr kind_groups
            incr kind_cells [llength $members]
            foreach member $members {
                set kind_area [expr {$kind_area + [lindex $member 1]}]
            }
        }
    }
    puts $report [format "%-20s %6d %6d %10.1f" $kind $kind_groups $kind_cells $kind_area]
}
puts $report ""
puts $report [format "%d spare cells, %.2f%% of the %d logic cells at global placement" \
    $total_cells [expr {100.0 * $total_cells / $logic_cells}] $logic_cells]

# Tap distance on the legalized cells
tap_distances
set longest [microns [expr {[lindex [farthest_place] 1] * $grid_step}]]
puts $report [format "every row within %.0f um of a spare buf_6 along the channels, at most %.0f" \
    $longest [env_or SPARE_TAP 100]]
close $report
puts [exec cat $reports_dir/spares.txt]
if {$longest > [env_or SPARE_TAP 100]} {
    puts "ERROR: a place lies $longest um from the nearest spare buf_6 after detailed placement"
    exit 1
}

# Global route trial
# Only for the congestion figures; the saved database stays unrouted.
if {[env_or ROUTE_TRIAL 1]} {
    foreach {layers share} [env_or GRT_ADJUST {met1 0 met2 0 met3-met4 0}] {
        set_global_routing_layer_adjustment $layers $share
    }
    global_route -verbose -allow_congestion -congestion_report_file $reports_dir/place_congestion.rpt
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    set report [open $reports_dir/place_route_trial.txt w]
    puts $report "wns_ns [format %.3f [sta::worst_slack -max]]"
    puts $report "tns_ns [format %.3f [sta::total_negative_slack -max]]"
    close $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/place_route_trial_limits.txt

    # The stage's own checks judge the saved placement, so its estimates
    # come back once the trial's figures are written.
    estimate_parasitics -placement
}
