# Scan flop swap, sourced by the floorplan stage

# Every flip-flop becomes its scan twin with the same reset and set pins and
# drive (dfrtp_2 to sdfrtp_2, edfxtp_1 to sedfxtp_1). SCE joins scan_en now,
# so that repair buffers it with the rest of the design. SCD loops back to the
# flop's own Q until the chains are stitched after global placement, which
# keeps the pin driven and the wire local.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
    puts "ERROR: the design has no scan_en port"
    exit 1
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block scan_en]
    $scan_enable connect $scan_enable_net
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set swapped 0
array set by_master {}
foreach inst $flops {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    regexp {^(sky130_fd_sc_hd__)(e?df.*)$} $master_name -> prefix stem
    set scan_master [$db findMaster ${prefix}s$stem]
    if {$scan_master eq "NULL"} {
        puts "ERROR: $master_name of $name has no scan twin"
        exit 1
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable_net
    set q_net [[$scan_inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block ${name}_scan_q]
        [$scan_inst findITerm Q] connect $q_net
    }
    [$scan_inst findITerm SCD] connect $q_net

    incr swapped
    set key [$scan_master getName]
    if {![info exists by_master($key)]} {
        set by_master($key) 0
    }
    incr by_master($key)
}

puts "scan swap: $swapped flops"
foreach key [lsort [array names by_master]] {
    puts [format "  %-28s %6d" $key $by_master($key)]
}
