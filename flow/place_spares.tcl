# Spare cells for metal-only changes, sourced after the scan stitch

set block [ord::get_db_block]
set regions [floorplan_regions]
set spare_groups [env_or SPARE_GROUPS 42]
set spare_link [dbu [env_or SPARE_LINK 600]]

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
set logic_regions {}
foreach {name box} $regions {
    if {[info exists logic_area($name)]} {
        lappend logic_regions $name
    }
}

# Channel grid
# The rows on a 10 um grid. The distance between two places is the shortest
# path over the grid's open cells, which runs along the channels round the
# macros, as a new wire must.
set grid_step [dbu 10.0]
set core [$block getCoreArea]
set grid_x0 [$core xMin]
set grid_y0 [$core yMin]
set grid_nx [expr {([$core xMax] - $grid_x0) / $grid_step + 1}]
set grid_ny [expr {([$core yMax] - $grid_y0) / $grid_step + 1}]
set grid_open [lrepeat [expr {$grid_nx * $grid_ny}] 0]
foreach row [$block getRows] {
    set box [$row getBBox]
    set j [expr {([$box yCenter] - $grid_y0) / $grid_step}]
    for {set i [expr {([$box xMin] - $grid_x0) / $grid_step}]} {$i <= ([$box xMax] - $grid_x0 - 1) / $grid_step} {incr i} {
        lset grid_open [expr {$j * $grid_nx + $i}] 1
    }
}
set far [expr {$grid_nx * $grid_ny}]
set grid_distance [lrepeat [expr {$grid_nx * $grid_ny}] $far]
set grid_toward [lrepeat [expr {$grid_nx * $grid_ny}] -1]

proc grid_cell {x y} {
    set i [expr {max(0, min($::grid_nx - 1, ($x - $::grid_x0) / $::grid_step))}]
    set j [expr {max(0, min($::grid_ny - 1, ($y - $::grid_y0) / $::grid_step))}]
    return [expr {$j * $::grid_nx + $i}]
}
proc grid_place {cell} {
    return [list [expr {$::grid_x0 + ($cell % $::grid_nx) * $::grid_step + $::grid_step / 2}] \
        [expr {$::grid_y0 + ($cell / $::grid_nx) * $::grid_step + $::grid_step / 2}]]
}

# Distances from a new group
# Each open cell keeps its distance to the nearest group and the next cell
# on the way to it.
proc spread {source {start 0}} {
    if {$start >= [lindex $::grid_distance $source]} {
        return
    }
    lset ::grid_distance $source $start
    lset ::grid_toward $source -1
    set queue [list $source]
    for {set head 0} {$head < [llength $queue]} {incr head} {
        set cell [lindex $queue $head]
        set next_distance [expr {[lindex $::grid_distance $cell] + 1}]
        set i [expr {$cell % $::grid_nx}]
        set neighbours {}
        if {$i > 0} {
            lappend neighbours [expr {$cell - 1}]
        }
        if {$i < $::grid_nx - 1} {
            lappend neighbours [expr {$cell + 1}]
        }
        if {$cell >= $::grid_nx} {
            lappend neighbours [expr {$cell - $::grid_nx}]
        }
        if {$cell + $::grid_nx < $::grid_nx * $::grid_ny} {
            lappend neighbours [expr {$cell + $::grid_nx}]
        }
        foreach neighbour $neighbours {
            if {[lindex $::grid_open $neighbour] && $next_distance < [lindex $::grid_distance $neighbour]} {
                lset ::grid_distance $neighbour $next_distance
                lset ::grid_toward $neighbour $cell
                lappend queue $neighbour
            }
        }
    }
}

# Anchors
# A group sits at a logic cell near the place chosen for it, at least 10 um
# inside that cell's part of the floorplan, so that legalization leaves it
# there. Its footprint keeps clear of the lanes that soft blockages hold for
# wires: a logic cell at a lane's edge had put 4 cells of one group into the
# lane, and with 12 by 6 um of room round the anchor, legalization still
# pushed three cells of two groups up to 3.7 um into lanes. A group's rows
# are about 25 um wide, so 25 by 10 um are kept clear.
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
proc in_lane {x y {reach_x_um 25.0} {reach_y_um 10.0}} {
    set reach_x [dbu $reach_x_um]
    set reach_y [dbu $reach_y_um]
    foreach lane $::lanes {
        lassign $lane x1 y1 x2 y2
        if {$x + $reach_x > $x1 && $x - $reach_x < $x2 && $y + $reach_y > $y1 && $y - $reach_y < $y2} {
            return 1
        }
    }
    return 0
}

proc anchor_near {x y args} {
    set best ""
    foreach name $::logic_regions {
        set box [dict get $::regions $name]
        foreach point $::logic_points($name) {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$best ne "" && $distance >= $best_distance} {
                continue
            }
            set anchor [inside $box [lindex $point 0] [lindex $point 1]]
            if {![in_lane {*}$anchor {*}$args]} {
                set best [list $name {*}$anchor]
                set best_distance $distance
            }
        }
    }
    return $best
}

# Places to cover
# Every open grid cell outside the lanes, which hold wires and no logic
set grid_need $grid_open
foreach lane $lanes {
    lassign $lane x1 y1 x2 y2
    for {set j [expr {max(0, ($y1 - $grid_y0) / $grid_step)}]} {$j <= min($grid_ny - 1, ($y2 - $grid_y0 - 1) / $grid_step)} {incr j} {
        for {set i [expr {max(0, ($x1 - $grid_x0) / $grid_step)}]} {$i <= min($grid_nx - 1, ($x2 - $grid_x0 - 1) / $grid_step)} {incr i} {
            lset grid_need [expr {$j * $grid_nx + $i}] 0
        }
    }
}

set anchors {}
proc add_group {anchor first_clock} {
    lappend ::anchors [concat $anchor [list $first_clock]]
    spread [grid_cell [lindex $anchor 1] [lindex $anchor 2]]
}
proc middle {points} {
    set count [llength $points]
    return [list [lindex [lsort -integer [lmap point $points {lindex $point 0}]] [expr {$count / 2}]] \
        [lindex [lsort -integer [lmap point $points {lindex $point 1}]] [expr {$count / 2}]]]
}

# Groups of the register file, the crossing unit and the edge interfaces
# Status and control changes land in the register file and the crossing
# unit, so each gets a group whose first flop runs on pclk. The interfaces
# of the west and east edges get one each, at the middle of the cells on
# their ports.
foreach unit {u_apb_regs u_cdc} {
    set points {}
    foreach inst [$block getInsts] {
        if {[string match $unit.* [$inst getName]] && [is_logic_cell $inst]} {
            set box [$inst getBBox]
            lappend points [list [$box xCenter] [$box yCenter]]
        }
    }
    if {[llength $points] == 0} {
        puts "ERROR: no cells of $unit for its spare group"
        exit 1
    }
    add_group [anchor_near {*}[middle $points]] pclk
}
foreach ports {beam_* mask_* region_*} {
    set points {}
    foreach bterm [$block getBTerms] {
        if {![string match $ports [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend points [list [$box xCenter] [$box yCenter]]
        }
    }
    if {[llength $points] == 0} {
        puts "ERROR: no cells on the $ports ports for their spare group"
        exit 1
    }
    add_group [anchor_near {*}[middle $points]] ""
}
set fixed_groups [llength $anchors]

# Groups by reach
# Every place in the rows outside the lanes must lie within half a link of
# a group along the channels, so that neighbouring groups are at most a link
# apart. The place farthest from every group gets a new group on its way to
# the nearest one: of five places on that way, up to half a link from it,
# the one whose group would cover the most places left over.
proc gain {cell radius} {
    set seen [dict create $cell 0]
    set queue [list $cell]
    set count 0
    for {set head 0} {$head < [llength $queue]} {incr head} {
        set here [lindex $queue $head]
        set distance [dict get $seen $here]
        if {[lindex $::grid_need $here] && [lindex $::grid_distance $here] > $radius} {
            incr count
        }
        if {$distance == $radius} {
            continue
        }
        set i [expr {$here % $::grid_nx}]
        foreach {neighbour ok} [list [expr {$here - 1}] [expr {$i > 0}] [expr {$here + 1}] [expr {$i < $::grid_nx - 1}] \
            [expr {$here - $::grid_nx}] [expr {$here >= $::grid_nx}] [expr {$here + $::grid_nx}] \
            [expr {$here + $::grid_nx < $::grid_nx * $::grid_ny}]] {
            if {$ok && [lindex $::grid_open $neighbour] && ![dict exists $seen $neighbour]} {
                dict set seen $neighbour [expr {$distance + 1}]
                lappend queue $neighbour
            }
        }
    }
    return $count
}

set half_link [expr {$spare_link / 2 / $grid_step}]
set snap [dbu 30.0]
while {1} {
    set farthest -1
    set farthest_distance 0
    set cell 0
    foreach distance $grid_distance need $grid_need {
        if {$need && $distance > $farthest_distance} {
            set farthest $cell
            set farthest_distance $distance
        }
        incr cell
    }
    if {$farthest_distance <= $half_link} {
        break
    }
    if {[llength $anchors] >= $spare_groups} {
        puts "ERROR: $spare_groups spare groups leave a place [microns [expr {$farthest_distance * $grid_step}]] um from the nearest group"
        exit 1
    }
    set way [list $farthest]
    while {[llength $way] <= $half_link && [lindex $grid_toward [lindex $way end]] >= 0} {
        lappend way [lindex $grid_toward [lindex $way end]]
    }
    # Where the way runs through open rows or a lane, the nearest logic
    # cell may lie farther off than the snap, so the snap widens in steps.
    set best ""
    set best_gain -1
    foreach snap_step {1 2 3 4} {
        foreach k {0 0.25 0.5 0.75 1} {
            lassign [grid_place [lindex $way [expr {int($k * ([llength $way] - 1))}]]] x y
            set anchor [anchor_near $x $y]
            if {$anchor eq "" || abs([lindex $anchor 1] - $x) + abs([lindex $anchor 2] - $y) > $snap * $snap_step} {
                continue
            }
            set count [gain [grid_cell [lindex $anchor 1] [lindex $anchor 2]] $half_link]
            if {$count > $best_gain} {
                set best $anchor
                set best_gain $count
            }
        }
        if {$best ne ""} {
            break
        }
    }
    if {$best eq ""} {
        puts "ERROR: no logic cell outside the lanes near the way from [grid_place $farthest] to its nearest spare group"
        exit 1
    }
    add_group $best ""
}
set reach_groups [expr {[llength $anchors] - $fixed_groups}]

# Groups by logic area
# The rest go where most logic lies: each to the part with the most logic
# area for each group it has plus a half, at the logic cell there that lies
# farthest from every group.
foreach name $logic_regions {
    set groups_in($name) 0
}
foreach anchor $anchors {
    if {[info exists groups_in([lindex $anchor 0])]} {
        incr groups_in([lindex $anchor 0])
    }
}
set no_room {}
while {[llength $anchors] < $spare_groups} {
    set best ""
    foreach name $logic_regions {
        if {$name in $no_room} {
            continue
        }
        set weight [expr {$logic_area($name) / ($groups_in($name) + 0.5)}]
        if {$best eq "" || $weight > $best_weight} {
            set best $name
            set best_weight $weight
        }
    }
    set box [dict get $regions $best]
    set found ""
    set found_distance -1
    foreach point $logic_points($best) {
        set anchor [inside $box [lindex $point 0] [lindex $point 1]]
        set distance [lindex $grid_distance [grid_cell {*}$anchor]]
        if {$distance > $found_distance && ![in_lane {*}$anchor]} {
            set found [list $best {*}$anchor]
            set found_distance $distance
        }
    }
    # A part as narrow as a strip may hold no place clear of its lane
    if {$found eq ""} {
        lappend no_room $best
        continue
    }
    add_group $found ""
    incr groups_in($best)
}
set longest 0
foreach distance $grid_distance need $grid_need {
    if {$need} {
        set longest [expr {max($longest, $distance)}]
    }
}
puts [format "spares: %d groups at the register file, crossing unit and edges, %d by reach, %d by logic area;\
    every row within %.0f um of a group along the channels" $fixed_groups $reach_groups \
    [expr {[llength $anchors] - $fixed_groups - $reach_groups}] [microns [expr {$longest * $grid_step}]]]

# Clocks of each group's flops
# The eight scan flops nearest to a group's anchor vote. Its first flop takes
# the clock with the most votes and its second the runner-up where there is
# one, so that a group where two domains meet has a flop in each. The groups
# of the register file and the crossing unit put pclk first.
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

set all_clocks [lsort -unique [lmap flop $flops {lindex $flop 2}]]
set anchors [lmap anchor $anchors {
    lassign $anchor region x y first
    set clocks [nearest_clocks $flops $x $y]
    if {$first ne ""} {
        set clocks [concat [list $first] [lsearch -all -inline -not -exact $all_clocks $first]]
    }
    list $region $x $y $clocks
}]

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

# Tap groups
# A change taps the frozen netlist where the signal is, and the weakest
# driver that it may tap reaches a buf_6 only SPARE_TAP away. Groups of one
# buf_6 and its own tie cell bring every place outside the lanes that close
# to a spare buf_6 along the channels, those of the full groups included.
# As by reach above, the farthest place gets a group on its way to the
# nearest buf_6: of five places on that way, up to SPARE_TAP from it, the
# one whose group would cover the most places left over. Groups beyond
# those needed go to the farthest places.
# Detailed placement moves the cells of a full group by up to 19 um, so
# their buf_6 count here as two steps farther than they stand. Counted where
# they stood, and then one step farther, they left a place 110 um from the
# nearest buf_6 once legalized. A tap group is about 9 um wide and placed firm, so it keeps
# less room from the lanes than a full group.
set tap_footprint {10.0 4.0}
proc tap_distances {{full_start 0}} {
    set ::grid_distance [lrepeat [expr {$::grid_nx * $::grid_ny}] $::far]
    set ::grid_toward [lrepeat [expr {$::grid_nx * $::grid_ny}] -1]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sky130_fd_sc_hd__buf_6"} {
            set box [$inst getBBox]
            spread [grid_cell [$box xCenter] [$box yCenter]] [expr {[string match spare_g* [$inst getName]] ? $full_start : 0}]
        }
    }
}
proc farthest_place {} {
    set farthest -1
    set farthest_distance -1
    set cell 0
    foreach distance $::grid_distance need $::grid_need {
        if {$need && $distance > $farthest_distance} {
            set farthest $cell
            set farthest_distance $distance
        }
        incr cell
    }
    return [list $farthest $farthest_distance]
}
tap_distances 2

set tap_groups [env_or SPARE_TAP_GROUPS 0]
set tap_reach [expr {int([env_or SPARE_TAP 100] / 10.0)}]
set tap_anchors {}
set tap_needed ""
while {[llength $tap_anchors] < $tap_groups || $tap_needed eq ""} {
    lassign [farthest_place] farthest farthest_distance
    if {$farthest_distance <= $tap_reach && $tap_needed eq ""} {
        set tap_needed [llength $tap_anchors]
        continue
    }
    if {[llength $tap_anchors] > 4 * $tap_groups + 100} {
        puts "ERROR: tap groups make no progress at [grid_place $farthest]"
        exit 1
    }
    set best ""
    if {$farthest_distance <= $tap_reach} {
        set best [anchor_near {*}[grid_place $farthest] {*}$tap_footprint]
    } else {
        set way [list $farthest]
        while {[llength $way] <= $tap_reach && [lindex $grid_toward [lindex $way end]] >= 0} {
            lappend way [lindex $grid_toward [lindex $way end]]
        }
        set best_gain -1
        foreach k {0 0.25 0.5 0.75 1} {
            lassign [grid_place [lindex $way [expr {int($k * ([llength $way] - 1))}]]] x y
            set anchor [anchor_near $x $y {*}$tap_footprint]
            if {$anchor eq "" || abs([lindex $anchor 1] - $x) + abs([lindex $anchor 2] - $y) > $snap} {
                continue
            }
            set count [gain [grid_cell [lindex $anchor 1] [lindex $anchor 2]] $tap_reach]
            if {$count > $best_gain} {
                set best $anchor
                set best_gain $count
            }
        }
    }
    if {$best eq ""} {
        puts "ERROR: no logic cell outside the lanes near the way from [grid_place $farthest] to its nearest spare buf_6"
        exit 1
    }
    lappend tap_anchors $best
    spread [grid_cell [lindex $best 1] [lindex $best 2]]
}
if {$tap_needed > $tap_groups} {
    puts "ERROR: $tap_groups tap groups leave places farther than [env_or SPARE_TAP 100] um from a spare buf_6,\
        where $tap_needed are needed"
    exit 1
}
set tap_anchors [lrange $tap_anchors 0 [expr {$tap_groups - 1}]]

# The buf_6 and its tie cell sit side by side at the middle of the
# anchor's grid cell, on sites clear of the tap cells, and are placed
# firm, so that detailed placement moves the logic round them. Left to
# move, a tap group's buf_6 crossed a grid line and left a place 110 um
# from the nearest buf_6. The tie cell keeps a site free each side.
set fixed_spans [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set buffer_width [[[ord::get_db] findMaster sky130_fd_sc_hd__buf_6] getWidth]
set tie_width [[[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] getWidth]
set span [expr {$buffer_width + $tie_width + 2 * $site_width}]
set group 0
foreach anchor $tap_anchors {
    incr group
    lassign $anchor region x y
    lassign [grid_place [grid_cell $x $y]] middle_x middle_y
    if {![in_lane $middle_x $middle_y {*}$tap_footprint]} {
        set x $middle_x
        set y $middle_y
    }
    set prefix [format spare_t%02d $group]
    set row ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax]
            && ($row eq "" || abs([$box yCenter] - $y) < abs([[$row getBBox] yCenter] - $y))} {
            set row $candidate
        }
    }
    set row_box [$row getBBox]
    set base [expr {$x - $buffer_width / 2}]
    set base [expr {$base - ($base - [$row_box xMin]) % $site_width}]
    set start ""
    for {set k 0} {$k <= 40 && $start eq ""} {incr k} {
        foreach candidate [list [expr {$base + $k * $site_width}] [expr {$base - $k * $site_width}]] {
            if {$candidate < [$row_box xMin] || $candidate + $span > [$row_box xMax]} {
                continue
            }
            set clear 1
            if {[dict exists $fixed_spans [$row_box yMin]]} {
                foreach piece [dict get $fixed_spans [$row_box yMin]] {
                    if {[lindex $piece 0] < $candidate + $span && [lindex $piece 1] > $candidate} {
                        set clear 0
                        break
                    }
                }
            }
            if {$clear} {
                set start $candidate
                break
            }
        }
    }
    if {$start eq ""} {
        puts "ERROR: no free sites for $prefix at ([microns $x], [microns $y]) um"
        exit 1
    }
    dict lappend fixed_spans [$row_box yMin] [list $start [expr {$start + $span}]]

    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    foreach {cell pin offset} [list buf_6 A 0 conb_1 LO [expr {$buffer_width + $site_width}]] {
        set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
        set inst [odb::dbInst_create $block $master ${prefix}_[regsub {_\d+$} $cell {}]_0]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {$start + $offset}] [$row_box yMin]
        $inst setPlacementStatus FIRM
        [$inst findITerm $pin] connect $tie_net
        $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
}
set longest [lindex [farthest_place] 1]
puts [format "spares: %d tap groups, %d needed; every row within %.0f um of a spare buf_6 along the channels as sited" \
    $tap_groups $tap_needed [microns [expr {$longest * $grid_step}]]]
global_connect

check_spares insertion 0
