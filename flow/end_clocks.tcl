# Clock arrival at the worst setup endpoints of a layout, on sign-off's
# slow-corner parasitics

source [file join [file dirname [info script]] common.tcl]

set layout [env_or END_CLOCKS_DEF $results_dir/6_eco.def]
set spef [env_or END_CLOCKS_SPEF build/signoff/$design/parasitics/ss_100C_1v60.spef]
set output [env_or END_CLOCKS_OUT $reports_dir/end_clocks.txt]
set count [env_or END_CLOCKS_COUNT 500]
foreach path [list $layout $spef] {
    if {![file exists $path]} {
        puts "ERROR: missing $path"
        exit 1
    }
}

read_views
read_def $layout
set ::clock_tree_built 1
read_sdc constraints/wcd_func.sdc
read_spef $spef

# Worst endpoints
set ends {}
foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set clock_pin [get_property $end endpoint_clock_pin]
    if {$clock_pin eq ""} {
        continue
    }
    lappend ends [list [get_property $end slack] [get_full_name [get_property $end endpoint]] \
        [get_property $clock_pin arrival_max_rise]]
}
set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]]
if {[llength $ends] < $count} {
    puts "ERROR: [llength $ends] clocked endpoints, fewer than $count"
    exit 1
}

set file [open $output w]
puts $file "endpoint\tslack_ns\tclock_arrival_ns"
foreach end $ends {
    lassign $end slack name arrival
    puts $file [format "%s\t%.4f\t%.4f" $name $slack $arrival]
}
close $file
set arrivals [lmap end $ends {lindex $end 2}]
puts [format "end clocks: %d endpoints, slack %.3f to %.3f ns, clock arrival %.3f to %.3f ns, mean %.3f ns" \
    $count [lindex $ends 0 0] [lindex $ends end 0] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / $count}]]
