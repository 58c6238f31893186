# Inputs and paths shared by the layout stages

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set kit_dir [env_or KIT_DIR build/kit]
if {![file exists $kit_dir/kit.tcl]} {
    puts "ERROR: no kit set-up in $kit_dir, build it first"
    exit 1
}
source $kit_dir/kit.tcl

set design [env_or DESIGN_NAME wcd]
set results_dir [env_or RESULTS_DIR build/$design]
set reports_dir [env_or REPORTS_DIR $results_dir/reports]
file mkdir $results_dir $reports_dir

# Runs repeat exactly only at a fixed thread count
set_thread_count [env_or NUM_CORES 4]

# Options of the router's own for detailed routing; a stage hook may
# define them.
proc detailed_route_options {} {
    return {}
}

# Session hook of the tool set-up
# It holds what every session sets, such as the extraction engine.
set session_hook [env_or SESSION_HOOK ""]
if {$session_hook ne ""} {
    source $session_hook
}

# Stage hook of the tool set-up
# It names the checks that end a checked run of this stage, which differ
# from stage to stage (no pulse-width check before the clock tree, say).
set stage_hook [env_or STAGE_HOOK ""]
if {$stage_hook ne "" && [file exists $stage_hook]} {
    source $stage_hook
}

# Signal layers, read by every stage that routes or estimates wires
set signal_layers met1-met4
set clock_layers met3-met4

# Supply nets of the block
set power_net VDD
set ground_net VSS

proc read_views {} {
    read_lef $::kit_tech_lef
    foreach lef $::kit_cell_lefs {
        read_lef $lef
    }
    foreach lef $::kit_macro_lefs {
        read_lef $lef
    }
    read_liberty $::kit_lib_slow
    foreach lib $::kit_macro_libs {
        read_liberty $lib
    }
}

proc read_timing_setup {} {
    read_sdc [env_or SDC_FILE constraints/wcd_func.sdc]
    source $::kit_layer_rc
    set_dont_use $::kit_dont_use
}

proc load_stage {name} {
    read_views
    read_db $::results_dir/$name.odb
    read_timing_setup
}

proc save_stage {name} {
    write_db $::results_dir/$name.odb
    write_def $::results_dir/$name.def
}

# Macros are found by master class, and one wrapper by its instance name
proc block_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend found $inst
        }
    }
    return $found
}

proc wrapper_macro {wrapper} {
    set found {}
    foreach inst [block_instances] {
        if {[regexp "(^|\\W)${wrapper}\\W+u_macro\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        puts "ERROR: expected one macro in $wrapper, found [llength $found]"
        exit 1
    }
    return [lindex $found 0]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Constraints of each mode
# Port budgets count from the mean clock arrival at the registers, which the
# SDC measures on the parasitics at hand when it is read (sign-off reads its
# SDC after its SPEF). Read before the wires were estimated or extracted, the
# reference register differed from sign-off's, and the labeler change's
# layout read +0.048 ns in the flow where sign-off read -0.140 ns on the
# input region_ready. So each stage reads the SDCs again once its wires are
# estimated or extracted. Reading an SDC again replaces its port delays.
# The first mode given is left as the mode of commands that name none.
proc read_modes {sdc_by_mode} {
    dict for {mode sdc} $sdc_by_mode {
        read_sdc -mode $mode $sdc
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode [lindex [dict keys $sdc_by_mode] 0]
}

# Ports under case analysis, as each mode's SDC sets them
proc sdc_cases {sdc_by_mode} {
    set cases {}
    dict for {mode sdc} $sdc_by_mode {
        set file [open $sdc]
        foreach line [split [read $file] "\n"] {
            if {[regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+(\S+)\]} $line -> value port]} {
                lappend cases $mode $port $value
            }
        }
        close $file
    }
    if {[llength $cases] == 0} {
        puts "ERROR: no port under case analysis in [dict values $sdc_by_mode]"
        exit 1
    }
    return $cases
}

# Runs a script with the cases off, and sets them again as each mode's SDC
# sets them. The mode of commands is kept.
proc with_cases_lifted {sdc_by_mode script} {
    set mode_before [sta::cmd_mode_name]
    set cases [sdc_cases $sdc_by_mode]
    foreach {mode port value} $cases {
        set_mode $mode
        unset_case_analysis [get_ports $port]
    }
    set code [catch {uplevel 1 $script} result]
    foreach {mode port value} $cases {
        set_mode $mode
        set_case_analysis $value [get_ports $port]
    }
    set_mode $mode_before
    return -code $code $result
}

proc limit_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}

# Design rule repair of the nets behind ports under case analysis
# The timer gives a constant net no transition, so repair never sees the
# slew on scan_en's tree while sign-off reads up to 1 ns there. The cases
# come off for this repair and go back as each mode's SDC sets them.
proc repair_case_nets {sdc_by_mode args} {
    with_cases_lifted $sdc_by_mode [list repair_design {*}$args]
}

# Limit violations counted with the cases off, which include those on the
# nets behind ports under case analysis that sign-off reads
proc limit_violations_lifted {sdc_by_mode} {
    return [with_cases_lifted $sdc_by_mode {limit_violations}]
}

# Overflow is counted from the router's congestion markers, which are
# cleared before each route because a route without overflow leaves the old
# ones in place.
proc overflow_markers {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    return [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
}
proc clear_overflow_markers {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
}

# Views at both corners
# Setup is judged at the slow corner and hold at both. The SRAMs have a
# typical view only, which serves both corners. The timer reads a library
# name only once, so the fast corner gets a renamed copy.
proc read_corner_views {} {
    read_lef $::kit_tech_lef
    foreach lef [concat $::kit_cell_lefs $::kit_macro_lefs] {
        read_lef $lef
    }
    define_corners slow fast
    read_liberty -corner slow $::kit_lib_slow
    read_liberty -corner fast $::kit_lib_fast
    set ::slow_libs [list $::kit_lib_slow]
    set ::fast_libs [list $::kit_lib_fast]
    file mkdir $::results_dir/lib
    foreach lib $::kit_macro_libs {
        read_liberty -corner slow $lib
        set file [open $lib]
        set text [read $file]
        close $file
        regsub {library\s*\(\s*"?(\w+)"?\s*\)} $text {library (\1_fast)} text
        set copy $::results_dir/lib/[file rootname [file tail $lib]]_fast.lib
        set file [open $copy w]
        puts -nonewline $file $text
        close $file
        read_liberty -corner fast $copy
        lappend ::slow_libs $lib
        lappend ::fast_libs $copy
    }
}

# Modes
# The functional mode is timed at both corners, in the corners' own scenes.
# The test modes are loaded at both corners too, so that hold and slew
# repair see them: shift times the chains' Q-to-SCD paths, and capture the
# functional paths at the tester's clock, the reset bypass and the paths
# between clk and pclk.
set modes [dict create \
    func [env_or SDC_FILE constraints/wcd_func.sdc] \
    shift [env_or SHIFT_SDC_FILE constraints/wcd_shift.sdc] \
    capture [env_or CAPTURE_SDC_FILE constraints/wcd_capture.sdc]]
set test_modes {shift capture}
set all_scenes {slow fast}
foreach mode $test_modes {
    lappend all_scenes ${mode}_slow ${mode}_fast
}
# Hold is reported in every scene but the functional slow one
set hold_scenes [lrange $all_scenes 1 end]

proc define_modes {} {
    set_mode func
    foreach mode $::test_modes {
        set_mode $mode
        define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
    }
    read_modes $::modes
}

# One corner's parasitics, for every mode's scene at that corner
proc read_corner_spef {corner spef} {
    read_spef -corner $corner $spef
    foreach mode $::test_modes {
        read_spef -corner ${mode}_$corner $spef
    }
}

# Worst setup and hold and total negative slack of every scene
proc put_scene_slack {channel} {
    foreach scene $::all_scenes {
        foreach {key side} {setup -max hold -min} {
            puts $channel [format "%s_%s_ns %.3f" $key $scene [sta::worst_slack $side -scene $scene]]
        }
        puts $channel [format "tns_%s_ns %.3f" $scene [sta::total_negative_slack -max -scene $scene]]
    }
}

# Driver of a net, and the clock port of a flop
proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock port of a flop, through buffers, inverters and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set upstream NULL
        foreach pin {CLK A} {
            set upstream [[$driver getInst] findITerm $pin]
            if {$upstream ne "NULL"} {
                break
            }
        }
        if {$upstream eq "NULL"} {
            return ""
        }
        set net [$upstream getNet]
    }
    return ""
}

# Clock network
# Every net from each clock's port down to the register and SRAM clock pins,
# through buffers, inverters and clock gates. Each net is returned with the
# loads on it, and a load that passes the clock on is a tree cell.
set clock_tree_cell {__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|buf|inv|dlclkp|sdlclkp|dlygate4sd\d|dlymetal6s\ds)_\d+$}

proc clock_network {} {
    set block [ord::get_db_block]
    set sources {}
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port [$block findBTerm [get_full_name $source]]
            if {$port eq "NULL" || [$port getNet] eq "NULL"} {
                puts "ERROR: clock [get_name $clock] has no port source"
                exit 1
            }
            lappend sources [get_full_name $source]
            set queue [list [$port getNet]]
            while {[llength $queue] > 0} {
                set queue [lassign $queue net]
                if {[dict exists $nets [$net getName]]} {
                    continue
                }
                set loads {}
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set tree [regexp $::clock_tree_cell [[$inst getMaster] getName]]
                    lappend loads [list $iterm $tree]
                    if {$tree} {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend queue [$output getNet]
                            }
                        }
                    }
                }
                dict set nets [$net getName] [list $net $loads]
            }
        }
    }
    return [list [lsort -unique $sources] $nets]
}

# Spare cells
# Groups of spares, each with its own tie cell, are placed with the logic for
# metal-only changes. Every stage ends with each group whole: its cells and
# masters, every input on the group's tie net or, for a flop's CLK, on a
# clock tree, no output driving anything, and every cell kept from
# optimization (the flops from the clock-tree stage on). Tap groups hold
# only a buf_6 and its tie cell.
set spare_cells {dfrtp_1 2 buf_6 2 inv_2 2 nand2_1 2 nor2_1 2 a21oi_1 1 a22oi_1 1 o21ai_1 1 mux2_1 1 conb_1 1}
set spare_tap_cells {buf_6 1 conb_1 1}

proc check_spares {stage {flops_kept 1}} {
    set block [ord::get_db_block]
    set groups [env_or SPARE_GROUPS 35]
    set tap_groups [env_or SPARE_TAP_GROUPS 0]
    set problems {}
    set expected 0
    set prefixes {}
    for {set group 1} {$group <= $groups} {incr group} {
        lappend prefixes [format spare_g%02d $group] $::spare_cells
    }
    for {set group 1} {$group <= $tap_groups} {incr group} {
        lappend prefixes [format spare_t%02d $group] $::spare_tap_cells
    }
    foreach {prefix cells} $prefixes {
        set tie_net [$block findNet ${prefix}_tie]
        if {$tie_net eq "NULL" || ![$tie_net isDoNotTouch]} {
            lappend problems "$prefix has no kept tie net"
            continue
        }
        foreach {cell count} $cells {
            for {set k 0} {$k < $count} {incr k} {
                incr expected
                set name ${prefix}_[regsub {_\d+$} $cell {}]_$k
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    lappend problems "$name is missing"
                    continue
                }
                if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__$cell"} {
                    lappend problems "$name is a [[$inst getMaster] getName]"
                }
                set flop [string match dfrtp* $cell]
                if {(!$flop || $flops_kept) && ![$inst isDoNotTouch]} {
                    lappend problems "$name is not kept from optimization"
                }
                foreach iterm [$inst getITerms] {
                    set pin [[$iterm getMTerm] getName]
                    set net [$iterm getNet]
                    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                        continue
                    } elseif {$cell eq "conb_1" && $pin eq "LO"} {
                        if {$net ne $tie_net} {
                            lappend problems "$name/LO does not drive ${prefix}_tie"
                        }
                    } elseif {[$iterm isOutputSignal]} {
                        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                            lappend problems "$name/$pin drives [$net getName]"
                        }
                    } elseif {$flop && $pin eq "CLK"} {
                        if {[clock_port $inst] ni {clk pclk}} {
                            lappend problems "$name/CLK is on no clock"
                        }
                    } elseif {$net ne $tie_net} {
                        lappend problems "$name/$pin is not on ${prefix}_tie"
                    }
                }
            }
        }
    }
    set found 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            incr found
        }
    }
    if {$found != $expected} {
        lappend problems "$found spare cells where $groups groups and $tap_groups tap groups hold $expected"
    }
    if {[llength $problems] > 0} {
        puts "ERROR: spare cells changed by $stage: [join [lrange $problems 0 9] {; }]"
        exit 1
    }
    puts "spares: $found cells in $groups groups and $tap_groups tap groups whole after $stage"
}
