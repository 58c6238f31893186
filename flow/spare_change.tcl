# Metal-only change on the spare cells of a finished layout

source [file join [file dirname [info script]] common.tcl]

set input [env_or CHANGE_INPUT 6_eco]
set output [env_or CHANGE_OUTPUT 7_change]
set change_file [env_or CHANGE_FILE ""]
if {$change_file eq "" || ![file exists $change_file]} {
    puts "ERROR: no change file given (CHANGE_FILE)"
    exit 1
}

read_corner_views
read_db $results_dir/$input.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
define_modes
source $kit_layer_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

proc report_slack {name} {
    set report [open $::reports_dir/$name.txt w]
    put_scene_slack $report
    close $report
    puts [exec cat $::reports_dir/$name.txt]
}

# Timing before the change is the input stage's own report. Its parasitics
# are not loaded here, since they lack the pins that the change connects.

# State before the change
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set instances_before [dict create]
foreach inst [$block getInsts] {
    dict set instances_before [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
# Each net's pins, and its wire's length and extent, so that neighbours that
# the router moves count too
proc wire_state {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set box [$wire getBBox]
    return [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set nets_before [dict create]
set wires_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
        dict set wires_before [$net getName] [wire_state $net]
    }
}

# Queries of the frozen netlist
proc fail {message} {
    puts "ERROR: change: $message"
    exit 1
}
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    return $net
}
# The flop that synthesis made of a register keeps the register's name
proc register_inst {register} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$register\$" [string map {\\ ""} [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "[llength $found] flops for register $register"
    }
    return [lindex $found 0]
}
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}
proc driver_inst {net} {
    set iterm [driver_iterm $net]
    if {$iterm eq "NULL"} {
        fail "[$net getName] has no driver"
    }
    return [$iterm getInst]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    fail "[$inst getName] drives nothing"
}
# Loads of a net on a master, optionally on one pin
proc load_insts {net master {pin ""}} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sky130_fd_sc_hd__$master [[$inst getMaster] getName]]
            && ($pin eq "" || [[$iterm getMTerm] getName] eq $pin)} {
            lappend found $inst
        }
    }
    return $found
}
proc one {list what} {
    if {[llength $list] != 1} {
        fail "[llength $list] matches for $what"
    }
    return [lindex $list 0]
}

# Functions of nets
# A net's function over a few leaf nets is a truth table held as a bit mask:
# leaf k is the mask of the rows whose index has bit k set. Gates are read
# from their Liberty functions, so a query names what a net computes, and
# any gates that synthesis or repair chose for it will do.
set cell_functions [dict create]
set mask_random 0
proc cell_function {master pin} {
    set key $master/$pin
    if {![dict exists $::cell_functions $key]} {
        set expression ""
        set lib_pins [get_lib_pins -quiet */$master/$pin]
        if {[llength $lib_pins] > 0} {
            set function [get_property [lindex $lib_pins 0] function]
            # Registers and latches answer with their state, which ends a cone
            if {$function ne "" && ![regexp {IQ} $function]} {
                set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $inputs &]}]
                set expression [regsub -all {\m1\M} $expression {$full}]
                set expression [string map {! ~ * & + |} $expression]
            }
        }
        dict set ::cell_functions $key $expression
    }
    return [dict get $::cell_functions $key]
}
proc combinational_driver {net} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
        return NULL
    }
    set inst [$driver getInst]
    if {[cell_function [[$inst getMaster] getName] [[$driver getMTerm] getName]] eq ""} {
        return NULL
    }
    return $driver
}
proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Leaves and inner nets of a net's cone, back to registers and ports
proc cone {net {limit 16} {depth_limit 12}} {
    set leaves {}
    set inner {}
    set seen [dict create [$net getName] 1]
    set front [list $net]
    for {set depth 0} {[llength $front] > 0} {incr depth} {
        set next {}
        foreach item $front {
            set driver [combinational_driver $item]
            if {$driver eq "NULL" || $depth > $depth_limit} {
                lappend leaves $item
                continue
            }
            lappend inner $item
            foreach input [input_nets [$driver getInst]] {
                if {![dict exists $seen [$input getName]]} {
                    dict set seen [$input getName] 1
                    lappend next $input
                }
            }
        }
        set front $next
    }
    if {[llength $leaves] > $limit} {
        fail "the cone of [$net getName] has [llength $leaves] leaves, over $limit"
    }
    return [list $leaves $inner]
}

proc masks_begin {leaves} {
    set ::mask_random 0
    lassign [truth_masks [llength $leaves]] ::mask_full masks
    set ::mask_leaves [dict create]
    set ::mask_memo [dict create]
    foreach leaf $leaves mask $masks {
        dict set ::mask_leaves [$leaf getName] $mask
    }
}
proc leaf_mask {leaf} {
    return [dict get $::mask_leaves [$leaf getName]]
}
# The mask of a net, or "" where its cone leaves the leaves
proc net_mask {net {depth 0}} {
    set name [$net getName]
    if {[dict exists $::mask_leaves $name]} {
        return [dict get $::mask_leaves $name]
    }
    if {[dict exists $::mask_memo $name]} {
        return [dict get $::mask_memo $name]
    }
    set mask ""
    set driver [combinational_driver $net]
    if {$driver eq "NULL" && $::mask_random} {
        set mask [random_mask]
    } elseif {$driver ne "NULL" && $depth < 24} {
        set inst [$driver getInst]
        set expression [cell_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]
        set inputs [dict create]
        set known 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set input [expr {[$iterm getNet] eq "NULL" ? "" : [net_mask [$iterm getNet] [expr {$depth + 1}]]}]
            if {$input eq ""} {
                set known 0
                break
            }
            dict set inputs [[$iterm getMTerm] getName] $input
        }
        if {$known} {
            set full $::mask_full
            set mask [expr "($expression) & \$full"]
        }
    }
    dict set ::mask_memo $name $mask
    return $mask
}
# The mask with leaf k's value flipped in every row
proc flip_leaf {mask leaf} {
    set leaf_bits [leaf_mask $leaf]
    set step [expr {1 << [lsearch -exact [dict keys $::mask_leaves] [$leaf getName]]}]
    return [expr {(($mask >> $step) & ($::mask_full ^ $leaf_bits)) | (($mask << $step) & $leaf_bits)}]
}

# Nets up to depth gates after the given ones
proc nets_after {nets depth} {
    set seen [dict create]
    set front {}
    foreach net $nets {
        lappend front {*}[same_value_nets [source_net $net]]
    }
    set found {}
    for {set level 0} {$level <= $depth && [llength $front] > 0} {incr level} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            lappend found $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set out [output_net_or_null [$iterm getInst]]
                if {$out ne "NULL" && [combinational_driver $out] ne "NULL"} {
                    lappend next $out
                }
            }
        }
        set front $next
    }
    return $found
}
# Pairs of the nets whose mask is the target, or its complement (1)
proc nets_with_mask {nets target} {
    set complement [expr {$::mask_full ^ $target}]
    set found {}
    foreach net $nets {
        set mask [net_mask $net]
        if {$mask ne "" && $mask == $target} {
            lappend found $net 0
        } elseif {$mask ne "" && $mask == $complement} {
            lappend found $net 1
        }
    }
    return $found
}

# Nets with a given function of the leaves, in either polarity, among the
# nets up to depth gates after the leaves: pairs of a net and 1 where it
# carries the complement
proc nets_by_function {leaves target depth} {
    masks_begin $leaves
    return [nets_with_mask [nets_after $leaves $depth] $target]
}

# Whether a driver of the frozen netlist reaches a free spare cell
proc reaches_spare {inst} {
    set reach [reach_of $inst]
    foreach candidate [[ord::get_db_block] getInsts] {
        set name [$candidate getName]
        if {[regexp {^spare_[gt]\d+_} $name] && ![dict exists $::spare_used $name]
            && ![string match *conb* [[$candidate getMaster] getName]]
            && [distance [list $candidate] [list $inst]] <= $reach} {
            return 1
        }
    }
    return 0
}

# Products of register bits
# A product of literals (a bit at 1 or 0) is taken from nets that already
# hold part of it where synthesis built them, the largest parts first, and
# from the bits themselves for the rest. The terms come back as lists of
# pairs, one list for each term, for tap_any.
proc product_terms {bits values depth} {
    masks_begin $bits
    set parts {}
    foreach net [nets_after $bits $depth] {
        set mask [net_mask $net]
        if {$mask eq "" || $mask == 0 || $mask == $::mask_full} {
            continue
        }
        foreach inverted {0 1} {
            set value [expr {$inverted ? $::mask_full ^ $mask : $mask}]
            # A product has one row of its own bits set, so any row with a 1
            # names its literals.
            set row 0
            while {(($value >> $row) & 1) == 0} {
                incr row
            }
            set product $::mask_full
            set literals {}
            set fits 1
            foreach bit $bits wanted $values {
                set leaf [leaf_mask $bit]
                if {[flip_leaf $value $bit] == $value} {
                    continue
                }
                set level [expr {($row >> [lsearch -exact $bits $bit]) & 1}]
                if {$level != $wanted} {
                    set fits 0
                }
                lappend literals [$bit getName]
                set product [expr {$product & ($level ? $leaf : $::mask_full ^ $leaf)}]
            }
            if {$fits && $product == $value && [llength $literals] > 1} {
                dict lappend parts [lsort $literals] $net $inverted
            }
        }
    }
    # The largest parts first, and of equals the one with the strongest
    # driver. A part whose drivers reach no farther than the weakest of its
    # bits saves no repeater, and one whose drivers reach no free spare cell
    # cannot be tapped, so both are left out.
    set order {}
    dict for {literals pairs} $parts {
        set reach 0
        set usable 0
        foreach {net inverted} $pairs {
            set reach [expr {max($reach, [reach_of [driver_inst $net]])}]
            if {[reaches_spare [driver_inst $net]]} {
                set usable 1
            }
        }
        if {!$usable} {
            continue
        }
        set bits_reach [::tcl::mathfunc::min {*}[lmap bit $bits {
            expr {[$bit getName] ni $literals ? [continue] : [driver_iterm $bit] eq "NULL" ? 0 : [reach_of [driver_inst $bit]]}}]]
        if {$reach > $bits_reach} {
            lappend order [list [llength $literals] $reach $literals $pairs]
        }
    }
    set left [lmap bit $bits {$bit getName}]
    set terms {}
    foreach part [lsort -decreasing -integer -index 0 [lsort -decreasing -real -index 1 $order]] {
        lassign $part size reach literals pairs
        if {[llength [lmap literal $literals {expr {$literal in $left ? $literal : [continue]}}]] == $size} {
            lappend terms $pairs
            set left [lmap literal $left {expr {$literal in $literals ? [continue] : $literal}}]
        }
    }
    foreach bit $bits value $values {
        if {[$bit getName] in $left} {
            lappend terms [list $bit [expr {1 - $value}]]
        }
    }
    return $terms
}

# A product of terms on two-input spare gates: a nor2 of complements where
# the product is wanted, a nand2 where its complement is. Terms of the
# frozen netlist are tapped in whichever polarity a gate needs, so new nets
# go last among the terms, where the gates take them as they are.
proc product_plan {count role near {first 0} {positive 1}} {
    if {$count == 1} {
        return [list term $first $positive]
    }
    set half [expr {$count / 2}]
    set master [expr {$positive ? "nor2_1" : "nand2_1"}]
    set gate [spare_cell "$role [expr {$positive ? {and} : {nand}}] $first" $master $near]
    return [list gate $gate [product_plan $half $role $near $first [expr {1 - $positive}]] \
        [product_plan [expr {$count - $half}] $role $near [expr {$first + $half}] [expr {1 - $positive}]]]
}
# Whether each term of a product of count terms is taken as it is (1) or
# as its complement (0), in the order of the plan's terms
proc product_polarities {count {positive 1}} {
    if {$count == 1} {
        return [list $positive]
    }
    set half [expr {$count / 2}]
    return [concat [product_polarities $half [expr {1 - $positive}]] \
        [product_polarities [expr {$count - $half}] [expr {1 - $positive}]]]
}
# The terms in the order that needs the fewest inverters: a term whose
# polarity a net or an inverter on it already holds goes where that
# polarity is taken, and new nets go where they are taken as they are.
proc term_holds {pairs positive} {
    foreach {net inverted} $pairs {
        if {$inverted != $positive} {
            return 1
        }
        set driver [driver_iterm $net]
        if {$driver ne "NULL" && [regexp {^spare_} [[$driver getInst] getName]]} {
            continue
        }
        if {$driver ne "NULL" && [regexp {__(inv|clkinv)_\d+$} [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {__(inv|clkinv)_\d+$} [[[$iterm getInst] getMaster] getName]]} {
                return 1
            }
        }
    }
    return 0
}
proc product_order {terms} {
    set polarities [product_polarities [llength $terms]]
    set order [lrepeat [llength $terms] ""]
    set left [lsearch -all [lrepeat [llength $terms] x] x]
    # Complement places first, each to a term that holds its complement,
    # and of those first the terms that hold nothing else
    foreach want {0 1} {
        foreach position [lsearch -all $polarities $want] {
            set chosen ""
            foreach index $left {
                set term [lindex $terms $index]
                if {[term_holds $term $want] && ($chosen eq "" || ![term_holds $term [expr {1 - $want}]])} {
                    set chosen $index
                }
            }
            if {$chosen ne ""} {
                lset order $position [lindex $terms $chosen]
                set left [lsearch -all -inline -exact -not $left $chosen]
            }
        }
    }
    foreach position [lsearch -all -exact $order ""] index $left {
        lset order $position [lindex $terms $index]
    }
    return $order
}
proc product_wire {plan terms role} {
    if {[lindex $plan 0] eq "term"} {
        lassign $plan kind index positive
        set pairs [lindex $terms $index]
        if {!$positive} {
            set pairs [concat {*}[lmap {net inverted} $pairs {list $net [expr {1 - $inverted}]}]]
        }
        return $pairs
    }
    lassign $plan kind gate left right
    connect $gate A [tap_any [product_wire $left $terms ${role}_a] $gate ${role}_a]
    connect $gate B [tap_any [product_wire $right $terms ${role}_b] $gate ${role}_b]
    connect $gate Y [set net [change_net $role]]
    return [list $net 0]
}

# Signatures
# Where a cone has too many leaves for a truth table, each register and
# port gets a random word of 1,024 bits, the same for every net in one
# session, and a net's signature is its value on those words. Nets of equal
# signatures are taken as equal, which the equivalence check of the changed
# layout then proves.
proc signatures_begin {} {
    expr {srand(1)}
    set ::mask_random 1
    set ::mask_full [expr {(1 << 1024) - 1}]
    set ::mask_leaves [dict create]
    set ::mask_memo [dict create]
}
proc random_mask {} {
    set mask 0
    for {set word 0} {$word < 32} {incr word} {
        set mask [expr {($mask << 32) | int(rand() * 4294967296.0)}]
    }
    return $mask
}
# The signature of a value given as pairs, from its first pair
proc pair_mask {pairs} {
    lassign $pairs net inverted
    set mask [net_mask $net]
    return [expr {$inverted ? $::mask_full ^ $mask : $mask}]
}
# Inner nets of the cones of the given nets, up to depth gates back
proc nets_before {nets depth} {
    set found {}
    set seen [dict create]
    set front $nets
    for {set level 0} {$level <= $depth && [llength $front] > 0} {incr level} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            set driver [combinational_driver $net]
            if {$driver eq "NULL"} {
                continue
            }
            lappend found $net
            lappend next {*}[input_nets [$driver getInst]]
        }
        set front $next
    }
    return $found
}

# Select of a register's data: the nets S of the data's cone with the data
# equal to the leaf data where S is 1 and free of it where S is 0, as pairs
# of a net and its polarity. With the register's own output as data, S is
# its hold enable.
proc data_select {register data} {
    set d_net [pin_net $register D]
    lassign [cone $d_net] leaves inner
    set data_leaf ""
    foreach leaf $leaves {
        if {[source_net $leaf] eq [source_net $data]} {
            set data_leaf $leaf
        }
    }
    if {$data_leaf eq ""} {
        fail "[$data getName] is no leaf of the data of [$register getName]"
    }
    masks_begin $leaves
    set d_mask [net_mask $d_net]
    set data_mask [leaf_mask $data_leaf]
    set free_of_data [expr {$d_mask ^ [flip_leaf $d_mask $data_leaf]}]
    set found {}
    foreach net $inner {
        if {$net eq $d_net} {
            continue
        }
        set mask [net_mask $net]
        foreach polarity {0 1} {
            set select [expr {$polarity ? $::mask_full ^ $mask : $mask}]
            if {$select == 0 || $select == $::mask_full || $select != [flip_leaf $select $data_leaf]} {
                continue
            }
            if {(($d_mask ^ $data_mask) & $select) == 0 && ($free_of_data & ($::mask_full ^ $select)) == 0} {
                lappend found $net $polarity
            }
        }
    }
    if {[llength $found] == 0} {
        fail "no select of [$data getName] found in the data of [$register getName]"
    }
    return $found
}

# Load enable of a register that keeps its value unless loaded: the select
# of a leaf that it takes where its own value is not taken
proc load_enable {register} {
    set own [pin_net $register Q]
    set found {}
    foreach {net polarity} [data_select $register $own] {
        lappend found $net [expr {1 - $polarity}]
    }
    return $found
}

# Enable of the clock gate that clocks a register
proc clock_gate_enable {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            break
        }
        set gate [$driver getInst]
        if {[$gate findITerm GATE] ne "NULL"} {
            return [pin_net $gate GATE]
        }
        set upstream [$gate findITerm A]
        if {$upstream eq "NULL"} {
            break
        }
        set net [$upstream getNet]
    }
    fail "no clock gate drives [$inst getName]"
}

# Clock of a flop's leaf: the port behind its buffers, or the gate that
# drives it
proc behind_clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match *dlclkp* $master]} {
            return 1
        }
        set upstream [[$driver getInst] findITerm A]
        if {$upstream eq "NULL"} {
            return 0
        }
        set net [$upstream getNet]
    }
    return 0
}

# Spare cells
# A cell is taken from the nearest group that has one of its master free.
# A flop must be on a leaf of the named clock that no clock gate drives, so
# that it sees every cycle.
set spare_used [dict create]
set change_rows {}
proc center {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
proc point_between {from to fraction} {
    lassign [center $from] x0 y0
    lassign [center $to] x1 y1
    return [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
}
# near: instances whose centre the cell should be nearest to, or -at a point
proc spare_cell {role master near args} {
    set clock [expr {[dict exists $args -clock] ? [dict get $args -clock] : ""}]
    if {[dict exists $args -at]} {
        lassign [dict get $args -at] x y
    } else {
        lassign [center $near] x y
    }
    set best NULL
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^spare_[gt]\d+_} $name] || [dict exists $::spare_used $name]
            || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__$master"} {
            continue
        }
        if {$clock ne "" && ([clock_port $inst] ne $clock || [behind_clock_gate $inst])} {
            continue
        }
        lassign [center [list $inst]] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        fail "no free spare $master for $role"
    }
    dict set ::spare_used [$best getName] $role
    lassign [center [list $best]] cx cy
    lappend ::change_rows [list $role [$best getName] $master \
        [format "%.1f %.1f" [microns [expr {round($cx)}]] [microns [expr {round($cy)}]]] \
        [format "%.0f" [microns [expr {round($best_distance)}]]]]
    return $best
}

# Cells that work together, such as a register bit and its load, from one
# full group, the nearest that has them all free: pairs of a role and a
# master in, the cells out in the same order
proc spare_cells {roles near args} {
    set clock [expr {[dict exists $args -clock] ? [dict get $args -clock] : ""}]
    lassign [center $near] x y
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp {^(spare_g\d+)_} $name -> group] && ![dict exists $::spare_used $name]} {
            dict lappend groups $group $inst
        }
    }
    set best ""
    dict for {group insts} $groups {
        set free $insts
        set taken {}
        foreach {role master} $roles {
            set found ""
            foreach inst $free {
                if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__$master"} {
                    continue
                }
                if {[string match df* $master] && $clock ne ""
                    && ([clock_port $inst] ne $clock || [behind_clock_gate $inst])} {
                    continue
                }
                set found $inst
                break
            }
            if {$found eq ""} {
                break
            }
            lappend taken $found
            set free [lsearch -all -inline -exact -not $free $found]
        }
        if {[llength $taken] != [llength $roles] / 2} {
            continue
        }
        lassign [center $taken] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $taken
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        fail "no group has [join [lmap {role master} $roles {set master}] {, }] free for [lindex $roles 0]"
    }
    foreach {role master} $roles inst $best {
        dict set ::spare_used [$inst getName] $role
        lassign [center [list $inst]] cx cy
        lappend ::change_rows [list $role [$inst getName] $master \
            [format "%.1f %.1f" [microns [expr {round($cx)}]] [microns [expr {round($cy)}]]] \
            [format "%.0f" [microns [expr {round(abs($cx - $x) + abs($cy - $y))}]]]]
    }
    return $best
}

# Copies of a net
# Nets that carry the same value, behind buffers, delay cells or pairs of
# inverters. A change connects a reset to the copy that lies nearest to its
# cell, and a tap starts from whichever copy gives the shortest chain, so
# that a long new branch does not load a driver that was sized without it.
proc same_value_nets {net {depth 0}} {
    set found [list $net]
    if {$depth > 16} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$} $master]} {
            set out [output_net_or_null $inst]
            if {$out ne "NULL"} {
                lappend found {*}[same_value_nets $out [expr {$depth + 1}]]
            }
        } elseif {[regexp {__(inv|clkinv)_\d+$} $master]} {
            set out [output_net_or_null $inst]
            if {$out eq "NULL"} {
                continue
            }
            foreach second [$out getITerms] {
                set next [$second getInst]
                if {[$second isInputSignal] && [regexp {__(inv|clkinv)_\d+$} [[$next getMaster] getName]]} {
                    set out2 [output_net_or_null $next]
                    if {$out2 ne "NULL"} {
                        lappend found {*}[same_value_nets $out2 [expr {$depth + 1}]]
                    }
                }
            }
        }
    }
    return $found
}
proc output_net_or_null {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc distance {a b} {
    lassign [center $a] xa ya
    lassign [center $b] xb yb
    return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}
# The copy whose driver lies nearest to the cell, among all copies of the
# net's source
proc source_net {net} {
    for {set depth 0} {$depth < 24} {incr depth} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {__(inv|clkinv)_\d+$} $master]} {
            set upstream [driver_iterm [[$inst findITerm A] getNet]]
            if {$upstream eq "NULL" || ![regexp {__(inv|clkinv)_\d+$} [[[$upstream getInst] getMaster] getName]]} {
                return $net
            }
            set net [[[$upstream getInst] findITerm A] getNet]
        } else {
            return $net
        }
    }
    return $net
}
proc nearest_copy {net inst} {
    set best NULL
    set best_distance 0
    foreach copy [same_value_nets [source_net $net]] {
        set driver [driver_iterm $copy]
        if {$driver eq "NULL" || [[$driver getInst] getName] eq [$inst getName]} {
            continue
        }
        set length [distance [list [$driver getInst]] [list $inst]]
        if {$best eq "NULL" || $length < $best_distance} {
            set best $copy
            set best_distance $length
        }
    }
    return $best
}
# Repeaters on a long new branch
# Spare repeaters take the wire to the cell in steps: each step goes to a
# free repeater within the reach of the step's driver, and the chain keeps
# an even count of inverting stages. Every group has two buf_6 for this and
# every tap group one; an inv_2, or a NAND or NOR gate with its inputs
# joined, serves where they are taken, with less reach.
# A reach is the straight distance over which a driver holds the stage's
# share of the slew limit at the slow corner: the load at which its table
# gives 0.66 ns, less a buf_6 input of 4.6 fF at the far end, at 0.24 fF for
# each micron of routed wire at the usual spacing and with routed wire a
# fifth longer than straight (plan, Spare cells).
proc reach_for {load} {
    return [dbu [expr {max(($load - 4.6) / 0.24 / 1.2, 20.0)}]]
}
set repeater_reach [dict create]
foreach {master load} {buf_6 213.9 inv_2 91.2 nand2_1 40.8 nor2_1 21.7} {
    dict set repeater_reach $master [reach_for $load]
}
# The buf_6's table allows 727 um, but the wire's resistance slows the far
# end, which the table leaves out: on the layout with the queue of 136
# entries a buf_6 step of 446 um came out at 0.671 ns once routed.
dict set repeater_reach buf_6 [dbu 400]
proc inverting {master} {
    return [expr {![string match buf_* $master]}]
}
# A driver of the frozen netlist was sized without the change. It reaches
# as far as its load at 0.66 ns leaves after its present wire and pins.
# The loads (fF, by size) are those of the weakest common cell of each
# kind: registers with reset (dfrtp, sdfrtp) and without, the gates that a
# change may tap (buffers, inverters, AND, OR, NAND2, muxes), and the rest
# (NOR, AOI, OAI and other complex gates). A spare flop reaches as a
# register of its size does. The stage's own slew check below catches a
# tap that this reads too far.
set frozen_load [dict create \
    register_reset {1 48 2 87 4 145} \
    register {1 44 2 83 4 145} \
    gate {1 35 2 78 4 142 6 210 8 265} \
    complex {1 18 2 32 4 55}]
proc frozen_budget {master} {
    set kind complex
    if {[regexp {^s?dfrtp} $master]} {
        set kind register_reset
    } elseif {[regexp {^(s?e?df|dl)} $master]} {
        set kind register
    } elseif {[regexp {^(buf|bufbuf|clkbuf|inv|clkinv|and\d\w*|or\d\w*|nand2b?|mux2|mux4|dly\w+|clkdlybuf\w*)_\d+$} $master]} {
        set kind gate
    }
    set size 1
    regexp {_(\d+)$} $master -> size
    set table [dict get $::frozen_load $kind]
    set load [lindex $table 1]
    foreach {step step_load} $table {
        if {$step <= $size} {
            set load $step_load
        }
    }
    return $load
}
proc repeater_candidates {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp {^spare_[gt]\d+_} $name] && ![dict exists $::spare_used $name]} {
            set master [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
            if {[dict exists $::repeater_reach $master]} {
                lappend found $inst $master
            }
        }
    }
    return $found
}
proc reach_of {inst} {
    set master [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
    if {[regexp {^spare_[gt]\d+_} [$inst getName]] && [dict exists $::repeater_reach $master]} {
        return [dict get $::repeater_reach $master]
    }
    set net [output_net $inst]
    set wire [$net getWire]
    set length [expr {$wire ne "NULL" ? [microns [$wire getLength]] : 0}]
    return [reach_for [expr {[frozen_budget $master] - 0.24 * $length - 2.0 * [llength [$net getITerms]]}]]
}
proc cost_less {a b} {
    foreach x $a y $b {
        if {$x < $y} {
            return 1
        }
        if {$x > $y} {
            return 0
        }
    }
    return 0
}
proc repeated {net inst role} {
    return [repeated_from [list $net 0] $inst $role]
}

# starts: nets that carry the value, each with 1 where it is inverted
proc repeated_from {starts inst role} {
    # Chains with an even count of inverting stages in all, the fewest
    # stages first, then the shortest longest step, then the least wire: a
    # search over the free cells and the parity so far
    set nodes {}
    set masters {}
    set start_nets {}
    set open {}
    set cost [dict create]
    foreach {net inverted} $starts {
        set state [list [llength $nodes] $inverted]
        lappend nodes [[driver_iterm $net] getInst]
        lappend masters ""
        lappend start_nets $net
        dict set cost $state [list 0 0 0]
        lappend open $state
    }
    set first_free [llength $nodes]
    foreach {candidate master} [repeater_candidates] {
        lappend nodes $candidate
        lappend masters $master
    }
    set centers [lmap node $nodes {center [list $node]}]
    lassign [center [list $inst]] tx ty
    set reaches [lmap node $nodes {reach_of $node}]
    set bucket [dbu 25]
    set previous [dict create]
    set goal ""
    while {[llength $open] > 0} {
        # Cheapest open state
        set best_index 0
        set best_cost [dict get $cost [lindex $open 0]]
        for {set k 1} {$k < [llength $open]} {incr k} {
            set c [dict get $cost [lindex $open $k]]
            if {[cost_less $c $best_cost]} {
                set best_index $k
                set best_cost $c
            }
        }
        set state [lindex $open $best_index]
        set open [lreplace $open $best_index $best_index]
        lassign $state node parity
        lassign [lindex $centers $node] x y
        set reach [lindex $reaches $node]
        if {$parity == 0 && abs($x - $tx) + abs($y - $ty) <= $reach} {
            # The last step counts in the longest
            set last [expr {int(ceil(double(abs($x - $tx) + abs($y - $ty)) / $bucket))}]
            set finished [list [lindex $best_cost 0] [expr {max([lindex $best_cost 1], $last)}] [lindex $best_cost 2]]
            if {$goal eq "" || [cost_less $finished $goal_cost]} {
                set goal $state
                set goal_cost $finished
            }
            continue
        }
        if {$goal ne "" && [lindex $best_cost 0] > [lindex $goal_cost 0]} {
            break
        }
        lassign $best_cost stages longest length
        for {set next $first_free} {$next < [llength $nodes]} {incr next} {
            lassign [lindex $centers $next] nx ny
            set step [expr {abs($x - $nx) + abs($y - $ny)}]
            if {$step > $reach} {
                continue
            }
            set next_state [list $next [expr {[inverting [lindex $masters $next]] ? 1 - $parity : $parity}]]
            set next_cost [list [expr {$stages + 1}] [expr {max($longest, int(ceil(double($step) / $bucket)))}] \
                [expr {$length + $step}]]
            if {[dict exists $cost $next_state] && ![cost_less $next_cost [dict get $cost $next_state]]} {
                continue
            }
            # A cell serves once in a chain
            set used 0
            set walk $state
            while {1} {
                if {[lindex $walk 0] == $next} {
                    set used 1
                    break
                }
                if {![dict exists $previous $walk]} {
                    break
                }
                set walk [dict get $previous $walk]
            }
            if {$used} {
                continue
            }
            dict set cost $next_state $next_cost
            dict set previous $next_state $state
            if {$next_state ni $open} {
                lappend open $next_state
            }
        }
    }
    if {$goal eq ""} {
        fail "no chain of spare repeaters reaches [$inst getName] from [[lindex $nodes 0] getName] for $role"
    }
    set chain {}
    for {set walk $goal} {[dict exists $previous $walk]} {set walk [dict get $previous $walk]} {
        set chain [linsert $chain 0 [lindex $walk 0]]
    }
    set net [lindex $start_nets [lindex $walk 0]]
    set current [lindex $nodes [lindex $walk 0]]

    set stage 0
    foreach index $chain {
        incr stage
        set repeater [lindex $nodes $index]
        set master [lindex $masters $index]
        dict set ::spare_used [$repeater getName] "$role repeater $stage"
        lassign [lindex $centers $index] cx cy
        lappend ::change_rows [list "$role repeater $stage" [$repeater getName] $master \
            [format "%.1f %.1f" [microns [expr {round($cx)}]] [microns [expr {round($cy)}]]] \
            [format "%.0f" [microns [expr {round([distance [list $current] [list $repeater]])}]]]]
        connect $repeater A $net
        if {[string match n* $master]} {
            connect $repeater B $net
        }
        set output [expr {[inverting $master] ? "Y" : "X"}]
        connect $repeater $output [set net [change_net ${role}_repeated_$stage]]
        set current $repeater
    }
    return $net
}

# A tap into the frozen netlist
# Any copy of the value may start the chain, or the output of an inverter
# on a copy, so that a weak or heavily loaded driver is taken at a stronger
# gate on its way, or the input of an inverter that drives a copy. A tap
# of the complement (inverted 1) takes the same starts with the opposite
# parity.
proc tap {net inst role {inverted 0}} {
    return [tap_any [list $net $inverted] $inst $role]
}
# The same from several nets of one value, as pairs of a net and 1 where
# it carries the complement
proc tap_any {pairs inst role} {
    # Nets of the value, and nets of its complement beside its inverters
    set values {}
    foreach {given inverted} $pairs {
        set copies [same_value_nets [source_net $given]]
        lappend values $copies $inverted
        foreach copy $copies {
            set driver [driver_iterm $copy]
            if {$driver ne "NULL" && [regexp {__(inv|clkinv)_\d+$} [[[$driver getInst] getMaster] getName]]} {
                lappend values [same_value_nets [source_net [[[$driver getInst] findITerm A] getNet]]] \
                    [expr {1 - $inverted}]
            }
            foreach iterm [$copy getITerms] {
                set load [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {__(inv|clkinv)_\d+$} [[$load getMaster] getName]]
                    && [output_net_or_null $load] ne "NULL"} {
                    lappend values [same_value_nets [output_net_or_null $load]] [expr {1 - $inverted}]
                }
            }
        }
    }
    set starts [dict create]
    foreach {nets inverted} $values {
        foreach net $nets {
            set driver [driver_iterm $net]
            if {$driver ne "NULL" && [[$driver getInst] getName] ne [$inst getName] && ![dict exists $starts $net]} {
                dict set starts $net $inverted
            }
        }
    }
    if {[dict size $starts] == 0} {
        fail "no copy of [[lindex $pairs 0] getName] to tap for $role"
    }
    return [repeated_from $starts $inst $role]
}

# A term ORed into a register's data
# The term, the product of two nets, goes in at the register's D pin, or
# at an input of the gate before it that forces that gate's output to 1 and
# that drives the register alone. Of these the net whose driver reaches
# farthest is taken, so that a weak gate beside the flop need not drive the
# wire to a group. An a21oi takes the two factors and the net, with an
# inverter after it where a 1 forces, or a complement of the net before it
# where a 0 forces.
proc truth_masks {count} {
    set rows [expr {1 << $count}]
    set masks {}
    for {set k 0} {$k < $count} {incr k} {
        set step [expr {1 << $k}]
        set mask [expr {((1 << $step) - 1) << $step}]
        for {set size [expr {2 * $step}]} {$size < $rows} {set size [expr {2 * $size}]} {
            set mask [expr {$mask | ($mask << $size)}]
        }
        lappend masks $mask
    }
    return [list [expr {(1 << $rows) - 1}] $masks]
}
proc forcing_inputs {inst {output 1}} {
    set expression ""
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set expression [cell_function [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
        } elseif {[$iterm isInputSignal]} {
            lappend pins [[$iterm getMTerm] getName]
        }
    }
    if {$expression eq ""} {
        return {}
    }
    lassign [truth_masks [llength $pins]] full masks
    set found {}
    foreach pin $pins {
        foreach value {1 0} {
            set inputs [dict create]
            foreach other $pins mask $masks {
                dict set inputs $other $mask
            }
            dict set inputs $pin [expr {$value ? $full : 0}]
            if {[expr "($expression) & \$full"] == ($output ? $full : 0)} {
                lappend found $pin $value
            }
        }
    }
    return $found
}
proc or_into_plan {register role} {
    set d_net [pin_net $register D]
    set candidates [list $d_net $register D 1]
    # A forcing input of a gate that drives the register alone, and so on
    # back through gates that drive one pin alone
    set front [list $d_net 1]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach {net wanted} $front {
            set driver [combinational_driver $net]
            if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
                continue
            }
            set gate [$driver getInst]
            foreach {pin value} [forcing_inputs $gate $wanted] {
                set input [pin_net $gate $pin]
                if {[driver_iterm $input] ne "NULL"} {
                    lappend candidates $input $gate $pin $value
                    lappend next $input $value
                }
            }
        }
        set front $next
    }
    set best ""
    foreach {net inst pin value} $candidates {
        set reach [reach_of [driver_inst $net]]
        if {$best eq "" || $reach > $best_reach} {
            set best [list $net $inst $pin $value]
            set best_reach $reach
        }
    }
    lassign $best net inst pin value
    set plan [dict create net $net inst $inst pin $pin value $value]
    dict set plan gate [spare_cell $role a21oi_1 [list $inst]]
    if {$value} {
        dict set plan inverter [spare_cell "$role out" inv_2 [list $inst]]
    }
    return $plan
}
# The factors come as pairs of a net and 1 where it carries the complement.
proc or_into_wire {plan first second role} {
    set gate [dict get $plan gate]
    connect $gate A1 [tap_any $first $gate ${role}_a]
    connect $gate A2 [tap_any $second $gate ${role}_b]
    if {[dict get $plan value]} {
        connect $gate B1 [tap [dict get $plan net] $gate ${role}_old]
        connect $gate Y [set net [change_net ${role}_n]]
        set inverter [dict get $plan inverter]
        connect $inverter A $net
        connect $inverter Y [set net [change_net $role]]
    } else {
        connect $gate B1 [tap [dict get $plan net] $gate ${role}_old 1]
        connect $gate Y [set net [change_net $role]]
    }
    connect [dict get $plan inst] [dict get $plan pin] $net
}

# Wiring
# Spare cells and tie nets are kept from optimization, which also bars
# their edits, so the flag is lifted for the edit and set again after.
set touched_nets [dict create]
proc touch {net} {
    dict set ::touched_nets [$net getName] 1
}
proc change_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        fail "net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    touch $net
    return $net
}
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] has no pin $pin"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
        touch $old
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
    touch $net
}
# A group's high tie, from its tie cell
proc tie_high {inst} {
    regexp {^(spare_[gt]\d+)_} [$inst getName] -> prefix
    set tie [[ord::get_db_block] findInst ${prefix}_conb_0]
    if {$tie eq "NULL"} {
        fail "no tie cell in $prefix"
    }
    set iterm [$tie findITerm HI]
    if {[$iterm getNet] eq "NULL"} {
        connect $tie HI [change_net ${prefix}_tie_high]
        dict set ::spare_used [$tie getName] "high tie"
    }
    return [$iterm getNet]
}
# The loads of a net move to another, all but the scan inputs, which keep
# the chain as it was
proc move_loads {from to} {
    foreach iterm [$from getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            connect [$iterm getInst] [[$iterm getMTerm] getName] $to
        }
    }
}

source $change_file

# Routing
# Only the touched nets lose their wires. Global routing starts from the
# routed database, and the detailed router routes what has no wires.
global_route -start_incremental
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# A tap group's tie net keeps only its tie cell once the buf_6 is taken. Its
# old guides go, or the antenna check counts it as a net left unrouted.
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        $net clearGuides
    }
}

# Neighbours that the detailed router may move: nets with wire in a gcell
# that a new global route passes, the bound of the change's reroutes besides
# its own nets
set gcell_map [dict create]
set gcell_size 0
foreach name [dict keys $touched_nets] {
    foreach guide [[$block findNet $name] getGuides] {
        set box [$guide getBox]
        if {$gcell_size == 0} {
            set gcell_size [expr {min([$box dx], [$box dy])}]
        }
        for {set x [expr {[$box xMin] / $gcell_size}]} {$x <= ([$box xMax] - 1) / $gcell_size} {incr x} {
            for {set y [expr {[$box yMin] / $gcell_size}]} {$y <= ([$box yMax] - 1) / $gcell_size} {incr y} {
                dict set gcell_map "$x $y" 1
            }
        }
    }
}
set neighbour_bound 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched_nets [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        set x [expr {([$shape xMin] + [$shape xMax]) / 2 / $gcell_size}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2 / $gcell_size}]
        if {[dict exists $gcell_map "$x $y"]} {
            incr neighbour_bound
            break
        }
    }
}
puts "change: [dict size $touched_nets] nets of the change, [dict size $gcell_map] gcells on their routes, $neighbour_bound other nets with wire there"

detailed_route -output_drc $reports_dir/${output}_drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}[detailed_route_options]
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas $kit_diode_cell -ratio_margin 30 -jumper_only
    detailed_route -output_drc $reports_dir/${output}_drc.rpt \
        -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}[detailed_route_options]
}
global_connect

# What changed
# Every cell keeps its master and place. The nets whose pins changed are the
# change's own; any other net with new wires is counted too.
set cells_changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne $state} {
        incr cells_changed
        puts "change: cell $name differs"
    }
}
if {[llength [$block getInsts]] != [dict size $instances_before]} {
    incr cells_changed
    puts "change: [llength [$block getInsts]] cells where [dict size $instances_before] were"
}
set pins_changed 0
set rerouted 0
set neighbours {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        incr pins_changed
        incr rerouted
    } elseif {[dict get $wires_before $name] ne [wire_state $net]} {
        incr rerouted
        lappend neighbours $name
    }
}
puts "change: [llength $neighbours] nets besides the change's own have new wires"

# Mapping table
set table [open $reports_dir/${output}_map.txt w]
puts $table [format "%-22s %-24s %-8s %-16s %s" role cell master "place (um)" "distance (um)"]
foreach row $change_rows {
    puts $table [format "%-22s %-24s %-8s %-16s %s" {*}$row]
}
puts $table ""
puts $table "connections"
foreach name [lsort [dict keys $spare_used]] {
    set inst [$block findInst $name]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
    puts $table "$name ([dict get $spare_used $name]): [join $pins {, }]"
}
close $table
puts [exec cat $reports_dir/${output}_map.txt]

# Spare groups after the change
# The cells taken keep their masters and places; the rest stay whole.
set spare_problems 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_[gt]\d+)_} $name -> prefix] || [dict exists $spare_used $name]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && ($net eq "NULL" || [$net getName] ne "${prefix}_tie")} {
            puts "change: $name/[[$iterm getMTerm] getName] left its tie net"
            incr spare_problems
        }
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1 && [[$iterm getMTerm] getName] ne "LO"} {
            puts "change: unused spare $name drives [$net getName]"
            incr spare_problems
        }
    }
}

save_stage $output

# Reports
set rules_dir [file join $env(PDK_ROOT) sky130A libs.tech openlane]
foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $results_dir/${output}_$corner.spef
}
foreach corner {slow fast} {
    read_corner_spef $corner $results_dir/${output}_$corner.spef
}
read_modes $modes

# Slew of the change's own nets
# At the usual spacing the stage's extraction reads these nets' slew close
# to sign-off's, so they are held to CHANGE_SLEW_SHARE of the SDC's limit
# (run record Spare cells by reach).
set slew_limit ""
foreach line [split [read [set file [open [dict get $modes func]]]] "\n"] {
    regexp {^\s*set_max_transition\s+(\S+)\s+\[current_design\]} $line -> slew_limit
}
close $file
if {$slew_limit eq ""} {
    puts "ERROR: the functional SDC sets no design-wide slew limit"
    exit 1
}
set slew_limit [expr {[env_or CHANGE_SLEW_SHARE 1.0] * $slew_limit}]
set slew_over 0
set slew_report [open $reports_dir/${output}_slew.txt w]
puts $slew_report [format "%-36s %-30s %8s" net pin "slew (ns)"]
foreach name [lsort [dict keys $touched_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts $slew_report [format "%-36s %-30s %8.3f" $name $worst_pin $worst]
    if {$worst > $slew_limit} {
        incr slew_over
    }
}
close $slew_report
puts [format "change: %d of the change's nets over %.3f ns of slew" $slew_over $slew_limit]

set file [open $reports_dir/${output}_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set antenna_count [check_antennas]
report_slack $output
set report [open $reports_dir/$output.txt a]
puts $report "spare_cells_used [dict size $spare_used]"
puts $report "cells_changed $cells_changed"
puts $report "nets_with_new_pins $pins_changed"
puts $report "nets_rerouted $rerouted"
puts $report "nets_rerouted_bound [expr {[dict size $touched_nets] + $neighbour_bound}]"
puts $report "drc_violations $drc_count"
puts $report "antenna_violations $antenna_count"
puts $report "nets_over_slew_share $slew_over"
close $report
if {$cells_changed > 0 || $spare_problems > 0 || $drc_count > 0 || $antenna_count > 0 || $slew_over > 0} {
    puts "ERROR: the change moved, added or resized $cells_changed cells, left $spare_problems spare faults,\
        $drc_count rule and $antenna_count antenna violations, and $slew_over nets over its slew share"
    exit 1
}
