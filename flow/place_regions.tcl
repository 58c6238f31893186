# Parts of the floorplan between the macros, named after the macros around them

# The parts are built from the macro outlines, so they follow any change to
# the floorplan. The channels span the core's width and the strips its
# height, so the strips overlap the channels.
proc floorplan_regions {} {
    set core [[ord::get_db_block] getCoreArea]
    lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] cx1 cy1 cx2 cy2
    foreach wrapper {u_rgn0 u_lbl_eq u_rgn1 u_sl0 u_sl1 u_lbl_run u_rgn2 u_rgn3 u_assoc} {
        set box [[wrapper_macro $wrapper] getBBox]
        set outline($wrapper) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $outline(u_rgn0) rgn0_x1 north_bottom rgn0_x2 north_top
    lassign $outline(u_sl0) sl0_x1 middle_bottom sl0_x2 middle_top
    lassign $outline(u_rgn2) rgn2_x1 south_bottom rgn2_x2 south_top

    return [list \
        "north edge channel" [list $cx1 $north_top $cx2 $cy2] \
        "channel 1" [list $cx1 $middle_top $cx2 $north_bottom] \
        "pocket" [list [lindex $outline(u_sl1) 2] $middle_bottom [lindex $outline(u_lbl_run) 0] $middle_top] \
        "channel 2" [list $cx1 $south_top $cx2 $middle_bottom] \
        "south edge channel" [list $cx1 $cy1 $cx2 $south_bottom] \
        "gap RGN0-LBL_EQ" [list $rgn0_x2 $north_bottom [lindex $outline(u_lbl_eq) 0] $north_top] \
        "gap LBL_EQ-RGN1" [list [lindex $outline(u_lbl_eq) 2] $north_bottom [lindex $outline(u_rgn1) 0] $north_top] \
        "gap SL0-SL1" [list $sl0_x2 $middle_bottom [lindex $outline(u_sl1) 0] $middle_top] \
        "gap RGN2-RGN3" [list $rgn2_x2 $south_bottom [lindex $outline(u_rgn3) 0] $south_top] \
        "gap RGN3-ASSOC" [list [lindex $outline(u_rgn3) 2] [lindex $outline(u_rgn3) 1] [lindex $outline(u_assoc) 0] $south_top] \
        "west strips" [list $cx1 $cy1 $sl0_x1 $cy2] \
        "east strips" [list [lindex $outline(u_lbl_run) 2] $cy1 $cx2 $cy2] \
    ]
}

# First part of the list that holds a point, so a point in a channel counts
# there and not in a strip
proc region_of {regions x y} {
    foreach {name box} $regions {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            return $name
        }
    }
    return ""
}

# Standard cells that carry logic: no macro, tap, end cap, fill or decap
proc is_logic_cell {inst} {
    set type [[$inst getMaster] getType]
    return [expr {$type ni {BLOCK CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
        && ![regexp {__(decap|fill)_} [[$inst getMaster] getName]]}]
}

# Unit anchors
# The plan's data flow runs from the sidelobe unit between its two macros in
# the west through the CFAR and the run builder in channel 1 to the run
# queue in the pocket and the labeler beside LBL_RUN, and the close sits by
# ASSOC. The first (quadratic) pass of global placement puts all of these
# units in one clump in the pocket, and the spreading pass then pushes each
# unit out to some side of it, which a small change of the netlist can turn
# round (the CFAR went east, the labeler west). Each unit's clump is moved
# to its anchor before the spreading pass, keeping its own shape. The run
# queue's anchor lies a third of the way into the pocket from its
# south-west corner: left at the pocket's centre, its ring spread along the
# read mux's bit slices into channel 1 and the north edge channel, whose
# routes stayed some 350 gcell edges over.
proc unit_anchors {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach wrapper {u_sl0 u_sl1 u_lbl_run u_rgn0 u_assoc} {
        set box [[wrapper_macro $wrapper] getBBox]
        set outline($wrapper) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $outline(u_sl0) - - sl0_x2
    lassign $outline(u_sl1) sl1_x1 middle_bottom sl1_x2 middle_top
    lassign $outline(u_lbl_run) run_x1
    lassign $outline(u_rgn0) - north_bottom
    lassign $outline(u_assoc) assoc_x1 south_bottom - south_top
    set channel1_y [expr {($middle_top + $north_bottom) / 2}]
    set pocket_y [expr {($middle_bottom + $middle_top) / 2}]
    return [list \
        u_sidelobe    [list [expr {($sl0_x2 + $sl1_x1) / 2}] $pocket_y] \
        u_cfar        [list $sl1_x1 $channel1_y] \
        u_run_builder [list $sl1_x2 $channel1_y] \
        u_run_queue   [list [expr {$sl1_x2 + ($run_x1 - $sl1_x2) * 0.35}] [expr {$middle_bottom + ($middle_top - $middle_bottom) * 0.35}]] \
        u_labeler     [list [expr {$run_x1 - 150 * $dbu}] [expr {($pocket_y + $channel1_y) / 2}]] \
        u_ping_close  [list $assoc_x1 [expr {($south_bottom + $south_top) / 2}]] \
        {*}[slice_anchors] \
    ]
}

# Record slices
# Slice k reads and writes RGNk, whose read port faces the inner channel, so
# each slice is anchored in that channel under or over the middle of its
# macro. Left free, a slice of a north-row macro went to channel 2, and its
# wires to the macro then ran up the east strip beside LBL_RUN and RGN1.
proc slice_anchors {} {
    set core [[ord::get_db_block] getCoreArea]
    set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set middle_row [[wrapper_macro u_sl0] getBBox]
    set anchors {}
    foreach slice {0 1 2 3} {
        set box [[wrapper_macro u_rgn$slice] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box yMin] > $core_middle} {
            set y [expr {([$middle_row yMax] + [$box yMin]) / 2}]
        } else {
            set y [expr {([$box yMax] + [$middle_row yMin]) / 2}]
        }
        lappend anchors u_region.u_slice$slice [list $x $y]
    }
    return $anchors
}

proc move_to_anchors {anchors} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach {unit anchor} $anchors {
        set members($unit) {}
    }
    # A unit's cells are those under its name, less those of a part of it
    # that has an anchor of its own.
    foreach inst [$block getInsts] {
        set parts [split [$inst getName] .]
        set unit [lindex $parts 0]
        if {[llength $parts] > 2 && [info exists members($unit.[lindex $parts 1])]} {
            set unit $unit.[lindex $parts 1]
        }
        if {![$inst isFixed] && [info exists members($unit)]} {
            lappend members($unit) $inst
        }
    }
    foreach {unit anchor} $anchors {
        lassign $anchor anchor_x anchor_y
        set insts $members($unit)
        if {[llength $insts] == 0} {
            puts "ERROR: no cells of $unit to anchor"
            exit 1
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $insts {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $insts]
        set shift_x [expr {round($anchor_x - $sum_x / $count)}]
        set shift_y [expr {round($anchor_y - $sum_y / $count)}]
        foreach inst $insts {
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
        }
        puts [format "placement: %s, %d cells, moved %.0f um east and %.0f um north to its anchor" \
            $unit $count [expr {double($shift_x) / $dbu}] [expr {double($shift_y) / $dbu}]]
    }
}

# Span of the gated clocks
# The sum of the half-perimeters of the nets that clock gates drive, in um,
# which sets how far each gate's tree must reach.
proc gated_clock_span {} {
    set block [ord::get_db_block]
    set span 0
    foreach inst [$block getInsts] {
        set gated [$inst findITerm GCLK]
        if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
            continue
        }
        set box [odb::Rect]
        $box mergeInit
        foreach iterm [[$gated getNet] getITerms] {
            lassign [$iterm getAvgXY] - x y
            $box merge [odb::Rect x $x $y $x $y]
        }
        incr span [expr {[$box dx] + [$box dy]}]
    }
    return [expr {double($span) / [$block getDbUnitsPerMicron]}]
}
