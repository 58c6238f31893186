# Hand-off views of the final layout

source [file join [file dirname [info script]] common.tcl]

set stage [env_or HANDOFF_STAGE 6_eco]
set handoff_dir [env_or HANDOFF_DIR $results_dir/handoff]
set part [env_or HANDOFF_PART views]
file mkdir $handoff_dir

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}

# Abstract and netlist
# The block's shapes are grown until the gaps between them close (the
# default factor of 10 left holes in met1 to met3), so the top routes
# nothing across the block on met1 to met4 yet reaches every pin from the
# die edge. Blocking each used layer over the whole die also covered the pins.
if {$part eq "views"} {
    read_liberty $kit_lib_slow
    foreach lib $kit_macro_libs {
        read_liberty $lib
    }
    read_db $results_dir/$stage.odb
    write_abstract_lef -bloat_factor 40 $handoff_dir/$design.lef
    write_verilog -remove_cells [concat $kit_fill_cells $kit_decap_cells [list $kit_tap_cell]] \
        $handoff_dir/$design.v
    puts "handoff: $design.lef and $design.v written"
    exit
}

# Constraints of each mode, written out flat
# The port budgets of the SDC count from the mean clock arrival of this
# layout, which the written copy holds as a reference pin. They are read
# with the slow corner's parasitics, which the slow session writes.
if {[string match "sdc_*" $part]} {
    set mode [string range $part 4 end]
    read_liberty $kit_lib_slow
    foreach lib $kit_macro_libs {
        read_liberty $lib
    }
    read_db $results_dir/$stage.odb
    set ::clock_tree_built 1
    # The parasitics come first, since the SDC measures the mean clock
    # arrival on them when it is read.
    read_spef $handoff_dir/${design}_slow.spef
    read_sdc constraints/wcd_$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -map_hpins $handoff_dir/${design}_$mode.sdc
    puts "handoff: ${design}_$mode.sdc written"
    exit
}

# One corner per session
# With several corners loaded, a timing model's fast view takes the slow
# corner's clock-to-output, which hides hold misses at the top.
set corner $part
set corners [dict create \
    slow [list $kit_lib_slow max] \
    typical [list $kit_lib_typical nom] \
    fast [list $kit_lib_fast min]]
if {![dict exists $corners $corner]} {
    puts "ERROR: no hand-off part $part, expected views, sdc_func, sdc_shift, sdc_capture or one of [dict keys $corners]"
    exit 1
}
lassign [dict get $corners $corner] cell_lib rules
read_liberty $cell_lib
foreach lib $kit_macro_libs {
    read_liberty $lib
}
read_db $results_dir/$stage.odb

# Constraints without the driving cell
# The model's input arcs would otherwise carry the slow corner's buf_4 delay
# at every corner, and the top adds its own driver anyway.
set file [open [env_or SDC_FILE constraints/wcd_func.sdc]]
set text [read $file]
close $file
set kept {}
set dropped 0
foreach line [split $text "\n"] {
    if {[string match "set_driving_cell *" [string trim $line]]} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {$dropped == 0} {
    puts "ERROR: the functional SDC has no set_driving_cell line to leave out"
    exit 1
}
set model_sdc $handoff_dir/model_$corner.sdc
set file [open $model_sdc w]
puts $file [join $kept "\n"]
close $file
# Parasitics with the kit's rules for this corner
# They are read before the SDC, which measures the mean clock arrival on
# them for its port budgets.
set rules_dir [file join $env(PDK_ROOT) sky130A libs.tech openlane]
extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
write_spef $handoff_dir/${design}_$corner.spef
read_spef $handoff_dir/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
file delete $model_sdc

write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
report_worst_slack -max
report_worst_slack -min
puts "handoff: ${design}_$corner.spef and ${design}_$corner.lib written"
