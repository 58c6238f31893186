# Floorplan: outline, SRAM rows, pins, scan flops, taps and power grid

source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog [env_or SYNTH_NETLIST $results_dir/1_synth.v]
link_design $design
read_timing_setup

set block [ord::get_db_block]
set site_width 0.46
set row_height 2.72

# Outline
# The core is 1.6:1 and holds three rows of SRAMs running west to east.
# Its size stays at the plan's first estimate until the outline is frozen.
set core_margin_x [expr {ceil(10.0 / $site_width) * $site_width}]
set core_margin_y [expr {ceil(10.0 / $row_height) * $row_height}]
set core_width [expr {floor([env_or CORE_WIDTH 2360] / $site_width) * $site_width}]
set core_height [expr {floor([env_or CORE_HEIGHT 1475] / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_tracks

# SRAM rows
# Each row lists its wrappers west to east, with the side that the read data
# pins (port 1) must face and the side for the read address pins that sit on
# the macro's west or east edge. The outer rows turn the read port toward
# their inner channel, because read data arrives after the falling edge, and
# the write port toward the edge channel. Read addresses face a gap or the
# pocket, never the core edge. SL0 and SL1 take beats from the front end in
# channel 1 and give the read-back to the CFAR in channel 2.
set north_row {u_rgn0 {south east} u_lbl_eq {south east} u_rgn1 {south west}}
set middle_row {u_sl0 {south east} u_sl1 {south east} u_lbl_run {north west}}
set south_row {u_rgn2 {north east} u_rgn3 {north east} u_assoc {north west}}

# Side of the unturned macro on which most pins of a group lie, from the LEF
proc pin_side {master pattern {sides {north south west east}}} {
    set width [$master getWidth]
    set height [$master getHeight]
    array set count {north 0 south 0 west 0 east 0}
    foreach mterm [$master getMTerms] {
        if {![string match $pattern [$mterm getName]]} {
            continue
        }
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set distance [dict create \
            south [$box yMin] north [expr {$height - [$box yMax]}] \
            west [$box xMin] east [expr {$width - [$box xMax]}]]
        set side [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
        if {$side in $sides} {
            incr count($side)
        }
    }
    set best [lindex [lsort -integer -decreasing -stride 2 -index 1 [array get count]] 0]
    if {$count($best) == 0} {
        puts "ERROR: [$master getName] has no pins like $pattern"
        exit 1
    }
    return $best
}

# Orientation that turns the read data and read address pins the planned way
proc orientation {wrapper facing} {
    set master [[wrapper_macro $wrapper] getMaster]
    lassign $facing data_toward address_toward
    set flip_y [expr {[pin_side $master {dout1*}] ne $data_toward}]
    set flip_x [expr {[pin_side $master {addr1*} {west east}] ne $address_toward}]
    return [lindex {R0 MY MX R180} [expr {2 * $flip_y + $flip_x}]]
}

# Every strip between a macro and the core edge is wider than the 14 um that
# a row needs for taps. The north and south edge channels also carry the
# write ports along the macros to the gaps. Their width trades against the
# inner channels, which carry the streams from west to east and were the
# ones to overflow at 45% with 55 um edge channels.
set edge_strip 35.0
set edge_channel [env_or EDGE_CHANNEL 40.0]
set macro_halo 6.0

proc macro_size {wrapper} {
    set master [[wrapper_macro $wrapper] getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc row_widths {row} {
    set widths {}
    foreach {wrapper facing} $row {
        lappend widths [lindex [macro_size $wrapper] 0]
    }
    return $widths
}

proc row_height_of {row} {
    set height 0.0
    foreach {wrapper facing} $row {
        set height [expr {max($height, [lindex [macro_size $wrapper] 1])}]
    }
    return $height
}

# Outer rows spread their three macros with equal gaps. The middle row puts
# SL1 close east of SL0 and LBL_RUN against the east strip, and the space
# between them is the pocket for the run queue and labeler. With SL1 a full
# row gap east of SL0, the queue and labeler did not fit the pocket and
# spilled into the inner channels, which then overflowed at global route.
# The 100 um gap still leaves room for the read address pins of SL0 and the
# vertical wires between the channels, where 60 um overflowed.
set sidelobe_gap 100.0
set outer_widths [row_widths $north_row]
set row_gap [expr {($core_width - 2 * $edge_strip - [tcl::mathop::+ {*}$outer_widths]) / 2.0}]
set middle_widths [row_widths $middle_row]
set x0 [expr {$core_margin_x + $edge_strip}]
set outer_x [list $x0 \
    [expr {$x0 + [lindex $outer_widths 0] + $row_gap}] \
    [expr {$core_margin_x + $core_width - $edge_strip - [lindex $outer_widths 2]}]]
set middle_x [list $x0 \
    [expr {$x0 + [lindex $middle_widths 0] + $sidelobe_gap}] \
    [expr {$core_margin_x + $core_width - $edge_strip - [lindex $middle_widths 2]}]]

# The two inner channels share what the rows and edge channels leave
set south_height [row_height_of $south_row]
set middle_height [row_height_of $middle_row]
set north_height [row_height_of $north_row]
set channel [expr {($core_height - 2 * $edge_channel - $south_height - $middle_height - $north_height) / 2.0}]
set south_y [expr {$core_margin_y + $edge_channel}]
set middle_y [expr {$south_y + $south_height + $channel}]
set north_y [expr {$middle_y + $middle_height + $channel}]

# Top edges 0.8 to 1.5 um above a multiple of 6.9 um routed cleanly in
# earlier sky130 runs; 2.5 and 3.6 um above overflowed. We aim at 1.1 um.
set top_grid 6.9
set top_offset 1.1
proc snap_top {y height} {
    set top [expr {$y + $height - $::top_offset}]
    set top [expr {round($top / $::top_grid) * $::top_grid + $::top_offset}]
    return [expr {$top - $height}]
}

proc snap_site {x} {
    set steps [expr {round(($x - $::core_margin_x) / $::site_width)}]
    return [expr {$::core_margin_x + $steps * $::site_width}]
}

proc place_row {row xs y} {
    foreach {wrapper facing} $row x $xs {
        set inst [wrapper_macro $wrapper]
        set orient [orientation $wrapper $facing]
        set height [lindex [macro_size $wrapper] 1]
        $inst setOrient $orient
        $inst setLocation [dbu [snap_site $x]] [dbu [snap_top $y $height]]
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "macro %-10s %-5s %8.2f %8.2f %8.2f %8.2f" $wrapper $orient \
            [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}

place_row $north_row $outer_x $north_y
place_row $middle_row $middle_x $middle_y
place_row $south_row $outer_x $south_y

if {[llength [block_instances]] != 9} {
    puts "ERROR: expected nine SRAMs, found [llength [block_instances]]"
    exit 1
}

# Soft blockages in the gaps
# The placer fills the gaps between SRAMs with logic and global routing then
# overflows at their mouths. A soft blockage keeps global placement out of a
# 40 um lane down the middle of each gap, while the strips next to the macro
# pins stay open. A wider lane leaves too little room for a target density of
# 0.55 once placement has buffered the design.
set gap_lane 40.0
proc gap_blockage {left right} {
    set left_box [[wrapper_macro $left] getBBox]
    set right_box [[wrapper_macro $right] getBBox]
    set west [$left_box xMax]
    set east [$right_box xMin]
    set south [expr {min([$left_box yMin], [$right_box yMin])}]
    set north [expr {max([$left_box yMax], [$right_box yMax])}]
    set middle [expr {($west + $east) / 2}]
    set half [dbu [expr {$::gap_lane / 2}]]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {$middle - $half}] $south [expr {$middle + $half}] $north]
    $blockage setSoft
}

foreach {left right} {u_rgn0 u_lbl_eq u_lbl_eq u_rgn1 u_sl0 u_sl1 u_rgn2 u_rgn3 u_rgn3 u_assoc} {
    gap_blockage $left $right
}

# Edge strips of the middle row
# Beside SL0 and LBL_RUN the strip between the macro and the core edge is
# the only way west and east of the middle row from channel 1 to channel 2.
# Placement spread cells of the labeler and their repeaters into it, and
# global routing of the signed-off layout then ran out of vertical tracks
# beside SL0 (every gcell column of the strip over from y 700 to 1,000 um).
# A soft blockage keeps global placement out of the two strips, so that they
# carry wires; their taps stay.
foreach {wrapper side} {u_sl0 west u_lbl_run east} {
    set box [[wrapper_macro $wrapper] getBBox]
    set core [$block getCoreArea]
    if {$side eq "west"} {
        set x1 [$core xMin]
        set x2 [$box xMin]
    } else {
        set x1 [$box xMax]
        set x2 [$core xMax]
    }
    [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]] setSoft
}

# South edge channel at RGN3's west end
# RGN3's write port lies on its south and west edges there, next to the
# south gap that holds the core pins. With the layout tool's estimates
# fitted to sign-off's extraction, global routing went over in the first
# 300 um of this channel, and with 5% less capacity 60 to 81 gcell edges
# there were over on every placement, where 613 nets had all their pins
# inside it. A soft blockage keeps global placement out of it, so that the
# write port's wires have its tracks.
set rgn3 [[wrapper_macro u_rgn3] getBBox]
set core [$block getCoreArea]
[odb::dbBlockage_create $block [expr {[$rgn3 xMin] - [dbu 60]}] [$core yMin] \
    [expr {[$rgn3 xMin] + [dbu 240]}] [$rgn3 yMin]] setSoft

# Pins
# Beams enter at the west end of channel 1, where the front end sits, and
# never behind a macro. Masked samples leave at the east end of channel 1 and
# region records at the east end of channel 2, next to ASSOC. APB with its
# clock and reset, and the core clock with reset and scan, take the two gaps
# of the south row, so that they reach channel 2 without going round a macro.
proc ports_like {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

proc edge {wrapper side} {
    return [[[wrapper_macro $wrapper] getBBox] $side]
}

proc span {low high} {
    return "[format %.2f [microns $low]]-[format %.2f [microns $high]]"
}

set pin_margin 3
set channel1 [span [expr {[edge u_sl0 yMax] + [dbu $pin_margin]}] \
    [expr {[edge u_rgn0 yMin] - [dbu $pin_margin]}]]
set channel1_east [span [expr {[edge u_lbl_run yMax] + [dbu $pin_margin]}] \
    [expr {[edge u_rgn1 yMin] - [dbu $pin_margin]}]]
set channel2_east [span [expr {[edge u_assoc yMax] + [dbu $pin_margin]}] \
    [expr {[edge u_lbl_run yMin] - [dbu $pin_margin]}]]
set south_gap_west [span [expr {[edge u_rgn2 xMax] + [dbu $pin_margin]}] \
    [expr {[edge u_rgn3 xMin] - [dbu $pin_margin]}]]
set south_gap_east [span [expr {[edge u_rgn3 xMax] + [dbu $pin_margin]}] \
    [expr {[edge u_assoc xMin] - [dbu $pin_margin]}]]

set beam_pins [ports_like beam_*]
set mask_pins [ports_like mask_*]
set region_pins [ports_like region_*]
set apb_pins [concat [ports_like apb_*] pclk presetn]
set core_pins [concat clk rst_n scan_en test_mode [ports_like scan_in*] [ports_like scan_out*]]

set_io_pin_constraint -pin_names $beam_pins -region left:$channel1
set_io_pin_constraint -pin_names $mask_pins -region right:$channel1_east
set_io_pin_constraint -pin_names $region_pins -region right:$channel2_east
set_io_pin_constraint -pin_names $apb_pins -region bottom:$south_gap_east
set_io_pin_constraint -pin_names $core_pins -region bottom:$south_gap_west

# A channel end is only 90 to 130 um high, so pins go on every met3 track
place_pins -hor_layers met3 -ver_layers met2 -min_distance 1 -min_distance_in_tracks

# Scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Utilization
# Standard-cell area after the scan swap, before taps and repair, over the
# core area less the macro area.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

# Outline that would give the starting utilization at 1.6 to 1, for the
# outline that is frozen from the measured area
set target_utilization 45.0
set target_area [expr {$macro_area + 100.0 * $cell_area / $target_utilization}]
set target_height [expr {sqrt($target_area / 1.6)}]
set target_width [expr {1.6 * $target_height}]
set report [open $reports_dir/floorplan.txt w]
foreach {key value} [list \
    core_width_um $core_width core_height_um $core_height \
    edge_strip_um $edge_strip edge_channel_um $edge_channel row_gap_um $row_gap channel_um $channel \
    macro_halo_um $macro_halo cell_area_um2 $cell_area macro_area_um2 $macro_area \
    core_area_um2 $core_area utilization_pct $utilization \
    target_width_um $target_width target_height_um $target_height] {
    puts $report [format "%-16s %.2f" $key $value]
    puts [format "%-16s %.2f" $key $value]
}
close $report

# Taps
# The halo cuts the rows around each macro. Taps are 14 um apart, inside the
# 15 um that the kit allows between a cell and its tap.
tapcell -distance 14 -tapcell_master $kit_tap_cell -endcap_master $kit_endcap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

save_stage 2_floorplan
