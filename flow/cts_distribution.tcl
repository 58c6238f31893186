# Clock distribution from the floorplan (plan, Clock tree)
#
# Each clock runs from its port along the channels to a root, and from there
# over a repeated tree to taps at the sink regions: slices of the channels'
# flops, groups of clock gates, and each SRAM clock pin on its own. The tree
# builder then builds only the leaves below the taps and the gates, and the
# taps are padded to one latency.

source [file join [file dirname [info script]] cts_taps.tcl]
set block [ord::get_db_block]
set plan_dir $results_dir/cts_plan
file mkdir $plan_dir

proc is_clock_gate {inst} {
    return [regexp {dlclkp} [[$inst getMaster] getName]]
}

# Clock gates at their sinks
# Synthesis leaves the gates where the enable logic pulls them, up to 400 um
# from the centre of their flops. Each moves to the centre of its flops, so
# that its leaf tree stays short.
set moved 0
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [place_of $iterm] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        continue
    }
    set master [$inst getMaster]
    set x [expr {round(([tcl::mathop::+ {*}$xs] / [llength $xs]) - [$master getWidth] / 2)}]
    set y [expr {round(([tcl::mathop::+ {*}$ys] / [llength $ys]) - [$master getHeight] / 2)}]
    $inst setLocation $x $y
    incr moved
}
puts "cts: $moved clock gates moved to their flops"
detailed_placement

# Floorplan and sinks
set dump [open $plan_dir/floorplan.txt w]
set core [$block getCoreArea]
puts $dump "core [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $dump "macro [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port eq "NULL" || [lsearch $clock_ports $port] >= 0} {
            continue
        }
        lappend clock_ports $port
        set box [$port getBBox]
        set name [$port getName]
        puts $dump "port $name [microns [$box xCenter]] [microns [$box yCenter]]"
        foreach iterm [[$port getNet] getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                set kind macro
            } elseif {[is_clock_gate $inst]} {
                set kind gate
            } else {
                set kind flop
            }
            lassign [place_of $iterm] x y
            puts $dump "sink $name [$inst getName] [[$iterm getMTerm] getName] $kind [microns $x] [microns $y]"
        }
    }
}
close $dump

# Plan
# Repeaters are clkinv_16, whose delay at the slow corner grows with its
# load at about 0.8 ns/pF, so a run gets a repeater when its driver carries
# the capacitance of 600 um of clock wire, inputs included (plan, Clock
# tree). A clkinv_16 input counts as 190 um and a tap's as 50 um.
set cell_prefix [regsub {clkbuf_\d+$} $kit_cts_root {}]
set plan_command [list [env_or PYTHON python3] [file join [file dirname [info script]] cts_plan.py] \
    $plan_dir/floorplan.txt $plan_dir/plan.txt \
    --spacing [env_or CTS_REPEATER_LOAD 600] --stub [env_or CTS_STUB 150] --input-load 190 --tap-load 50 \
    --tap-sinks [env_or CTS_TAP_SINKS 400] --tap-gates [env_or CTS_TAP_GATES 24] --tap-span [env_or CTS_TAP_SPAN 250] \
    --repeater ${cell_prefix}clkinv_16 --tap-buffer ${cell_prefix}clkbuf_8 --tap-inverter ${cell_prefix}clkinv_4 \
    --macro-buffer ${cell_prefix}clkbuf_8 --macro-inverter ${cell_prefix}clkinv_4]
puts [exec {*}$plan_command]

# Distribution cells
set distribution {}
set tap_nets {}
set macro_taps {}
set file [open $plan_dir/plan.txt]
foreach line [split [read $file] \n] {
    if {$line eq ""} {
        continue
    }
    switch [lindex $line 0] {
        node {
            lassign $line - clock name master_name x y driver kind
            set master [[ord::get_db] findMaster $master_name]
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            set net [odb::dbNet_create $block [distribution_net $name]]
            $net setSigType CLOCK
            [$inst findITerm [expr {[regexp {clkinv} $master_name] ? "Y" : "X"}]] connect $net
            if {$driver eq "-"} {
                set input_net [[$block findBTerm $clock] getNet]
            } else {
                set input_net [$block findNet [distribution_net $driver]]
            }
            [$inst findITerm A] connect $input_net
            lappend distribution $inst
        }
        sink {
            lassign $line - tap inst_name pin
            set iterm [[$block findInst $inst_name] findITerm $pin]
            $iterm disconnect
            $iterm connect [$block findNet [distribution_net $tap]]
            if {[[[$iterm getInst] getMaster] isBlock]} {
                dict set macro_taps $tap 1
            } else {
                dict set tap_nets [distribution_net $tap] 1
            }
        }
    }
}
close $file
foreach port $clock_ports {
    set left [llength [[$port getNet] getITerms]]
    if {$left != 1} {
        puts "ERROR: [$port getName] drives $left pins after the distribution, not its first repeater alone"
        exit 1
    }
}
puts "cts: [llength $distribution] distribution cells, [dict size $tap_nets] taps for the tree builder, [dict size $macro_taps] SRAM clock pins"
detailed_placement

# Leaves
# The tree builder builds below each tap and each clock gate, and leaves the
# distribution above them as it is.
set leaf_nets [dict keys $tap_nets]
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
        lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $kit_cts_buffers -root_buf $kit_cts_root \
    -max_slew $cts_max_slew -max_skew $cts_max_skew -apply_ndr none

# Balance
# The taps are padded to one latency for each clock on the placement
# estimate here, and again on the routed and extracted wires in the ECO
# stage, since the estimate prices the long runs at about 0.6 of their
# routed capacitance.
set ::clock_tree_built 1
estimate_parasitics -placement
read_modes $modes
proc pad_on_estimate {latency target delay} {
    set changes [pad_taps $latency $target $delay]
    if {[dict size $changes] > 0} {
        detailed_placement
        estimate_parasitics -placement
    }
    return $changes
}
balance_taps [clock_taps] 3 "cts: balance" pad_on_estimate
puts "cts: [keep_distribution] distribution and balancing cells"
global_connect
