# Finish: fill, final checks, layout out, extracted timing

source [file join [file dirname [info script]] common.tcl]

read_corner_views
read_db $results_dir/5_route.odb
set block [ord::get_db_block]

# Modes
set ::clock_tree_built 1
define_modes
set_dont_use $kit_dont_use

# Fill
# Fill cells carry only the rails, so they go in after routing. Decap went in
# before detailed routing.
filler_placement $kit_fill_cells
global_connect
check_placement -verbose

# Checks
# Each one must find nothing, or the stage fails after writing its reports.
set failures {}
set antennas [check_antennas -report_file $reports_dir/6_final_antennas.rpt]
if {$antennas != 0} {
    lappend failures "$antennas antenna violations"
}
drt::check_drc -output_file $reports_dir/6_final_drc.rpt
set file [open $reports_dir/6_final_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
close $file
if {$drc_count != 0} {
    lappend failures "$drc_count routing rule violations"
}

# Layout out
# The database and the DEF are written before extraction, which drops the
# router's patches.
check_spares "the finishing stage"
save_stage 6_final
write_verilog -remove_cells [concat $kit_fill_cells $kit_decap_cells [list $kit_tap_cell]] \
    $results_dir/6_final.v

# A layout that fails its checks is not extracted, since extraction refuses
# shorts and opens
if {[llength $failures] > 0} {
    puts "ERROR: final checks failed: [join $failures {, }]"
    exit 1
}

# Extracted timing
# Setup is timed with the kit's maximum rules at the slow corner and hold
# with its minimum rules at the fast one.
set rules_dir [file join $env(PDK_ROOT) sky130A libs.tech openlane]
foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $results_dir/6_final_$corner.spef
}
foreach corner {slow fast} {
    read_corner_spef $corner $results_dir/6_final_$corner.spef
}
read_modes $modes

set report [open $reports_dir/final.txt w]
put_scene_slack $report
puts $report "drc_violations $drc_count"
puts $report "antenna_violations $antennas"
# Limits are counted with the cases off too, as sign-off reads them
puts $report "limit_violations [limit_violations]"
puts $report "limit_violations_cases_lifted [limit_violations_lifted $modes]"
close $report
puts [exec cat $reports_dir/final.txt]
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $reports_dir/final_setup_ends.txt
report_checks -path_delay min -scenes $hold_scenes -group_path_count 5 -format end > $reports_dir/final_hold_ends.txt
with_cases_lifted $modes {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/final_limits.txt
}
