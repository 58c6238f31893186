# Pictures of a saved stage: layout, placement density and routing congestion
# (openroad with QT_QPA_PLATFORM=offscreen)

source [file join [file dirname [info script]] common.tcl]

set stage [env_or PICTURE_STAGE 3_place]
set picture_dir [env_or PICTURE_DIR $results_dir/pictures]
file mkdir $picture_dir

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
read_def $results_dir/$stage.def

# About 2000 pixels across the die
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[microns [$die dx]] / 2000.0}]

# Layout
save_image -resolution $resolution $picture_dir/$stage.png
save_image -resolution $resolution \
    -display_option [list "Nets/Power" false] \
    -display_option [list "Nets/Ground" false] \
    $picture_dir/${stage}_cells.png

# Spare cells
# The viewer highlights only in a window, so each group's outline is drawn
# over the cells afterwards, enlarged to stay visible at this scale, with
# the wires hidden.
set groups [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare_[gt]\d+)_} [$inst getName] -> group]} {
        set box [$inst getBBox]
        dict lappend groups $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
if {[dict size $groups] > 0} {
    set spares_png $picture_dir/${stage}_spares.png
    save_image -area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] \
        -resolution $resolution \
        -display_option [list "Nets/Power" false] \
        -display_option [list "Nets/Ground" false] \
        -display_option [list "Nets/Signal" false] \
        -display_option [list "Nets/Clock" false] \
        $spares_png
    # Full groups in red, tap groups in blue
    set draw {}
    dict for {group coords} $groups {
        set xs {}
        set ys {}
        foreach {x1 y1 x2 y2} $coords {
            lappend xs $x1 $x2
            lappend ys $y1 $y2
        }
        set left [expr {[microns [expr {[tcl::mathfunc::min {*}$xs] - [$die xMin]}]] / $resolution - 8}]
        set right [expr {[microns [expr {[tcl::mathfunc::max {*}$xs] - [$die xMin]}]] / $resolution + 8}]
        set top [expr {[microns [expr {[$die yMax] - [tcl::mathfunc::max {*}$ys]}]] / $resolution - 8}]
        set bottom [expr {[microns [expr {[$die yMax] - [tcl::mathfunc::min {*}$ys]}]] / $resolution + 8}]
        lappend draw -stroke [expr {[string match spare_t* $group] ? "blue" : "red"}] \
            -draw [format "rectangle %.0f,%.0f %.0f,%.0f" $left $top $right $bottom]
    }
    exec convert $spares_png -fill none -strokewidth 4 {*}$draw $spares_png
    puts "picture: [dict size $groups] spare groups marked in $spares_png"
}

# Clock distribution
# Each run from a repeater to the repeaters and taps that it drives is drawn
# as a straight line over the cells, with the wires hidden: the trunk and
# runs in orange, repeaters as orange squares, taps green, and the SRAM
# clock pins' taps cyan.
set block [ord::get_db_block]
proc to_pixel {x y} {
    set die [[ord::get_db_block] getDieArea]
    return [list [expr {[microns [expr {$x - [$die xMin]}]] / $::resolution}] \
        [expr {[microns [expr {[$die yMax] - $y}]] / $::resolution}]]
}
set lines {}
set marks {}
foreach inst [$block getInsts] {
    if {![regexp {^clk(dist|tap)_} [$inst getName] -> kind]} {
        continue
    }
    set box [$inst getBBox]
    lassign [to_pixel [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
    set driver_net [[$inst findITerm A] getNet]
    foreach iterm [$driver_net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^clkdist_} [[$iterm getInst] getName]]} {
            set from [[$iterm getInst] getBBox]
            lassign [to_pixel [expr {([$from xMin] + [$from xMax]) / 2}] [expr {([$from yMin] + [$from yMax]) / 2}]] x0 y0
            lappend lines -stroke orange -strokewidth 3 -draw [format "line %.0f,%.0f %.0f,%.0f" $x0 $y0 $x $y]
        }
    }
    if {$kind eq "dist"} {
        lappend marks -stroke orange -fill orange -draw [format "rectangle %.0f,%.0f %.0f,%.0f" \
            [expr {$x - 5}] [expr {$y - 5}] [expr {$x + 5}] [expr {$y + 5}]]
    } else {
        set macro 0
        set nets [list [[$inst findITerm [expr {[regexp clkinv [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                if {[[$load getMaster] isBlock]} {
                    set macro 1
                } elseif {[$iterm isInputSignal] && [string match clkpad_* [$load getName]]} {
                    lappend nets [[$load findITerm X] getNet]
                }
            }
        }
        lappend marks -stroke [expr {$macro ? "cyan" : "green"}] -fill [expr {$macro ? "cyan" : "green"}] \
            -draw [format "circle %.0f,%.0f %.0f,%.0f" $x $y [expr {$x + 7}] $y]
    }
}
if {[llength $marks] > 0} {
    set clock_png $picture_dir/${stage}_clock.png
    save_image -area [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]] \
        -resolution $resolution \
        -display_option [list "Nets/Power" false] \
        -display_option [list "Nets/Ground" false] \
        -display_option [list "Nets/Signal" false] \
        -display_option [list "Nets/Clock" false] \
        $clock_png
    exec convert $clock_png -fill none {*}$lines {*}$marks $clock_png
    puts "picture: clock distribution drawn in $clock_png"
}

# Placement density
# Heat maps fill only on request without a window, hence the rebuilds.
gui::set_heatmap Placement GridX 20
gui::set_heatmap Placement GridY 20
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild
gui::dump_heatmap Placement $picture_dir/${stage}_density.csv
save_image -resolution $resolution \
    -display_option [list "Nets/Power" false] \
    -display_option [list "Nets/Ground" false] \
    -display_option [list "Heat Maps/Placement Density" true] \
    $picture_dir/${stage}_density.png

# Routing congestion
# The heat map needs routes in this session, so global routing runs again
# here with the trial's layers and adjustments. Its congestion rounds stop
# after five, since spreading the last overflow took this router 13 minutes at
# 24,000 cells, and the map is only to show where the trial's overflow lies.
if {$stage ne "2_floorplan"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment met1 0.45
    set_global_routing_layer_adjustment met2 0.35
    set_global_routing_layer_adjustment met3-met4 0.1
    global_route -allow_congestion -congestion_iterations 5
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    gui::dump_heatmap Routing $picture_dir/${stage}_congestion.csv
    save_image -resolution $resolution \
        -display_option [list "Nets/Power" false] \
        -display_option [list "Nets/Ground" false] \
        -display_option [list "Heat Maps/Routing Congestion" true] \
        $picture_dir/${stage}_congestion.png
}
