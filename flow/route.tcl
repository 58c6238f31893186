# Routing: global route and repair, antennas, decap, detailed route

source [file join [file dirname [info script]] common.tcl]

read_corner_views
read_db $results_dir/4_cts.odb
set block [ord::get_db_block]

# Modes
set ::clock_tree_built 1
define_modes
source $kit_layer_rc
set_dont_use $kit_dont_use

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $kit_tie_cell -left 1 -right 1

# Margins
set setup_margin [env_or GRT_SETUP_MARGIN 0.15]
set hold_margin [env_or GRT_HOLD_MARGIN 0.05]

proc report_slack {name} {
    set report [open $::reports_dir/$name.txt w]
    put_scene_slack $report
    close $report
    puts [exec cat $::reports_dir/$name.txt]
}

# Global route
# The global route sees every track (no layer adjustment, the same as the
# placement's route trial) and must end with no overflow. Holding back 45% of
# met1 and 35% of met2 for pin access cost the block its outline, while the
# detailed router cleaned layouts that the global route had left a few
# tracks over in one pass (runs/, Outline and routing).
foreach {layers share} [env_or GRT_ADJUST {met1 0 met2 0 met3-met4 0}] {
    set_global_routing_layer_adjustment $layers $share
}
# The first route may end with overflow, which the router would otherwise
# stop on before the second route with more rip-up rounds could spread it.
clear_overflow_markers
global_route -verbose -allow_congestion -congestion_report_file $reports_dir/grt_congestion.rpt
if {[overflow_markers] > 0} {
    # The default rip-up rounds left one gcell at capacity over the SRAM pins
    # on the top edge of the south row, which more rounds spread.
    puts "global route: [overflow_markers] places over, routing again with more rounds"
    clear_overflow_markers
    global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $reports_dir/grt_congestion.rpt
}
# A gcell edge that stays one or two tracks over is a local heap of cells:
# on one netlist 23 nets of RGN3's read port and a region slice crossed one
# edge with room for 22, through 100 and then 300 rounds. The cells within
# 10 um of each place over get a site of room on either side, detailed
# placement spreads them, and the whole die is routed again, up to three
# times. The router may then lead a net far round the place: on that
# netlist one repeater net in channel 2 read 0.381 pF on its global route
# and 0.109 pF extracted by sign-off (run record Correlation at its causes).
proc spread_overflow {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    set margin [dbu 10.0]
    set names {}
    foreach marker [$category getAllMarkers] {
        set box [$marker getBBox]
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
                continue
            }
            set cell [$inst getBBox]
            if {[$cell xMax] >= [$box xMin] - $margin && [$cell xMin] <= [$box xMax] + $margin &&
                [$cell yMax] >= [$box yMin] - $margin && [$cell yMin] <= [$box yMax] + $margin} {
                lappend names [$inst getName]
            }
        }
    }
    set names [lsort -unique $names]
    puts "global route: [llength $names] cells near the places over get room to spread"
    if {[llength $names] > 0} {
        set_placement_padding -instances [get_cells $names] -left 1 -right 1
        detailed_placement
        check_placement -verbose
    }
}
proc spread_and_route {} {
    for {set round 1} {$round <= 3 && [overflow_markers] > 0} {incr round} {
        spread_overflow
        clear_overflow_markers
        global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $::reports_dir/grt_congestion.rpt
        puts "global route: [overflow_markers] places over after spreading round $round"
    }
}
spread_and_route
# A few gcell edges a track over are left to the detailed router, which
# cleared such routes before, and sign-off's DRC judges the result.
set overflow_limit [env_or GRT_OVERFLOW_LIMIT 0]
if {[overflow_markers] > $overflow_limit} {
    puts "ERROR: global route overflows at [overflow_markers] places, over $overflow_limit, see $reports_dir/grt_congestion.rpt"
    exit 1
}
puts "global route: [overflow_markers] places over"
estimate_parasitics -global_routing
read_modes $modes
report_slack grt_before_repair

# Repair on global routes
global_route -start_incremental
set slew_margin [env_or REPAIR_SLEW_MARGIN 25]
repair_design -slew_margin $slew_margin -cap_margin 10
repair_case_nets $modes -case_ports -slew_margin $slew_margin -cap_margin 10

# Setup repair here changes only what fails. Resizing every cell for area and
# slack took paths that met after the tree up to 1 ns past their slack there,
# which breaks the slack prediction from the tree to sign-off. The tool's own
# option for that, if it has one, comes from the stage hook.
set setup_repair_options [expr {[info exists ::setup_repair_options] ? $::setup_repair_options : {}}]
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
clear_overflow_markers
global_route -end_incremental

# The incremental update routes only the changed nets, and can leave a few
# places over where a full route of every net still finds room.
if {[overflow_markers] > $overflow_limit} {
    puts "global route: [overflow_markers] places over after repair, routing every net again"
    clear_overflow_markers
    global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $reports_dir/grt_congestion.rpt
    spread_and_route
}
if {[overflow_markers] > $overflow_limit} {
    puts "ERROR: global route after repair overflows at [overflow_markers] places"
    exit 1
}
check_placement -verbose
estimate_parasitics -global_routing

# The route after the repair moves wires that the repair timed. On the 42%
# outline one detour left RGN2's din0[1] 0.14 ns short, so where setup or
# hold misses on the final routes the repair runs once more.
proc worst_of {side scenes} {
    return [tcl::mathfunc::min {*}[lmap scene $scenes {sta::worst_slack $side -scene $scene}]]
}
if {[worst_of -max {slow}] < 0 || [worst_of -min $all_scenes] < 0} {
    puts [format "global route: setup %.3f ns and hold %.3f ns on the final routes, repairing again" \
        [worst_of -max {slow}] [worst_of -min $all_scenes]]
    global_route -start_incremental
    repair_timing -setup -setup_margin 0 {*}$setup_repair_options
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
    detailed_placement
    clear_overflow_markers
    global_route -end_incremental
    if {[overflow_markers] > $overflow_limit} {
        puts "global route: [overflow_markers] places over after the second repair, routing every net again"
        clear_overflow_markers
        global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $reports_dir/grt_congestion.rpt
        spread_and_route
    }
    if {[overflow_markers] > $overflow_limit} {
        puts "ERROR: global route after the second repair overflows at [overflow_markers] places"
        exit 1
    }
    check_placement -verbose
    estimate_parasitics -global_routing
}
report_slack grt

# Detailed routing starts only with timing nearly met, since a large miss
# is mended far more cheaply on global routes than after them.
set setup_floor [env_or ROUTE_SETUP_FLOOR -0.25]
set hold_floor [env_or ROUTE_HOLD_FLOOR -0.05]
set setup_worst [sta::worst_slack -max -scene slow]
set hold_worst [tcl::mathfunc::min {*}[lmap scene $all_scenes {
    sta::worst_slack -min -scene $scene
}]]
if {$setup_worst < $setup_floor || $hold_worst < $hold_floor} {
    puts [format "ERROR: setup %.3f ns and hold %.3f ns on global routes, under the floors of %.2f and %.2f ns" \
        $setup_worst $hold_worst $setup_floor $hold_floor]
    exit 1
}

# Antennas
# Repair uses metal jumpers only. On nets with a diode the router's own check
# read up to 8 times less than sign-off's (an SRAM address pin at 8,700
# against a limit of 3,300), so diodes passed here and failed there, while
# jumpers pass both. The margin keeps nets clear of the limit after detailed
# routing moves their wires. The SRAM inputs carry the gate area of the
# kit's LEF copies.
repair_antennas $kit_diode_cell -iterations 5 -ratio_margin 30 -jumper_only
check_placement -verbose

check_spares "global routing"
save_stage 5_1_grt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $reports_dir/grt_setup_ends.txt
report_checks -path_delay min -scenes $hold_scenes -group_path_count 5 -format end > $reports_dir/grt_hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/grt_limits.txt

# Decap
# Decap goes in before detailed routing, so that the router works around it,
# and where the drop analysis finds the largest drop. Each cell's value is
# its gate area in the kit's SPICE netlist at 8.4 fF/um2, in pF. The target
# fills about a tenth of the free row area with decap_12.
set decap_cells {
    sky130_fd_sc_hd__decap_12 0.0564
    sky130_fd_sc_hd__decap_8 0.0345
    sky130_fd_sc_hd__decap_6 0.0235
    sky130_fd_sc_hd__decap_4 0.0125
    sky130_fd_sc_hd__decap_3 0.0070
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set decap_share [env_or DECAP_SHARE 0.10]
set decap_target [expr {$decap_share * ($row_area - $cell_area) * 0.0564 / (5.52 * 2.72)}]
puts [format "decap: %.0f um2 free, target %.1f pF" [expr {$row_area - $cell_area}] $decap_target]
set_pdnsim_net_voltage -net $power_net -voltage 1.60 -corner slow
analyze_power_grid -net $power_net -corner slow
insert_decap -target_cap $decap_target -cells $decap_cells -net $power_net
global_connect
check_placement -verbose

# Detailed route
# The router's own options come from the stage hook: clock nets first, so
# that they keep to their global routes, and upper-layer wires where the
# global route placed them. The same options serve every later route.
set route_options [detailed_route_options]
detailed_route -output_drc $reports_dir/5_route_drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}$route_options

# Antennas on the routed wires
# The router cures violations only down to the limit. A second repair keeps
# the margin of the global routes, and the router routes what it changed.
repair_antennas $kit_diode_cell -ratio_margin 30 -jumper_only
detailed_route -output_drc $reports_dir/5_route_drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}$route_options

# A clock net on met4 can have no jumper above it. What jumpers leave is
# repaired with repeaters or diodes, at a wider margin because of the
# optimistic reading of diodes above.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas $kit_diode_cell -ratio_margin 60
    detailed_route -output_drc $reports_dir/5_route_drc.rpt \
        -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}$route_options
}
check_antennas -report_file $reports_dir/5_route_antennas.rpt

check_spares "detailed routing"
save_stage 5_route

# Reports
set file [open $reports_dir/5_route_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set antenna_count [check_antennas]
set report [open $reports_dir/route.txt w]
puts $report "drc_violations $drc_count"
puts $report "antenna_violations $antenna_count"
close $report
puts [exec cat $reports_dir/route.txt]
if {$drc_count > 0 || $antenna_count > 0} {
    puts "ERROR: detailed route left $drc_count rule and $antenna_count antenna violations"
    exit 1
}
