# Power grid, sourced by the floorplan stage

set block [ord::get_db_block]

# Supply connections
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Core grid
# Rails on met1, met4 straps in the logic areas between the macros, and met5
# straps across the whole core, macros included, out to the die edge.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings
# Each macro's vccd1 and vssd1 rings have met4 sides, which the met5 straps
# cross and join. The halo keeps the core's met4 straps off the macro pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $kit_macros \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# Supply pins
# The block is fed at the ends of its met5 straps on the west and east edges,
# and nowhere else, so that the drop analysis sees the real feed points.
set pin_length [dbu 5.0]
set die [$block getDieArea]
foreach net_name [list $power_net $ground_net] kind {POWER GROUND} {
    set net [$block findNet $net_name]
    $net setSpecial
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType $kind
    $bterm setIoType INOUT
    set ends 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
                continue
            }
            foreach edge {west east} {
                if {$edge eq "west" && [$wire xMin] <= [$die xMin]} {
                    set x1 [$wire xMin]
                    set x2 [expr {$x1 + $pin_length}]
                } elseif {$edge eq "east" && [$wire xMax] >= [$die xMax]} {
                    set x2 [$wire xMax]
                    set x1 [expr {$x2 - $pin_length}]
                } else {
                    continue
                }
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$wire getTechLayer] $x1 [$wire yMin] $x2 [$wire yMax]
                $bpin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    if {$ends == 0} {
        puts "ERROR: $net_name has no met5 strap at the west or east edge"
        exit 1
    }
    puts "supply pins: $net_name $ends"
}
