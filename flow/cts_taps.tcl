# Clock taps: latency, balancing cells and the distribution's keep

proc place_of {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    return [list $x $y]
}

# A net of the distribution is named after its driver, never the same:
# sign-off's timer left nets unannotated that bore their driver's name.
proc distribution_net {name} {
    return [regsub {^clk(dist|tap|pad)_} $name {clknet_\1_}]
}

# Each tap's latency is the latest clock arrival at the registers and SRAM
# clock pins below it, at the slow corner on the wires as last estimated.
# Taps that come early get clkbuf_2 cells behind them, 0.15 to 0.17 ns
# each, towards the latest tap of their clock, and a tap that ends over it
# by more than half a cell loses one. A pad count from the 0.18 ns that a
# pad can reach keeps the early rounds from passing the target.
set ::pad_master [[ord::get_db] findMaster [regsub {clkbuf_\d+$} $kit_cts_root {}]clkbuf_2]
set ::through {__(clkbuf|clkinv|buf|inv|dlclkp|sdlclkp)_\d+$}
set ::pads 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clkpad_(\d+)$} [$inst getName] -> number]} {
        set ::pads [expr {max($::pads, $number)}]
    }
}

proc tap_output {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {dlclkp} $master]} {
        return [$inst findITerm GCLK]
    }
    return [$inst findITerm [expr {[regexp {clkinv} $master] ? "Y" : "X"}]]
}

proc tap_latency {tap} {
    set block [ord::get_db_block]
    set latest 0.0
    set nets [list [[tap_output [$block findInst $tap]] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp $::through [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {![string match spare_* [$inst getName]]} {
                set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
                if {[regexp {\^\)\s+r\s+[-\d.]+:([-\d.]+)} $text -> arrival] && $arrival > $latest} {
                    set latest $arrival
                }
            }
        }
    }
    return $latest
}

proc tap_latencies {taps} {
    set latency {}
    foreach tap $taps {
        dict set latency $tap [tap_latency $tap]
    }
    return $latency
}

# Pads go between a tap and its leaves, so that the run that feeds the
# tap, which other taps share, keeps its load. Pads placed ahead of the
# taps lengthened those runs when legalized away from them, and every tap
# on the run came later, 0.17 ns over two rounds on the routed layout.
proc add_pad {tap} {
    set block [ord::get_db_block]
    set inst [$block findInst $tap]
    set output [tap_output $inst]
    set leaves [$output getNet]
    $inst setDoNotTouch 0
    $leaves setDoNotTouch 0
    lassign [place_of $output] x y
    set name clkpad_[incr ::pads]
    set pad [odb::dbInst_create $block $::pad_master $name]
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    set net [odb::dbNet_create $block [distribution_net $name]]
    $net setSigType CLOCK
    $output disconnect
    $output connect $net
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $leaves
    return $pad
}

proc remove_pad {tap} {
    set block [ord::get_db_block]
    set inst [$block findInst $tap]
    set output [tap_output $inst]
    set net [$output getNet]
    set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
    if {[llength $loads] != 1 || ![string match clkpad_* [[[lindex $loads 0] getInst] getName]]} {
        return 0
    }
    set pad [[lindex $loads 0] getInst]
    set leaves [[$pad findITerm X] getNet]
    foreach object [list $inst $pad $net $leaves] {
        $object setDoNotTouch 0
    }
    $output disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    $output connect $leaves
    return 1
}

# The balanced points: every tap that has no clock gate below it, and every
# clock gate, since the gates' own trees differ by their registers' count
# and spread. Spare flops are left out of the latency, as they join leaves
# after the tree and are clocked only after a change.
proc clock_taps {} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp {dlclkp} [[$inst getMaster] getName]]} {
            lappend taps $name
        } elseif {[regexp {^clktap_} $name] && ![gates_below $inst]} {
            lappend taps $name
        }
    }
    return $taps
}

proc gates_below {inst} {
    set nets [list [[tap_output $inst] getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[regexp {dlclkp} [[$load getMaster] getName]]} {
                return 1
            }
            if {[regexp $::through [[$load getMaster] getName]]} {
                lappend nets [[tap_output $load] getNet]
            }
        }
    }
    return 0
}

proc tap_clock {tap} {
    if {[regexp {^clktap_(.+)_\d+$} $tap -> clock]} {
        return $clock
    }
    set gate [[ord::get_db_block] findInst $tap]
    set net [[$gate findITerm CLK] getNet]
    while {[driver_iterm $net] ne "NULL"} {
        set net [[[[driver_iterm $net] getInst] findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Pads straight behind a tap
proc pad_count {tap} {
    set net [[tap_output [[ord::get_db_block] findInst $tap]] getNet]
    set count 0
    while {1} {
        set loads [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
        if {[llength $loads] != 1 || ![string match clkpad_* [[[lindex $loads 0] getInst] getName]]} {
            return $count
        }
        incr count
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
}

# Target of each clock
# The latest tap, less the pads that it could lose. On the extracted wires
# the latest taps were often ones that the tree stage had padded, being
# early on the placement estimate, and padding every other tap up to them
# took the clock 0.4 ns over the plan's bound.
proc tap_targets {latency {pad_delay 0.0}} {
    set target {}
    dict for {tap value} $latency {
        set clock [tap_clock $tap]
        set floor [expr {$value - $pad_delay * [pad_count $tap]}]
        if {![dict exists $target $clock] || $floor > [dict get $target $clock]} {
            dict set target $clock $floor
        }
    }
    return $target
}

proc report_taps {label latency target} {
    set spread {}
    dict for {tap value} $latency {
        dict lappend spread [tap_clock $tap] $value
    }
    dict for {clock values} $spread {
        puts [format "%s, %s taps at %.3f to %.3f ns, target %.3f ns" $label $clock \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [dict get $target $clock]]
    }
}

# One pass of pads towards the targets, with a pad's delay as last
# measured; returns each changed tap with the pads it gained or lost. A
# tap over its target by more than half a pad loses pads.
proc pad_taps {latency target pad_delay} {
    set changes {}
    dict for {tap value} $latency {
        set short [expr {[dict get $target [tap_clock $tap]] - $value}]
        set count [expr {int(round($short / $pad_delay))}]
        for {set k 0} {$k < $count} {incr k} {
            add_pad $tap
        }
        for {set k 0} {$k > $count && [remove_pad $tap]} {incr k -1} {
        }
        if {$count != 0} {
            dict set changes $tap $count
        }
    }
    return $changes
}

# A pad's delay from the last pass: the median gain of the taps that got
# pads, within 0.12 to 0.35 ns. Legalized apart, the pads of one tap add
# wire, and on the routed layout a pad took up to 0.2 ns.
proc pad_delay {before after changes previous} {
    set gains {}
    dict for {tap count} $changes {
        if {$count > 0} {
            lappend gains [expr {([dict get $after $tap] - [dict get $before $tap]) / $count}]
        }
    }
    if {[llength $gains] < 3} {
        return $previous
    }
    set median [lindex [lsort -real $gains] [expr {[llength $gains] / 2}]]
    return [expr {min(max($median, 0.12), 0.35)}]
}

# Rounds of padding against the target of each clock at the start, which
# stays the target. The first pass counts on 0.20 ns a pad, more than a pad
# takes, so that it stays under the target. The edit procedure makes one
# pass of pads, estimates or extracts the wires again and returns the
# changes.
proc balance_taps {taps rounds label edit} {
    set latency [tap_latencies $taps]
    set delay 0.20
    set target [tap_targets $latency $delay]
    for {set round 1} {1} {incr round} {
        report_taps "$label round $round" $latency $target
        if {$round > $rounds} {
            break
        }
        set changes [$edit $latency $target $delay]
        if {[dict size $changes] == 0} {
            break
        }
        set before $latency
        set latency [tap_latencies $taps]
        set delay [pad_delay $before $latency $changes $delay]
        puts [format "%s: a pad takes %.3f ns" $label $delay]
    }
}

# The distribution and its balancing cells stay as built: kept from
# optimization, and firm in placement.
proc keep_distribution {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clk(dist|tap|pad)_} [$inst getName]]} {
            $inst setDoNotTouch 1
            $inst setPlacementStatus FIRM
            [[$inst findITerm A] getNet] setDoNotTouch 1
            incr count
        }
    }
    return $count
}
