# Synthesis at the slow corner; with the word "modules", only the count by module

set kit $env(WCD_KIT)
set out $env(WCD_OUT)
source [file join $kit kit.tcl]
set_thread_count $env(WCD_THREADS)
file mkdir [file join $out reports]

# Libraries
# The slow cells come first, since the first library sets the units, and the
# macros' run-time views last.
read_liberty $::kit_lib_slow
read_liberty {*}$::kit_macro_libs
set_dont_use [concat $::kit_dont_use $::kit_synth_dont_use]

# Technology and cell views, for wire loads from the process in place of the
# library's wire-load model
read_lef -tech $::kit_tech_lef
read_lef {*}$::kit_cell_lefs {*}$::kit_macro_lefs
source $::kit_synthesis_rc

# Registers keep their names and polarity
# Equal or constant registers would otherwise be joined, which the register
# by register check against the RTL cannot follow.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
read_rtl -top $env(WCD_TOP) {*}$env(WCD_RTL)

# Count by module
# A second run keeps every module and optimizes across their borders, so its
# cells add up to nearly those of the flat netlist.
if {[lindex $argv 0] eq "modules"} {
    set_keep_hierarchy -all -across
    read_sdc -read_dir /opt/signoff $env(WCD_SDC)
    synthesize -effort high
    report_cell_usage > [file join $out reports synth_modules.txt]
    exit
}

read_sdc -read_dir /opt/signoff $env(WCD_SDC)
synthesize -effort high -stages [file join $out synth_stages]

# Results
report_results > [file join $out reports synth_results.txt]
report_cell_usage > [file join $out reports synth_cells.txt]
report_estimate > [file join $out reports synth_estimate.txt]
report_checks -path_count 20 > [file join $out reports synth_checks.txt]
write_netlist [file join $out 1_synth.v]
file copy -force $env(WCD_SDC) [file join $out 1_synth.sdc]
