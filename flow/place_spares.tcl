# Spare cells for metal-only changes, sourced after the scan stitch

set block [ord::get_db_block]
set regions [floorplan_regions]
set spare_groups [env_or SPARE_GROUPS 35]

# Logic by region
# Each logic cell counts in the part that holds its centre.
array set logic_area {}
array set logic_points {}
set logic_cells 0
foreach inst [$block getInsts] {
    if {![is_logic_cell $inst]} {
        continue
    }
    incr logic_cells
    set box [$inst getBBox]
    set name [region_of $regions [$box xCenter] [$box yCenter]]
    if {$name eq ""} {
        continue
    }
    set area [expr {double([$box dx]) * [$box dy]}]
    set logic_area($name) [expr {[info exists logic_area($name)] ? $logic_area($name) + $area : $area}]
    lappend logic_points($name) [list [$box xCenter] [$box yCenter] $area]
}

# Groups by region
# Every part that holds logic gets one group, and each further group goes to
# the part with the most logic area for each group it has plus a half, which
# shares them out in proportion to the logic area.
set logic_regions {}
foreach {name box} $regions {
    if {[info exists logic_area($name)]} {
        lappend logic_regions $name
        set groups_in($name) 1
    }
}
if {[llength $logic_regions] > $spare_groups} {
    puts "ERROR: $spare_groups spare groups for [llength $logic_regions] logic regions"
    exit 1
}
for {set placed [llength $logic_regions]} {$placed < $spare_groups} {incr placed} {
    set best ""
    foreach name $logic_regions {
        set weight [expr {$logic_area($name) / ($groups_in($name) + 0.5)}]
        if {$best eq "" || $weight > $best_weight} {
            set best $name
            set best_weight $weight
        }
    }
    incr groups_in($best)
}

# Anchors
# A region's groups sit at equal steps of its logic area along its long
# side, each at the logic cell found there, so they land among the logic.
# An anchor keeps 10 um from the region's edges, so that legalization leaves
# the group inside, and a group's footprint keeps clear of the lanes that
# soft blockages hold for wires: a logic cell at a lane's edge had put 4
# cells of one group into the lane.
proc inside {box x y} {
    set margin [dbu 10.0]
    lassign $box x1 y1 x2 y2
    return [list [expr {max($x1 + $margin, min($x, $x2 - $margin))}] [expr {max($y1 + $margin, min($y, $y2 - $margin))}]]
}

set lanes {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend lanes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc in_lane {x y} {
    set reach_x [dbu 12.0]
    set reach_y [dbu 6.0]
    foreach lane $::lanes {
        lassign $lane x1 y1 x2 y2
        if {$x + $reach_x > $x1 && $x - $reach_x < $x2 && $y + $reach_y > $y1 && $y - $reach_y < $y2} {
            return 1
        }
    }
    return 0
}

set anchors {}
foreach name $logic_regions {
    lassign [dict get $regions $name] x1 y1 x2 y2
    set axis [expr {($x2 - $x1) >= ($y2 - $y1) ? 0 : 1}]
    set points [lsort -integer -index $axis $logic_points($name)]
    set count $groups_in($name)
    set group 0
    set sum 0.0
    foreach point $points {
        set sum [expr {$sum + [lindex $point 2]}]
        set anchor [inside [dict get $regions $name] [lindex $point 0] [lindex $point 1]]
        if {$group < $count && $sum >= ($group + 0.5) * $logic_area($name) / $count && ![in_lane {*}$anchor]} {
            lappend anchors [list $name {*}$anchor]
            incr group
        }
    }
    if {$group < $count} {
        puts "ERROR: $name has room for $group of its $count spare groups outside the kept lanes"
        exit 1
    }
}

# Clocks of each group's flops
# The eight scan flops nearest to a group's anchor vote. Its first flop takes
# the clock with the most votes and its second the runner-up where there is
# one, so that a group where two domains meet has a flop in each. A clock
# that no group takes first then gets the group nearest to the middle of its
# flops, moved to the flop of that clock found there, so that every domain
# has spare flops (pclk's register file is too small to win a vote).
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__s(e?df.*)$} [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list [$box xCenter] [$box yCenter] [clock_port $inst]]
    }
}

proc nearest_clocks {flops x y} {
    set distances {}
    foreach flop $flops {
        lassign $flop fx fy clock
        lappend distances [list [expr {abs($fx - $x) + abs($fy - $y)}] $clock]
    }
    set votes [dict create]
    foreach entry [lrange [lsort -integer -index 0 $distances] 0 7] {
        dict incr votes [lindex $entry 1]
    }
    return [dict keys [lsort -stride 2 -index 1 -integer -decreasing $votes]]
}

set anchors [lmap anchor $anchors {
    lassign $anchor region x y
    list $region $x $y [nearest_clocks $flops $x $y]
}]
foreach clock [lsort -unique [lmap flop $flops {lindex $flop 2}]] {
    if {[lsearch -exact [lmap anchor $anchors {lindex $anchor 3 0}] $clock] >= 0} {
        continue
    }
    set own [lsearch -all -inline -index 2 $flops $clock]
    set middle_x [lindex [lsort -integer [lmap flop $own {lindex $flop 0}]] [expr {[llength $own] / 2}]]
    set middle_y [lindex [lsort -integer [lmap flop $own {lindex $flop 1}]] [expr {[llength $own] / 2}]]
    set flop [lindex [lsort -integer -index 0 [lmap flop $own {
        list [expr {abs([lindex $flop 0] - $middle_x) + abs([lindex $flop 1] - $middle_y)}] {*}$flop
    }]] 0]
    lassign $flop -> flop_x flop_y
    set region [region_of $regions $flop_x $flop_y]
    set best -1
    set index 0
    foreach anchor $anchors {
        lassign $anchor anchor_region x y
        set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$anchor_region eq $region && ($best < 0 || $distance < $best_distance)} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    if {$best < 0} {
        puts "ERROR: no spare group in $region, where the flops of $clock lie"
        exit 1
    }
    lassign [inside [dict get $regions $region] $flop_x $flop_y] x y
    set clocks [nearest_clocks $flops $x $y]
    set clocks [concat [list $clock] [lsearch -all -inline -not -exact $clocks $clock]]
    lset anchors $best [list $region $x $y $clocks]
}

# Groups
# Every input is tied low by the group's own tie cell, the flops' RESET_B
# included, so the flops are held in reset. A flop's clock is the root net
# of the clock that its neighbours run on, ahead of any clock gate, so the
# tree builder balances it with them and a change needs no clock wiring.
# The cells start in two rows at the anchor, over the placed logic, and
# detailed placement legalizes them with the repair's cells.
proc row_at {x y} {
    set found ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            set found $row
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                break
            }
        }
    }
    return $found
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_x [[$block getCoreArea] xMin]
set group 0
foreach anchor $anchors {
    incr group
    lassign $anchor region x y clocks
    set prefix [format spare_g%02d $group]

    set cells {}
    foreach {cell count} $spare_cells {
        for {set k 0} {$k < $count} {incr k} {
            lappend cells [list $cell $k]
        }
    }
    set tie_entry [lsearch -index 0 -inline $cells conb_1]
    set cells [lsearch -all -inline -not -index 0 $cells conb_1]
    set cells [linsert $cells [expr {[llength $cells] / 2}] $tie_entry]

    # Two rows of about equal width
    set width 0
    foreach entry $cells {
        incr width [[[ord::get_db] findMaster sky130_fd_sc_hd__[lindex $entry 0]] getWidth]
    }
    set lines {{} {}}
    set filled 0
    foreach entry $cells {
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__[lindex $entry 0]]
        set line [expr {2 * $filled + [$master getWidth] > $width}]
        lset lines $line [concat [lindex $lines $line] [list $entry]]
        incr filled [$master getWidth]
    }
    set start_x [expr {$x - $width / 4}]
    set start_x [expr {$start_x - ($start_x - $core_x) % $site_width}]
    set row [row_at $x $y]
    set next_row [row_at $x [expr {[[$row getBBox] yMax] + $row_height / 2}]]
    if {$next_row eq ""} {
        set next_row [row_at $x [expr {[[$row getBBox] yMin] - $row_height / 2}]]
    }

    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    foreach line $lines row_of_line [list $row $next_row] {
        set row_x $start_x
        foreach entry $line {
            lassign $entry cell k
            set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
            set inst [odb::dbInst_create $block $master ${prefix}_[regsub {_\d+$} $cell {}]_$k]
            $inst setOrient [$row_of_line getOrient]
            $inst setLocation $row_x [[$row_of_line getBBox] yMin]
            $inst setPlacementStatus PLACED
            incr row_x [$master getWidth]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set iterm [$inst findITerm [$mterm getName]]
                if {$cell eq "conb_1" && [$mterm getName] eq "LO"} {
                    $iterm connect $tie_net
                } elseif {[$mterm getIoType] ne "INPUT"} {
                    continue
                } elseif {[$mterm getName] eq "CLK"} {
                    set clock [lindex $clocks [expr {min($k, [llength $clocks] - 1)}]]
                    $iterm connect [[$block findBTerm $clock] getNet]
                } else {
                    $iterm connect $tie_net
                }
            }

            # A flop is kept from optimization only once the tree is built,
            # because the tree builder cannot move a kept flop to its leaves.
            if {![string match dfrtp* $cell]} {
                $inst setDoNotTouch 1
            }
        }
    }
    $tie_net setDoNotTouch 1
    puts [format "spares: group %s in %s at (%.0f, %.0f) um, flops on %s" \
        $prefix $region [microns $x] [microns $y] [join [lrange $clocks 0 1] " and "]]
}
global_connect

check_spares insertion 0
