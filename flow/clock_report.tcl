# Clock report: insertion delay, skew and clock pin slew at each corner

source [file join [file dirname [info script]] common.tcl]

set stage [env_or CLOCK_REPORT_STAGE 6_eco]
set sdc_file [env_or SDC_FILE constraints/wcd_func.sdc]
set mode [env_or CLOCK_REPORT_MODE [regsub {^wcd_} [file rootname [file tail $sdc_file]] {}]]

# Clock-path slew limit
# The limit is the SDC's own (set_max_transition -clock_path), read from its
# text. A line that names it without a plain number is refused.
set limit ""
set file [open $sdc_file]
foreach line [split [read $file] \n] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} {
        continue
    }
    if {![regexp {\s(\d*\.?\d+)(\s|$)} $line -> limit]} {
        puts "ERROR: cannot read the clock-path limit in: $line"
        exit 1
    }
}
close $file

# Views at every corner
# The SRAMs have a typical view only, which serves every corner. The timer
# reads a library name only once, so the other corners get renamed copies.
set corners {slow typical fast}
set rules {slow max typical nom fast min}
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
define_corners {*}$corners
read_liberty -corner slow $kit_lib_slow
read_liberty -corner typical $kit_lib_typical
read_liberty -corner fast $kit_lib_fast
file mkdir $results_dir/lib
foreach lib $kit_macro_libs {
    read_liberty -corner slow $lib
    set file [open $lib]
    set text [read $file]
    close $file
    foreach corner {typical fast} {
        regsub {library\s*\(\s*"?(\w+)"?\s*\)} $text "library (\\1_$corner)" renamed
        set copy $results_dir/lib/[file rootname [file tail $lib]]_$corner.lib
        set file [open $copy w]
        puts -nonewline $file $renamed
        close $file
        read_liberty -corner $corner $copy
    }
}
read_db $results_dir/$stage.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $kit_layer_rc

# Parasitics
# A routed stage is extracted with the kit's rules for each corner, and an
# unrouted one is estimated from the placement.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set rules_dir [file join $env(PDK_ROOT) sky130A libs.tech openlane]
    foreach {corner rule} $rules {
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rule.calibre
        write_spef $results_dir/clock_$corner.spef
    }
    foreach corner $corners {
        read_spef -corner $corner $results_dir/clock_$corner.spef
    }
} else {
    estimate_parasitics -placement
}

# Clock network
lassign [clock_network] tree_pins clock_nets
foreach {name entry} $clock_nets {
    foreach iterm [[lindex $entry 0] getITerms] {
        lappend tree_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
set tree_pins [lsort -unique $tree_pins]

# Slew at every pin of the tree
set report [open $reports_dir/clock_$mode.txt w]
puts $report "stage $stage"
puts $report "mode $mode"
puts $report "clock_path_slew_limit_ns [expr {$limit eq {} ? {none} : $limit}]"
puts $report "clock_tree_pins [llength $tree_pins]"
# Register clock pins, by the database's names as the tree's pins are, since
# the timer's names drop the escapes of bus bits
set sinks {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
}

# Instances of the network
# Tree cells pass the clock on: a buffer or inverter has one input and a
# clock gate more. Every other load is a register, a macro, or a cell that
# only loads the net, such as an antenna diode.
set roles {}
foreach {name entry} $clock_nets {
    foreach load [lindex $entry 1] {
        lassign $load iterm tree
        set inst [$iterm getInst]
        if {$tree} {
            set inputs 0
            foreach mterm [[$inst getMaster] getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
                    incr inputs
                }
            }
            set role [expr {$inputs > 1 ? "gate" : "buffer"}]
        } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
            set role macro
        } elseif {[dict exists $sinks "[$inst getName]/[[$iterm getMTerm] getName]"]} {
            set role register
        } else {
            set role other
        }
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        dict set roles [$inst getName] [format "%s\t%s\t%.4f" [$master getName] $role $area]
    }
}
set file [open $reports_dir/clock_instances_$mode.txt w]
puts $file "instance\tcell\trole\tarea_um2"
foreach name [lsort [dict keys $roles]] {
    puts $file "$name\t[dict get $roles $name]"
}
close $file

set over {}
foreach corner $corners {
    set worst [dict create sink 0.0 tree 0.0]
    set worst_pin [dict create sink "" tree ""]
    foreach name $tree_pins {
        set kind [expr {[dict exists $sinks $name] ? "sink" : "tree"}]
        set pin [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
        with_output_to_variable text {report_slews -scenes $corner -digits 4 $pin}
        if {![regexp {\^\s*[-\d.]+:([-\d.]+)\s+v\s*[-\d.]+:([-\d.]+)} $text -> rise fall]} {
            puts "ERROR: no slew read at $name: $text"
            exit 1
        }
        set slew [expr {max($rise, $fall)}]
        if {$slew > [dict get $worst $kind]} {
            dict set worst $kind $slew
            dict set worst_pin $kind $name
        }
        if {$limit ne "" && $slew > $limit} {
            lappend over [format "%-8s %-60s %.4f" $corner $name $slew]
        }
    }
    foreach kind {sink tree} {
        puts $report [format "slew_max_%s_%s_ns %.4f %s" $kind $corner [dict get $worst $kind] [dict get $worst_pin $kind]]
    }
}

# Insertion delay and skew of each clock
# Once with the SDC's derates, and once without them, the tree's own
# arrivals, which the plan's bounds hold (plan, Clock tree).
proc put_latency {report corner prefix} {
    with_output_to_variable text {report_clock_latency -scenes $corner -digits 4}
    set read 0
    foreach {line clock} [regexp -all -inline -line {^Clock (\S+)$} $text] {
        set start [string first "Clock $clock\n" $text]
        if {![regexp -start $start {([-\d.]+)\s+([-\d.]+)\s+latency\s+([-\d.]+)\s+skew} $text -> early late skew]} {
            puts "ERROR: no latency read for $clock at $corner"
            exit 1
        }
        incr read
        puts $report [format "%slatency_%s_%s_ns %.4f %.4f" $prefix $clock $corner $early $late]
        puts $report [format "%sskew_%s_%s_ns %.4f" $prefix $clock $corner $skew]
    }
    if {$read != [llength [all_clocks]]} {
        puts "ERROR: latency read for $read of [llength [all_clocks]] clocks at $corner"
        exit 1
    }
}
foreach corner $corners {
    put_latency $report $corner derated_
}
foreach kind {cell_delay net_delay} {
    set_timing_derate -early 1.0 -$kind
    set_timing_derate -late 1.0 -$kind
}
foreach corner $corners {
    put_latency $report $corner ""
}
foreach line $over {
    puts $report "over $line"
}
close $report
puts [exec cat $reports_dir/clock_$mode.txt]

set file [open $reports_dir/clock_${mode}_skew.txt w]
foreach corner $corners {
    with_output_to_variable text {report_clock_skew -scenes $corner -digits 4}
    puts $file "corner $corner\n$text"
}
close $file

# Without a clock-path limit in the SDC the slews are reported only, and
# sign-off holds the registers' clock pins to its own limit.
if {$limit eq ""} {
    puts "clock report: $sdc_file sets no clock-path slew limit, slews reported only"
}
if {[llength $over] > 0} {
    puts "ERROR: [llength $over] clock tree pins over the clock-path slew limit of $limit ns"
    exit 1
}
