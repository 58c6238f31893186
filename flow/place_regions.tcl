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
