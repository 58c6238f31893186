# Clock tree: build, time against the tree, repair setup and hold

source [file join [file dirname [info script]] common.tcl]

read_corner_views
read_db $results_dir/3_place.odb

define_modes
source $kit_layer_rc
set_dont_use $kit_dont_use

set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $kit_tie_cell -left 1 -right 1

# Margins
# Setup margins step down by stage to zero at sign-off, and the hold margin
# covers the fast corner's spread between estimated and extracted wires.
set setup_margin [env_or CTS_SETUP_MARGIN 0.30]
set hold_margin [env_or CTS_HOLD_MARGIN 0.10]

# Clock gates
# Synthesis leaves every gate at the smallest size, whose output edge to the
# leaf buffers was 0.64 ns at the slow corner. The gates are sized up before
# the tree is built, so that the tree is balanced with their final delay.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gates 0
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__sdlclkp_[12]$} [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "clock gates sized up: $gates"
detailed_placement

# Tree
# The SRAM clock pins are sinks like the flops and the clock gates are
# balanced against the free branches. Skew is bounded, or the builder spends
# it on data paths and port registers leave the window of the sign-off limits.
# The slew aim at the slow corner keeps the clock pins under the 150 ps
# that sign-off allows at the typical one. At 0.20 ns an SRAM clock pin came
# to 158 ps in one placement, and 0.16 ns leaves about 35 ps for routing at
# the cost of a third more tree buffers. Every clock net routes on the
# default rules (plan, Clock tree).
set cts_max_slew [env_or CTS_MAX_SLEW 0.16]
set cts_max_skew [env_or CTS_MAX_SKEW 0.20]

# Spare flops off the tree
# As sinks, the 70 spare flops spread over the die took the tree from 1,705
# to 2,209 buffers. They stay off it while it is built and then join leaf
# nets nearby (below).
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        lappend spare_flops $inst [clock_port $inst]
        [$inst findITerm CLK] disconnect
    }
}

source [file join [file dirname [info script]] cts_distribution.tcl]
report_cts -out_file $reports_dir/cts_tree.txt

# Spare flops onto leaf nets
proc passes_clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            return 1
        }
        set cell [$driver getInst]
        if {[regexp {dlclkp} [[$cell getMaster] getName]]} {
            return 1
        }
        set input [$cell findITerm A]
        if {$input eq "NULL"} {
            return 1
        }
        set net [$input getNet]
    }
    return 0
}
# Each joins the leaf net of a flop of its own clock: the nearest ungated
# one if it lies within 20 um, or else the nearest one. Only leaves whose
# driver lies within SPARE_CLOCK_HANG of the spare's clock pin count. Joined
# to ungated flops up to 168 um away, the leaf nets reached 168 ps of clock
# slew at typical, and on release 1.5 a pclk spare hung 207 um from its
# leaf driver. A spare with no such leaf of its own clock takes one of the
# other clock, since the change stage picks its flops by clock anyway.
set ungated_reach [dbu [env_or SPARE_UNGATED_REACH 20.0]]
set hang_bound [dbu [env_or SPARE_CLOCK_HANG 100]]
proc pin_place {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    return [list $x $y]
}
set leaf_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__s(e?df.*)$} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm CLK] getNet]
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            continue
        }
        dict lappend leaf_flops [clock_port $inst] \
            [list {*}[pin_place [$inst findITerm CLK]] $net [passes_clock_gate $inst] {*}[pin_place $driver]]
    }
}
set hang_longest 0
foreach {inst clock} $spare_flops {
    lassign [pin_place [$inst findITerm CLK]] spare_x spare_y
    set nearest {}
    foreach leaf_clock [concat [list $clock] [lsearch -all -inline -not -exact [dict keys $leaf_flops] $clock]] {
        foreach flop [dict get $leaf_flops $leaf_clock] {
            lassign $flop x y net gated driver_x driver_y
            set hang [expr {abs($driver_x - $spare_x) + abs($driver_y - $spare_y)}]
            if {$hang > $hang_bound} {
                continue
            }
            set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
            foreach kind [list any [expr {$gated ? "gated" : "ungated"}]] {
                if {![dict exists $nearest $kind] || $distance < [lindex [dict get $nearest $kind] 0]} {
                    dict set nearest $kind [list $distance $net $gated $hang]
                }
            }
        }
        if {[dict size $nearest] > 0} {
            break
        }
    }
    if {![dict exists $nearest any]} {
        puts "ERROR: no leaf driver within [microns $hang_bound] um of [$inst getName]"
        exit 1
    }
    set choice [dict get $nearest any]
    if {[dict exists $nearest ungated] && [lindex [dict get $nearest ungated] 0] <= $ungated_reach} {
        set choice [dict get $nearest ungated]
    }
    lassign $choice distance net gated hang
    [$inst findITerm CLK] connect $net
    set hang_longest [expr {max($hang_longest, $hang)}]
    puts [format "cts: %s on %s, %.0f um from its flop and %.0f um from its driver%s%s" [$inst getName] [$net getName] \
        [microns $distance] [microns $hang] [expr {$gated ? ", behind a clock gate" : ""}] \
        [expr {[clock_port $inst] ne $clock ? ", moved from $clock" : ""}]]
}
puts [format "cts: spare flops hang at most %.0f um from their leaf drivers" [microns $hang_longest]]

# Constraints against the tree
# Port budgets count from the mean clock arrival at the registers, which the
# SDC takes from the tree once it is built and its wires are estimated, so
# every mode is read again.
set ::clock_tree_built 1
estimate_parasitics -placement
read_modes $modes

# Repair
repair_clock_nets
detailed_placement

# Spare flops
# On the tree now, they are kept from optimization like the rest of their
# groups.
set kept 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "cts: $kept spare flops kept"

# Port buffers
# Sign-off wants a buffer between every port and the logic, and setup repair
# took the one of apb_penable out on the 42% outline. A buffer that is the
# only cell on a port's net is kept from here on.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] != 1} {
        continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell ne "" && [get_property $cell is_buffer]} {
        $inst setDoNotTouch 1
        incr port_buffers
    }
}
puts "cts: $port_buffers port buffers kept"

# Global route trial
# Setup and hold are repaired and reported on a trial global route, the
# estimate that the routing stage starts from. Timed on placed wires, this
# stage read 0.16 ns more slack than sign-off on average, because the routes
# of the crowded channel ends detour round the macros.
foreach {layers share} [env_or GRT_ADJUST {met1 0 met2 0 met3-met4 0}] {
    set_global_routing_layer_adjustment $layers $share
}
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $reports_dir/cts_congestion.rpt
estimate_parasitics -global_routing
read_modes $modes

global_route -start_incremental
set slew_margin [env_or REPAIR_SLEW_MARGIN 25]
repair_design -case_ports -slew_margin $slew_margin -cap_margin 20
# Setup repair here changes only what fails, as on the later routes, so
# that an end that meets after the tree keeps the cells that sign-off times.
# The tool's own option for that comes from the stage hook.
set setup_repair_options [expr {[info exists ::setup_repair_options] ? $::setup_repair_options : {}}]
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
# A miss that changes of a few cells cannot mend gets the full repair: on one
# placement a CFAR lane's product missed by 1.35 ns, and a few cells at a
# time took it only to -0.45 ns, which the routing stage could not take
# back over its floor.
set cts_setup_worst [sta::worst_slack -max -scene slow]
if {$cts_setup_worst < 0} {
    puts [format "cts: setup %.3f ns after the repair of failing paths, repairing in full" $cts_setup_worst]
    repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin

# Setup repair gives the area of untimed cells back, and the nets of ports
# under case analysis are untimed in both modes. It took scan_en's tree from
# inv_8 and inv_12 down to inv_1 and inv_2, which sign-off then read at 4 ns
# of slew, so those nets are repaired again.
repair_case_nets $modes -case_ports -slew_margin $slew_margin -cap_margin 20
detailed_placement
clear_overflow_markers
global_route -end_incremental
if {[overflow_markers] > 0} {
    clear_overflow_markers
    global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $reports_dir/cts_congestion.rpt
}

# The update routes some repaired nets round a crowded channel end, which
# left seven pins up to 1.18 ns of slew, so drivers are repaired on the
# updated routes until no limit is missed, for at most six rounds.
for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -global_routing
    set missed [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "cts: round $round on the updated routes, $missed pins over a limit"
    if {$missed == 0} {
        break
    }
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin 20
    detailed_placement
    clear_overflow_markers
    global_route -end_incremental
    if {[overflow_markers] > 0} {
        clear_overflow_markers
        global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $reports_dir/cts_congestion.rpt
    }
}

# Hold on the updated routes
# A full route in the rounds above also moves clock wires, which left 22
# ends up to 0.53 ns under hold on one placement, so hold is repaired once
# more on the last routes. The update after that repair can leave a few
# ends short again (three, by up to 0.07 ns, on the run queue's token
# change), so it is repeated while any end misses, for at most three rounds.
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -global_routing
    set hold_worst [tcl::mathfunc::min {*}[lmap scene $hold_scenes {sta::worst_slack -min -scene $scene}]]
    puts [format "cts: hold round %d on the updated routes, worst %.3f ns" $round $hold_worst]
    if {$round > 1 && $hold_worst >= 0} {
        break
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    clear_overflow_markers
    global_route -end_incremental
}
check_placement -verbose

check_spares "the clock-tree stage"
save_stage 4_cts

# Reports
# The last estimate is kept for the correlation, which times the stage on
# it. Estimated again from the saved database, the same routes read 1 to 4%
# more wire capacitance, and the 500 worst ends of d5eb33b 0.016 ns less
# slack than the stage read (up to 0.134 ns). The scenes share one set of
# unit values, so the slow scene's file is kept alone.
estimate_parasitics -global_routing -spef_file $results_dir/4_cts_estimate.spef
foreach scene $hold_scenes {
    file delete $results_dir/4_cts_estimate_$scene.spef
}
set report [open $reports_dir/cts.txt w]
put_scene_slack $report
close $report
puts [exec cat $reports_dir/cts.txt]
foreach scene {slow fast} {
    report_clock_skew -scenes $scene -digits 3
    report_clock_latency -scenes $scene -digits 3
}
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $reports_dir/cts_setup_ends.txt
report_checks -path_delay min -scenes $hold_scenes -group_path_count 5 -format end > $reports_dir/cts_hold_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/cts_limits.txt
