# Port slacks of one corner, timed flat or through the hand-off Liberty model

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

set kit_dir [env_or KIT_DIR build/kit]
source $kit_dir/kit.tcl
set design [env_or DESIGN_NAME wcd]
set handoff_dir [env_or HANDOFF_DIR build/$design/handoff]
set corner [env_or CHECK_CORNER slow]
set view [env_or CHECK_VIEW flat]
set table [env_or CHECK_TABLE build/checks/handoff/liberty/ports_${view}_$corner.txt]
set model [env_or CHECK_MODEL $handoff_dir/${design}_$corner.lib]
set sdc_file [env_or SDC_FILE constraints/wcd_func.sdc]
file mkdir [file dirname $table]

set libraries [dict create slow $kit_lib_slow typical $kit_lib_typical fast $kit_lib_fast]
if {![dict exists $libraries $corner]} {
    fail "no corner $corner, expected one of [dict keys $libraries]"
}
set netlist $handoff_dir/$design.v
foreach file [list $netlist $sdc_file] {
    if {![file exists $file]} {
        fail "no $file"
    }
}

# Design
if {$view eq "flat"} {
    read_liberty [dict get $libraries $corner]
    foreach lib $kit_macro_libs {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $design
    read_spef $handoff_dir/${design}_$corner.spef
} elseif {$view eq "model"} {
    if {![file exists $model]} {
        fail "no $model"
    }
    read_liberty $model

    # A top with the model as its one instance, with the block's own ports
    set file [open $netlist]
    set ports {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
            lappend ports [list $direction $range $name]
        } elseif {[regexp {^\s*(wire|sky130_)} $line]} {
            break
        }
    }
    close $file
    if {[llength $ports] == 0} {
        fail "no port declarations in $netlist"
    }
    set wrapper [file rootname $table]_top.v
    set file [open $wrapper w]
    puts $file "module ${design}_model_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $file "  $direction $range $name;"
    }
    puts $file "  $design u_model ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${design}_model_top
} else {
    fail "no view $view, expected flat or model"
}

# Constraints
# Both views read the same constraints. The driving cell is left out, as it
# was for the model, so the ports see ideal edges. The model's arcs count
# from the clock ports and cannot carry a bound that ignores clock latency,
# so every set_max_delay is left out, and a port that only such a bound
# held gets an input delay of 0 on each clock instead. Port delays count
# from the clock edge at the port in both views, since the clock tree flag
# of the port budgets stays unset.
set file [open $sdc_file]
set text [read $file]
close $file
set kept {}
set bound_ports {}
foreach line [split $text "\n"] {
    regexp {^\s*(\S*)} $line -> command
    if {$command eq "set_driving_cell"} {
        continue
    }
    if {$command eq "set_max_delay"} {
        if {[regexp {\-from\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> names]} {
            lappend bound_ports {*}$names
        }
        continue
    }
    lappend kept $line
}
set check_sdc [file rootname $table].sdc
set file [open $check_sdc w]
puts $file [join $kept "\n"]
close $file
read_sdc $check_sdc
foreach clock [all_clocks] {
    if {[llength $bound_ports] > 0} {
        set_input_delay 0 -clock $clock -add_delay [get_ports $bound_ports]
    }
}
set_propagated_clock [all_clocks]

# Worst slack of each port
# A row holds the slack and the span of the worst path at each delay (from
# the input delay or the launching clock edge to the end), and whether that
# path meets an SRAM in the flat view.
proc worst_path {side port delay} {
    set worst {none none 0}
    foreach path_end [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {[lindex $worst 0] ne "none" && $slack >= [lindex $worst 0]} {
            continue
        }
        set points [get_property $path_end points]
        set on_sram 0
        foreach point $points {
            set pin [get_property $point pin]
            if {[string match "sky130_sram_*" [get_property [$pin instance] ref_name]]} {
                set on_sram 1
            }
        }
        set start [get_property [lindex $points 0] arrival]
        set end [get_property [lindex $points end] arrival]
        if {$side eq "-to"} {
            # From the launching edge, the last one at or before the start
            set period [get_property [get_property $path_end startpoint_clock] period]
            set start [expr {$period * floor($start / $period)}]
        }
        set span [expr {$end - $start}]
        set worst [list [format %.4f $slack] [format %.4f $span] $on_sram]
    }
    return $worst
}

set file [open $table w]
puts $file "# port direction max_slack max_span max_on_sram min_slack min_span min_on_sram, $view view at $corner"
set timed 0
foreach port [get_ports *] {
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set row [list [get_full_name $port] $direction]
    foreach delay {max min} {
        set worst [worst_path $side $port $delay]
        lappend row {*}$worst
        if {[lindex $worst 0] ne "none"} {
            incr timed
        }
    }
    puts $file [join $row " "]
}
close $file
puts "check_liberty: $timed port slacks of [llength [get_ports *]] ports, $view view at $corner, written to $table"
