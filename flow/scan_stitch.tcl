# Scan chain stitching by location, sourced after the first global placement

set block [ord::get_db_block]

# Chains by clock
# Chains 0 to 6 run on clk and chain 7 on pclk, so no chain crosses clocks.
set chain_clocks {clk clk clk clk clk clk clk pclk}

# A synchronizer flop never ends a chain. scan_out is read straight from the
# last Q, and in functional mode that would put a first stage on a port.
set synchronizer_pattern {(^|[./\\])u_[A-Za-z0-9_]*(sync|reset)[./].*stage[12]}

# Position along a Hilbert curve over a square grid of 2^order cells a side.
# Consecutive flops on the curve are near each other, so a chain cut from it
# stays local and its wire stays short.
proc hilbert_index {order x y} {
    set side [expr {1 << $order}]
    set index 0
    for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Scan flops by clock
# The flops behind one clock gate follow each other in a chain, placed at
# the curve position of their gate's centroid and in curve order among
# themselves. A shift path between two gated clocks meets the skew of two
# gate trees, and the run queue's entries, whose flops global placement may
# spread along the read mux's bit slices, then needed thousands of hold
# buffers when their flops were chained by position alone.
set die [$block getDieArea]
set curve_order 8
set cell_size [expr {double(max([$die dx], [$die dy])) / (1 << $curve_order)}]
proc curve_position {x y} {
    set die [[ord::get_db_block] getDieArea]
    set column [expr {int(($x - [$die xMin]) / $::cell_size)}]
    set row [expr {int(($y - [$die yMin]) / $::cell_size)}]
    return [hilbert_index $::curve_order $column $row]
}
array set flops_of {}
array set gated {}
set skipped {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__s(e?df.*)$} [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_port $inst]
    if {$source ni $chain_clocks} {
        lappend skipped "[$inst getName] ($source)"
        continue
    }
    set box [$inst getBBox]
    set position [curve_position [$box xCenter] [$box yCenter]]
    set clock_net [[$inst findITerm CLK] getNet]
    set driver [driver_iterm $clock_net]
    if {$driver ne "NULL" && [string match *dlclkp* [[[$driver getInst] getMaster] getName]]} {
        lappend gated([$clock_net getName]) [list $position $inst [$box xCenter] [$box yCenter]]
    } else {
        lappend flops_of($source) [list $position 0 $inst]
    }
}
if {[llength $skipped] > 0} {
    puts "ERROR: [llength $skipped] scan flops on no chain clock, such as [lindex $skipped 0]"
    exit 1
}
foreach name [array names gated] {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $gated($name) {
        set sum_x [expr {$sum_x + [lindex $flop 2]}]
        set sum_y [expr {$sum_y + [lindex $flop 3]}]
    }
    set count [llength $gated($name)]
    set group [curve_position [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set source [clock_port [lindex $gated($name) 0 1]]
    foreach flop $gated($name) {
        lappend flops_of($source) [list $group [lindex $flop 0] [lindex $flop 1]]
    }
}
puts "scan: the flops of [array size gated] clock gates chained in groups"

# Chains
# Each clock's flops are sorted along the curve and cut into runs of equal
# length, one for each of its chains.
set chains {}
foreach clock [lsort -unique $chain_clocks] {
    if {![info exists flops_of($clock)]} {
        puts "ERROR: no scan flops on $clock"
        exit 1
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops_of($clock)]] {lindex $entry 2}]
    set numbers [lsearch -all $chain_clocks $clock]
    set count [llength $numbers]
    set total [llength $ordered]
    set part 0
    foreach number $numbers {
        set first [expr {($part * $total) / $count}]
        set last [expr {(($part + 1) * $total) / $count - 1}]
        dict set chains $number [lrange $ordered $first $last]
        incr part
    }
}

# Chain ends
# A synchronizer flop at the end swaps places with the nearest plain flop
# before it.
proc is_synchronizer {inst} {
    return [regexp $::synchronizer_pattern [$inst getName]]
}

dict for {number chain} $chains {
    set end [expr {[llength $chain] - 1}]
    if {![is_synchronizer [lindex $chain $end]]} {
        continue
    }
    for {set k [expr {$end - 1}]} {$k >= 0} {incr k -1} {
        if {![is_synchronizer [lindex $chain $k]]} {
            set plain [lindex $chain $k]
            lset chain $k [lindex $chain $end]
            lset chain $end $plain
            dict set chains $number $chain
            break
        }
    }
    if {$k < 0} {
        puts "ERROR: chain $number holds only synchronizer flops"
        exit 1
    }
}

# Ports already stitched mean the chains exist, and a second stitch would
# leave the old chains dangling.
foreach number [dict keys $chains] {
    set port [$block findBTerm "scan_in\[$number\]"]
    if {$port eq "NULL" || [$block findBTerm "scan_out\[$number\]"] eq "NULL"} {
        puts "ERROR: the design has no scan_in\[$number\] or scan_out\[$number\] port"
        exit 1
    }
    set net [$port getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
        puts "ERROR: scan_in\[$number\] already drives [llength [$net getITerms]] pins"
        exit 1
    }
}

# Cells that drove scan_out before the stitch (a tie cell and its buffer)
# are removed once nothing else reads them.
proc remove_unread {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [driver_iterm $net]
        if {[llength [$net getITerms]] > ($driver ne "NULL" ? 1 : 0)} {
            return
        }
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {__(buf|conb)_} $master]} {
            return
        }
        set input NULL
        set input_iterm [$inst findITerm A]
        if {$input_iterm ne "NULL"} {
            set input [$input_iterm getNet]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# Stitch
# scan_in[k] feeds the first SCD of chain k, each Q feeds the next SCD, and
# the last Q drives scan_out[k].
proc q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

set report [open $reports_dir/scan_chains.txt w]
puts $report [format "%-6s %-6s %7s %-40s %-40s" chain clock flops first last]
dict for {number chain} [lsort -stride 2 -integer -index 0 $chains] {
    set in_port [$block findBTerm "scan_in\[$number\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$number\]"]
        $in_port connect $in_net
    }
    set previous $in_net
    foreach inst $chain {
        set scd [$inst findITerm SCD]
        set old [$scd getNet]
        $scd disconnect
        if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
        $scd connect $previous
        set previous [q_net $inst]
    }

    set out_port [$block findBTerm "scan_out\[$number\]"]
    set old [$out_port getNet]
    if {$old ne "NULL"} {
        $out_port disconnect
        remove_unread $old
    }
    $out_port connect $previous

    set clock [lindex $chain_clocks $number]
    puts $report [format "%-6d %-6s %7d %-40s %-40s" $number $clock [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report
puts [exec cat $reports_dir/scan_chains.txt]

# Check
# Every scan flop's SCD must now be driven by a scan_in port or by a Q of a
# flop on the same clock, never by its own Q.
set stitched 0
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__s(e?df.*)$} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SCD] getNet]
    set driver [driver_iterm $net]
    if {$driver ne "NULL"} {
        set from [$driver getInst]
        if {$from eq $inst || [[$driver getMTerm] getName] ne "Q" || [clock_port $from] ne [clock_port $inst]} {
            puts "ERROR: SCD of [$inst getName] is fed from [$from getName]"
            exit 1
        }
    } elseif {[llength [$net getBTerms]] != 1 || ![regexp {^scan_in\[[0-7]\]$} [[lindex [$net getBTerms] 0] getName]]} {
        puts "ERROR: SCD of [$inst getName] has no scan source"
        exit 1
    }
    incr stitched
}
puts "scan stitch: $stitched flops on [dict size $chains] chains"
