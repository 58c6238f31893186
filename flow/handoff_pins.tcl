# Die and port shapes of a saved stage, for the abstract's check

source [file join [file dirname [info script]] common.tcl]

set stage [env_or HANDOFF_STAGE 6_eco]
set output [env_or PINS_FILE $results_dir/handoff_pins.txt]

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
read_db $results_dir/$stage.odb

set block [ord::get_db_block]
set file [open $output w]
puts $file "units [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach layer {met1 met2 met3 met4} {
    puts $file "pitch $layer [[[ord::get_db_tech] findLayer $layer] getPitch]"
}

set count 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $file "pin [$bterm getName] [$bterm getIoType] [$bterm getSigType]\
                [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            incr count
        }
    }
}
close $file
puts "handoff_pins: $count shapes of [llength [$block getBTerms]] ports written to $output"
