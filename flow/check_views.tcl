# Read-back of the hand-off netlist with one corner's SPEF and every mode's SDC

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set kit_dir [env_or KIT_DIR build/kit]
source $kit_dir/kit.tcl
set design [env_or DESIGN_NAME wcd]
set handoff_dir [env_or HANDOFF_DIR build/$design/handoff]
set corner [env_or CHECK_CORNER slow]
set netlist [env_or CHECK_NETLIST $handoff_dir/$design.v]
set spef [env_or CHECK_SPEF $handoff_dir/${design}_$corner.spef]
set sdc_files [env_or CHECK_SDC [list $handoff_dir/${design}_func.sdc $handoff_dir/${design}_shift.sdc $handoff_dir/${design}_capture.sdc]]

set failed 0
proc result {ok name detail} {
    puts [format "%s  %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failed
    }
}

# Messages of a read, which must hold no warning or error
proc quiet_read {name command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} error]
    set text [sta::redirect_string_end]
    set messages [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
    if {$status} {
        lappend messages "Error: $error"
    }
    result [expr {[llength $messages] == 0}] $name \
        [expr {[llength $messages] ? "[llength $messages] messages, first: [lindex $messages 0]" : "read with no warning"}]
    return [expr {$status == 0}]
}

set libraries [dict create slow $kit_lib_slow typical $kit_lib_typical fast $kit_lib_fast]
if {![dict exists $libraries $corner]} {
    result 0 "corner" "no corner $corner, expected one of [dict keys $libraries]"
    exit 1
}
foreach file [concat [list $netlist $spef] $sdc_files] {
    if {![file exists $file]} {
        result 0 "views" "no $file"
        exit 1
    }
}

read_liberty [dict get $libraries $corner]
foreach lib $kit_macro_libs {
    read_liberty $lib
}
if {![quiet_read "netlist" {read_verilog $netlist; link_design $design}]} {
    exit 1
}

# Parasitics
# A driver with no load (an unused carry output, say) has no wire to
# annotate. Every other driver must have its net in the SPEF.
quiet_read "spef $corner" {read_spef $spef}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unannotated {}
set without_load 0
set counted 0
set partial -1
foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set counted $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set partial $count
    } elseif {$line ne ""} {
        set pin [get_pins -quiet $line]
        if {$pin eq ""} {
            set pin [get_ports -quiet $line]
        }
        if {$pin eq ""} {
            result 0 "annotation" "no pin $line of the annotation report in the netlist"
            continue
        }
        set net [$pin net]
        if {$net eq "NULL" || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
            incr without_load
        } else {
            lappend unannotated $line
        }
    }
}
set listed [expr {$without_load + [llength $unannotated]}]
if {$partial < 0 || $listed != $counted} {
    result 0 "annotation $corner" "report not understood: $counted drivers counted, $listed listed"
} else {
    result [expr {[llength $unannotated] == 0 && $partial == 0}] "annotation $corner" \
        "[llength $unannotated] nets unannotated, $partial partially, $without_load drivers without a load[expr {[llength $unannotated] ? ", first [lindex $unannotated 0]" : ""}]"
}

# Constraints of each mode
foreach sdc $sdc_files {
    set mode [file rootname [file tail $sdc]]
    quiet_read "sdc $mode" {read_sdc $sdc}
}

puts "[expr {$failed ? "FAIL" : "PASS"}]  netlist, SPEF and SDC read-back at $corner, $failed items failed"
exit [expr {$failed ? 1 : 0}]
