# Layer RC fit: extraction and unit estimates of a routed stage

source [file join [file dirname [info script]] .. common.tcl]

set stage [env_or FIT_STAGE 6_eco]
# Sign-off times setup at the slow corner on the maximum extraction rules,
# so the unit values are fitted to those by default.
set rules_corner [env_or FIT_RULES max]
set fit_dir [env_or FIT_DIR $results_dir/fit_rc]
file mkdir $fit_dir

read_views
read_db $results_dir/$stage.odb
set ::clock_tree_built 1
set sdc_file [env_or SDC_FILE ""]
if {$sdc_file eq ""} {
    puts "ERROR: SDC_FILE names no constraints for the fit"
    exit 1
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Clock nets
# A trunk is a net of the clock network whose every load is a tree cell,
# and a leaf drives register or SRAM clock pins.
set clock_nets [lindex [clock_network] 1]
set file [open $fit_dir/clock_nets.tsv w]
puts $file "net\tkind"
foreach name [lsort [dict keys $clock_nets]] {
    set loads [lindex [dict get $clock_nets $name] 1]
    set kind [expr {[llength $loads] > 0 ? "trunk" : "leaf"}]
    foreach load $loads {
        if {![lindex $load 1]} {
            set kind leaf
        }
    }
    puts $file "$name\t$kind"
}
close $file

# Kit values
# Cut resistances stay at the technology LEF's, because set_layer_rc -via
# also sets the cut resistance that extraction reads. Layers that the block
# does not route on keep a value from the kit: resistance from the LEF
# (sheet resistance over minimum width) and capacitance from the rules'
# table for a minimum-width wire over substrate with neighbours one pitch
# away on both sides.
set rules_dir [file join $env(PDK_ROOT) sky130A libs.tech openlane]
set rules [file join $rules_dir rules.openrcx.sky130A.$rules_corner.calibre]
if {![file exists $rules]} {
    puts "ERROR: no extraction rules $rules"
    exit 1
}
set file [open $rules]
set rule_text [read $file]
close $file

proc rules_capacitance {rule_text index spacing} {
    if {![regexp "Metal $index OVER 0\\s*\\nDIST count \\d+ width \\S+\\s*\\n(.*?)END DIST" $rule_text -> table]} {
        error "no table for metal $index over substrate"
    }
    set rows {}
    foreach line [split [string trim $table] \n] {
        lassign $line distance couple ground
        if {$couple > 0} {
            lappend rows [list $distance $couple $ground]
        }
    }
    set below [lindex $rows 0]
    foreach row $rows {
        if {[lindex $row 0] <= $spacing} { set below $row }
        if {[lindex $row 0] >= $spacing} { set above $row; break }
    }
    if {![info exists above]} { set above [lindex $rows end] }
    lassign $below d0 c0 g0
    lassign $above d1 c1 g1
    set share [expr {$d1 == $d0 ? 0.0 : ($spacing - $d0) / ($d1 - $d0)}]
    return [expr {2.0 * ($c0 + $share * ($c1 - $c0)) + $g0 + $share * ($g1 - $g0)}]
}

set tech [ord::get_db_tech]
set layers {li1 met1 met2 met3 met4 met5}
set cuts {mcon via via2 via3 via4}
set table [open $fit_dir/layers.tsv w]
puts $table "name\tkind\tresistance\tcapacitance"
set index 1
foreach name $layers {
    set layer [$tech findLayer $name]
    set width [microns [$layer getWidth]]
    set pitch [microns [$layer getPitch]]
    set resistance [expr {[$layer getResistance] / $width / 1000.0}]
    set capacitance [rules_capacitance $rule_text $index [expr {$pitch - $width}]]
    puts $table [format "%s\trouting\t%.6e\t%.6e" $name $resistance $capacitance]
    incr index
}
foreach name $cuts {
    set layer [$tech findLayer $name]
    puts $table [format "%s\tcut\t%.6e\t0" $name [expr {[$layer getResistance] / 1000.0}]]
}
close $table

# Extraction
# It runs before any set_layer_rc of this session, with the cut resistances
# of the LEF. With FIT_SPEF the fit takes the parasitics that sign-off
# extracted from the same layout instead: the layout tool's extraction with
# the same rules read setup 0.108 ns worse than sign-off at the median of
# the 500 worst ends of one layout, while the layout tool's timer on
# sign-off's parasitics read within 2 ps of sign-off (run record
# Correlation at its causes).
set reference_spef [env_or FIT_SPEF ""]
if {$reference_spef ne ""} {
    if {![file exists $reference_spef]} {
        puts "ERROR: no parasitics $reference_spef"
        exit 1
    }
    file copy -force $reference_spef $fit_dir/extracted.spef
} else {
    extract_parasitics -ext_model_file $rules
    write_spef $fit_dir/extracted.spef
}

# Unit estimates
# The global-route estimate is linear in each layer's values, so one run
# with 1 ohm and 0.1 fF a micron on one layer alone, or 1 ohm on one cut
# alone, gives every net's length and cut count as the estimate sees them.
# Clocks are propagated, or clock nets are left out.
foreach unit [concat $layers $cuts] {
    foreach name $layers {
        set_layer_rc -layer $name -resistance 0 -capacitance 0
    }
    foreach name $cuts {
        set_layer_rc -via $name -resistance 0
    }
    if {$unit in $layers} {
        set_layer_rc -layer $unit -resistance 1e-3 -capacitance 1e-4
    } else {
        set_layer_rc -via $unit -resistance 1e-3
    }
    estimate_parasitics -global_routing -spef_file $fit_dir/unit_$unit.spef
}

# Placement estimates
# Signal wires estimated from the placement take the set_wire_rc values by
# direction, so two more runs give each net's horizontal and vertical
# length as that estimate sees it. Clock wires are left at 0, since the
# estimate prices clock trunks by their layers.
foreach name $layers {
    set_layer_rc -layer $name -resistance 0 -capacitance 0
}
foreach name $cuts {
    set_layer_rc -via $name -resistance 0
}
set_wire_rc -clock -resistance 0 -capacitance 0
foreach {direction other} {h v v h} {
    set_wire_rc -signal -${direction}_resistance 1e-3 -${direction}_capacitance 1e-4 \
        -${other}_resistance 0 -${other}_capacitance 0
    estimate_parasitics -placement -spef_file $fit_dir/unit_placement_$direction.spef
}

# Clock wires of the placement estimate
# Every value along one direction is set to the unit, for signal and clock
# wires and for the layers of that direction, so that each clock net's
# length comes out whether the estimate prices it by the clock values or by
# the layers that it will be routed on.
foreach {direction other word} {h v HORIZONTAL v h VERTICAL} {
    foreach name $layers {
        set value [expr {[[$tech findLayer $name] getDirection] eq $word ? 1 : 0}]
        set_layer_rc -layer $name -resistance [expr {$value * 1e-3}] -capacitance [expr {$value * 1e-4}]
    }
    foreach kind {-signal -clock} {
        set_wire_rc $kind -${direction}_resistance 1e-3 -${direction}_capacitance 1e-4 \
            -${other}_resistance 0 -${other}_capacitance 0
    }
    estimate_parasitics -placement -spef_file $fit_dir/unit_placement_clock_$direction.spef
}

set file [open $fit_dir/source.txt w]
puts $file "stage $stage"
if {$reference_spef ne ""} {
    puts $file "rules [file tail $rules] by sign-off ([file tail $reference_spef])"
} else {
    puts $file "rules [file tail $rules]"
}
puts $file "results [file normalize $results_dir]"
close $file
puts "fit: extraction and [expr {[llength [concat $layers $cuts]] + 4}] unit estimates written to $fit_dir"
