# Kit set-up for sky130_fd_sc_hd blocks (tclsh flow/kit/setup.tcl OUT_DIR SRAM...)

if {[llength $argv] < 1} {
    puts stderr "usage: tclsh flow/kit/setup.tcl OUT_DIR SRAM..."
    exit 2
}
set out [lindex $argv 0]
set macros [lrange $argv 1 end]
set here [file dirname [file normalize [info script]]]
if {![info exists env(PDK_ROOT)]} {
    puts stderr "kit: PDK_ROOT is not set"
    exit 2
}
set pdk [file join $env(PDK_ROOT) sky130A]
set cells [file join $pdk libs.ref sky130_fd_sc_hd]
set srams [file join $pdk libs.ref sky130_sram_macros]
set openlane [file join $pdk libs.tech openlane]
set prefix sky130_fd_sc_hd__

proc slurp {path} {
    set file [open $path r]
    set text [read $file]
    close $file
    return $text
}

proc spill {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}

proc need {path} {
    if {![file exists $path]} {
        puts stderr "kit: missing $path"
        exit 1
    }
    return $path
}

file mkdir $out [file join $out lib] [file join $out lef]

# Kit views
set corners {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
foreach {role corner} $corners {
    set lib($role) [need [file join $cells lib ${prefix}${corner}.lib]]
}
set tech_lef [need [file join $cells techlef ${prefix}nom.tlef]]
set cell_lefs [list [need [file join $cells lef sky130_fd_sc_hd.lef]] \
                    [need [file join $cells lef sky130_ef_sc_hd.lef]]]

# Cell LEF without gate area on the antenna diodes
# The cell LEF gives each antenna diode's pin a gate area as large as its
# diffusion. The router's antenna check then counts the diode as a gate too,
# and read a protected met4 net at 875 where sign-off, whose cell views have
# only the diffusion, read 3,268 against a limit of 3,130. The run-time copy
# drops the gate area of every antenna cell's pins.
set diode_gate_areas 0
set copied {}
set macro {}
foreach line [split [slurp [lindex $cell_lefs 0]] \n] {
    if {[regexp {^MACRO (\S+)} $line -> name]} {
        set macro [list $line]
    } elseif {$macro ne ""} {
        lappend macro $line
        if {$line eq "END $name"} {
            if {[lsearch -glob $macro "*CLASS CORE ANTENNACELL*"] >= 0} {
                set kept [lsearch -all -inline -not -regexp $macro {^\s*ANTENNAGATEAREA }]
                incr diode_gate_areas [expr {[llength $macro] - [llength $kept]}]
                set macro $kept
            }
            lappend copied {*}$macro
            set macro {}
        }
    } else {
        lappend copied $line
    }
}
if {$diode_gate_areas == 0 || $macro ne ""} {
    puts stderr "kit: no antenna cell with a gate area, or an unended macro, in [lindex $cell_lefs 0]"
    exit 1
}
set copy [file join $out lef [file tail [lindex $cell_lefs 0]]]
spill $copy [join $copied \n]
lset cell_lefs 0 $copy
puts "kit: cell LEF, gate area taken off $diode_gate_areas antenna cell pins"
set cell_gds [need [file join $cells gds sky130_fd_sc_hd.gds]]

# Every cell of the slow library
set names {}
foreach line [split [slurp $lib(slow)] \n] {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
        lappend names $name
    }
}
if {[llength $names] < 400} {
    puts stderr "kit: read only [llength $names] cells from $lib(slow)"
    exit 1
}

proc matching {names patterns} {
    set found {}
    foreach name $names {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $name
                break
            }
        }
    }
    return $found
}

# Don't-use for the whole flow
# The kit's own exclusion list names cells whose layouts break DRC in a block.
set excluded {}
foreach line [split [slurp [need [file join $openlane sky130_fd_sc_hd drc_exclude.cells]]] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend excluded $line }
}
# Drive-0 cells are the slowest of each family at the slow corner, and the
# lpflow cells need a second supply that a single-supply block does not have.
set odd [matching $names [list ${prefix}*_0 ${prefix}lpflow_* ${prefix}probe*_p_* ${prefix}macro_sparecell]]
set dont_use [lsort -unique [concat [matching $names $excluded] $odd]]

# Held back from synthesis only
# The clock tree, hold repair and the scan swap place these cells later, and
# the flow builds no latches or three-state drivers. Enable flops are held
# back too, because their scan twins (sedfxtp) cost about 0.4 ns a path at
# the slow corner against 0.18 ns for a plain flop and its mux. Clock gates
# stay free, since the RTL instantiates them behind a wrapper and synthesis
# infers none.
set reserved [matching $names [list ${prefix}clkbuf_* ${prefix}clkinv* ${prefix}clkdlybuf* \
    ${prefix}dlygate* ${prefix}dlymetal* ${prefix}sdf* ${prefix}sedf* ${prefix}edf* \
    ${prefix}dlx* ${prefix}dlr* ${prefix}ebufn_* ${prefix}einv*]]
set synth_dont_use {}
foreach name $reserved {
    if {$name ni $dont_use} { lappend synth_dont_use $name }
}

# Clock tree and hold repair
# clkbuf_1 is left out because its slew at the slow corner is too weak for a leaf net.
set cts_buffers {}
foreach size {2 4 8 16} { lappend cts_buffers ${prefix}clkbuf_$size }
set cts_root ${prefix}clkbuf_16
set hold_cells {}
foreach cell {dlygate4sd1_1 dlygate4sd2_1 dlygate4sd3_1 dlymetal6s2s_1 dlymetal6s4s_1 dlymetal6s6s_1} {
    lappend hold_cells ${prefix}$cell
}
foreach cell [concat $cts_buffers $hold_cells] {
    if {$cell ni $names} {
        puts stderr "kit: $cell is not in the slow library"
        exit 1
    }
    if {$cell in $dont_use} {
        puts stderr "kit: $cell is both listed and barred"
        exit 1
    }
}

spill [file join $out dont_use.txt] "[join $dont_use \n]\n"
spill [file join $out dont_use_synth.txt] "[join $synth_dont_use \n]\n"
spill [file join $out cts_buffers.txt] "[join $cts_buffers \n]\n"
spill [file join $out hold_cells.txt] "[join $hold_cells \n]\n"

# SRAM Liberty without the pin slew limit
# The address and mask pins carry max_transition 0.04, which no driver meets
# and which stops repair_design. The constraints set a limit of their own there.
set macro_libs {}
foreach macro $macros {
    set source [need [file join $srams lib ${macro}_TT_1p8V_25C.lib]]
    set text [slurp $source]
    set removed [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $text {} text]
    if {$removed == 0} {
        puts stderr "kit: no 0.04 ns pin limit found in $source"
        exit 1
    }
    set copy [file join $out lib [file tail $source]]
    spill $copy $text
    lappend macro_libs $copy
    puts "kit: $macro Liberty, $removed pin slew limits taken out"
}

# SRAM LEF with antenna gate area
# The macros' LEF has no antenna figures, so the router would never protect
# their inputs. Every input pin gets 0.06 um2 of gate area.
set macro_lefs {}
set macro_gds {}
foreach macro $macros {
    set source [need [file join $srams lef $macro.lef]]
    set text [slurp $source]
    if {[string first ANTENNAGATEAREA $text] >= 0} {
        puts stderr "kit: $source already has antenna figures"
        exit 1
    }
    set added [regsub -all -line {^(\s*)DIRECTION INPUT ;$} $text "&\n\\1ANTENNAGATEAREA 0.06 ;" text]
    set inputs [regexp -all -line {^\s*DIRECTION INPUT ;$} $text]
    if {$added == 0 || $added != $inputs} {
        puts stderr "kit: antenna area went to $added of $inputs inputs of $macro"
        exit 1
    }
    set copy [file join $out lef $macro.lef]
    spill $copy $text
    lappend macro_lefs $copy
    lappend macro_gds [need [file join $srams gds $macro.gds]]
    puts "kit: $macro LEF, antenna gate area on $added inputs"
}

# Unit RC of each routing layer
# The layout's values are fitted to extraction of a routed block by
# flow/kit/fit_rc.tcl and flow/kit/fit_rc.py (make fit-rc), which write
# layer_rc_fitted.tcl. Synthesis has a wire model of its own in
# synthesis_rc.tcl, so that a refit leaves the netlist alone. Every layer
# and cut must have exactly one line in each. Clock wires take the fitted
# file's own clock line, and where a file has none, the clock layers' values
# (met3 and met4).
proc unit_rc {source} {
    set rc "# Unit RC by layer, written by flow/kit/setup.tcl from flow/kit/[file tail $source]\n"
    set seen {}
    foreach line [split [slurp $source] \n] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {[regexp {^set_layer_rc -(?:layer|via) (\S+) } $line -> name]} {
            lappend seen $name
        } elseif {[regexp {^set_wire_rc -signal } $line]} {
            lappend seen signal
        } elseif {[regexp {^set_wire_rc -clock } $line]} {
            lappend seen clock
        } else {
            puts stderr "kit: cannot read $source: $line"
            exit 1
        }
        append rc $line \n
    }
    foreach name {li1 met1 met2 met3 met4 met5 mcon via via2 via3 via4 signal} {
        if {[llength [lsearch -all -exact $seen $name]] != 1} {
            puts stderr "kit: $source must set $name exactly once"
            exit 1
        }
    }
    switch [llength [lsearch -all -exact $seen clock]] {
        0 { append rc "set_wire_rc -clock -layers {met3 met4}\n" }
        1 {}
        default {
            puts stderr "kit: $source sets clock wires more than once"
            exit 1
        }
    }
    return $rc
}
spill [file join $out layer_rc.tcl] [unit_rc [need [file join $here layer_rc_fitted.tcl]]]
spill [file join $out synthesis_rc.tcl] [unit_rc [need [file join $here synthesis_rc.tcl]]]

# Paths for the flow scripts
set kit "# Kit paths and cell lists, written by flow/kit/setup.tcl\n"
foreach {name value} [list \
    kit_tech_lef $tech_lef \
    kit_cell_lefs $cell_lefs \
    kit_cell_gds $cell_gds \
    kit_macros $macros \
    kit_macro_lefs $macro_lefs \
    kit_macro_libs $macro_libs \
    kit_macro_gds $macro_gds \
    kit_lib_slow $lib(slow) \
    kit_lib_typical $lib(typical) \
    kit_lib_fast $lib(fast) \
    kit_site unithd \
    kit_tap_cell ${prefix}tapvpwrvgnd_1 \
    kit_endcap_cell ${prefix}decap_3 \
    kit_tie_cell ${prefix}conb_1 \
    kit_diode_cell ${prefix}diode_2 \
    kit_fill_cells [list ${prefix}fill_1 ${prefix}fill_2 ${prefix}fill_4 ${prefix}fill_8] \
    kit_decap_cells [list ${prefix}decap_3 ${prefix}decap_4 ${prefix}decap_6 ${prefix}decap_8 ${prefix}decap_12] \
    kit_dont_use $dont_use \
    kit_synth_dont_use $synth_dont_use \
    kit_cts_buffers $cts_buffers \
    kit_cts_root $cts_root \
    kit_hold_cells $hold_cells \
    kit_layer_rc [file join $out layer_rc.tcl] \
    kit_synthesis_rc [file join $out synthesis_rc.tcl] \
    ] {
    append kit [list set ::$name $value] \n
}
spill [file join $out kit.tcl] $kit

puts "kit: [llength $names] cells, [llength $dont_use] barred, [llength $synth_dont_use] held back from synthesis"
puts "kit: written to $out"
