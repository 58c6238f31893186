# HEADER_LOST on spare cells, the gates of rtl.patch

# Nets of the frozen netlist
# Each is found from a register that keeps its name, through the gates that
# synthesis and repair built around it.
set is_token [output_net [one [load_insts [find_net {u_run_builder.run_valid[0]}] and2* A] "the token decode"]]
set occupancy_high [find_net {u_run_queue.occupancy[7]}]
set occupancy_low [find_net {u_run_queue.occupancy[3]}]
set entry_bit [find_net {u_run_builder.run_entry0[40]}]
set head_bit [find_net {u_run_queue.head_entry[40]}]

# Load enables of the neighbouring token fields: the labeler's token
# register, the waiting ping and the closing ping
# A register loaded through an a22o takes its old value through one pair of
# pins and its new value through the other. The pin paired with its own
# output is its hold enable, and of the other pair the pin that a register
# loaded with it also takes is its load enable. Synthesis orders the pins
# differently from one netlist to the next, so they are found by net.
proc load_and_hold {register partner} {
    set gate [driver_inst [pin_net $register D]]
    if {![regexp {__a22o_\d+$} [[$gate getMaster] getName]]} {
        fail "[$gate getName] before [$register getName] is no a22o"
    }
    set own [source_net [pin_net $register Q]]
    set shared {}
    set partner_gate [driver_inst [pin_net $partner D]]
    foreach iterm [$partner_gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend shared [source_net [$iterm getNet]]
        }
    }
    set load ""
    set hold ""
    foreach {first second} {A1 A2 B1 B2} {
        set nets [list [pin_net $gate $first] [pin_net $gate $second]]
        set sources [lmap net $nets {source_net $net}]
        set own_at [lsearch -exact $sources $own]
        if {$own_at >= 0} {
            set hold [lindex $nets [expr {1 - $own_at}]]
            continue
        }
        foreach net $nets source $sources {
            if {$source in $shared} {
                set load $net
            }
        }
    }
    if {$load eq "" || $hold eq ""} {
        fail "no load and hold enables found at [$gate getName]"
    }
    return [list $load $hold]
}
set token_register [register_inst u_labeler.token_end_queue_drop]
# The labeler's token_valid loads the token's take in every cycle.
set take_token [pin_net [register_inst u_labeler.token_valid] D]
set wait_register [register_inst u_ping_close.wait_queue_drop]
lassign [load_and_hold $wait_register [register_inst u_ping_close.wait_label_full]] wait_load wait_hold
set close_register [register_inst u_ping_close.close_queue_drop]
lassign [load_and_hold $close_register [register_inst u_ping_close.close_label_full]] close_start close_hold

# The summary beat's select, from the mux that loads bit 26
set summary_mux {}
foreach inst [load_insts [pin_net $close_register Q] a22o* A2] {
    if {[output_net $inst] ne [pin_net $close_register D]} {
        lappend summary_mux $inst
    }
}
set summary_beat [pin_net [one $summary_mux "the summary mux of bit 26"] A1]
set region_bit [register_inst {u_ping_close.region_data[27]}]

# Crossing unit: CLEAR as it clears the sticky bits, and the snapshot's
# load and take
set sticky_register [register_inst {u_cdc.error_sticky[5]}]
# CLEAR: the crossing unit decodes it with a nand2 of cfg_taken and
# clear_copy, and an inverter on that gives it.
set clear_decode [one [load_insts [find_net u_cdc.clear_copy] nand2*] "the CLEAR decode"]
set clear_inverters [load_insts [output_net $clear_decode] inv*]
if {[llength $clear_inverters] == 0} {
    fail "no inverter after the CLEAR decode [$clear_decode getName]"
}
set clear [output_net [lindex $clear_inverters 0]]
set status_load [find_net u_cdc.status_load]
set status_take [find_net u_cdc.status_take]

# Register file: a STATUS read with a valid snapshot
# Register file: a STATUS read with a valid snapshot
# It is the gate on status_valid whose output reaches the response flop of
# bit 10, which a STATUS read loads from status_valid, and not that of bit
# 0, which the count reads also reach through their own gate on status_valid.
proc reaches {net target depth} {
    set nets [list $net]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach from $nets {
            if {$from eq $target} {
                return 1
            }
            foreach iterm [$from getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && ![regexp {__s?df|__dl} [[$inst getMaster] getName]]} {
                    set out [output_net_or_null $inst]
                    if {$out ne "NULL"} {
                        lappend next $out
                    }
                }
            }
        }
        set nets [lsort -unique $next]
    }
    return [expr {$target in $nets}]
}
set status_bit [pin_net [register_inst {u_apb_regs.apb_prdata[10]}] D]
set other_bit [pin_net [register_inst {u_apb_regs.apb_prdata[0]}] D]
set status_gates {}
foreach inst [load_insts [find_net u_cdc.status_valid] {*and[23]*}] {
    set out [output_net $inst]
    if {[reaches $out $status_bit 4] && ![reaches $out $other_bit 4]} {
        lappend status_gates $inst
    }
}
set status_gate [one $status_gates "the STATUS read select"]
set status_read_inverted [regexp {__nand} [[$status_gate getMaster] getName]]
set read_bit [register_inst {u_apb_regs.apb_prdata[11]}]

# Resets of the two domains, each from the nearest leaf of its tree
set core_reset [pin_net [register_inst {u_run_queue.occupancy[7]}] RESET_B]
set apb_reset [pin_net $read_bit RESET_B]

# Spare cells
# All are taken before any repeater, so that the repeaters of long wires do
# not use up the cells next to the gates that they feed.
set decode [driver_inst $is_token]
set snapshot_anchor [list [driver_inst $status_load]]
set flag [spare_cell "queue flag" dfrtp_1 [list $decode] -clock clk]
set flag_mux [spare_cell "queue flag load" mux2_1 [list $flag]]
set entry_gate [spare_cell "token bit 40" a21oi_1 [list $flag]]
set entry_inverter [spare_cell "token bit 40 out" inv_2 [list $flag]]
set refused [spare_cell "refusal" nand2_1 [list $flag]]
set full_gate [spare_cell "queue full" nand2_1 [list $flag]]
set full_inverter [spare_cell "queue full out" inv_2 [list $flag]]
set token_mark [spare_cell "token mark" dfrtp_1 [list $token_register] -clock clk]
set token_mux [spare_cell "token mark load" mux2_1 [list $token_mark]]
set wait_mark [spare_cell "waiting ping mark" dfrtp_1 [list $wait_register] -clock clk]
set wait_gate [spare_cell "waiting ping mark load" a22oi_1 [list $wait_mark]]
set wait_inverter [spare_cell "waiting ping mark out" inv_2 [list $wait_mark]]
set close_mark [spare_cell "closing ping mark" dfrtp_1 [list $close_register] -clock clk]
set close_mux [spare_cell "closing ping mark load" mux2_1 [list $close_mark]]
set summary_gate [spare_cell "summary bit 27" a21oi_1 [list $region_bit]]
set summary_inverter [spare_cell "summary bit 27 out" inv_2 [list $region_bit]]
set sticky [spare_cell "sticky bit" dfrtp_1 $snapshot_anchor -clock clk]
set held [spare_cell "held bit" dfrtp_1 $snapshot_anchor -clock clk]
set sticky_inverter [spare_cell "refusal in" inv_2 [list $sticky]]
set sticky_hold [spare_cell "sticky bit hold" nor2_1 [list $sticky]]
set sticky_clear [spare_cell "sticky bit clear" nor2_1 [list $sticky]]
set held_mux [spare_cell "held bit load" mux2_1 [list $held]]
set copy [spare_cell "copied bit" dfrtp_1 [list [driver_inst $status_take]] -clock pclk]
set copy_mux [spare_cell "copied bit load" mux2_1 [list $copy]]
set read_gate [spare_cell "STATUS bit 11" a21oi_1 [list $read_bit]]
set read_inverter [spare_cell "STATUS bit 11 out" inv_2 [list $read_bit]]
if {$status_read_inverted} {
    set select_inverter [spare_cell "STATUS read select" inv_2 [list $read_bit]]
}

# The longest wires first, from the held bit to its pclk copy and from the
# copy to the register file, so that they get the repeaters beside their
# drivers
set held_net [change_net u_cdc.header_lost_held]
connect $held Q $held_net
set held_far [repeated $held_net $copy_mux held]
set copy_net [change_net u_cdc.header_lost_copy]
connect $copy Q $copy_net
set copy_far [repeated $copy_net $read_gate copy]

# Run queue
# The queue is full at 136 entries, the only fill with bits 7 and 3 set.
# The flag holds a refused token until the next token is taken, and that
# token's bit 40 carries it. Bit 40 of a run passes unchanged.
connect $full_gate A [tap $occupancy_high $full_gate occupancy_high]
connect $full_gate B [tap $occupancy_low $full_gate occupancy_low]
connect $full_gate Y [set net [change_net u_run_queue.queue_full_n]]
connect $full_inverter A $net
connect $full_inverter Y [set full [change_net u_run_queue.queue_full]]
set flag_net [change_net u_run_queue.header_lost]
set token_here [tap $is_token $flag_mux is_token]
connect $flag_mux S $token_here
connect $flag_mux A0 $flag_net
connect $flag_mux A1 $full
connect $flag_mux X [set net [change_net header_lost_flag_next]]
connect $flag D $net
connect $flag Q $flag_net
connect $flag RESET_B [nearest_copy $core_reset $flag]

set entry_new [change_net header_lost_entry_bit]
move_loads $entry_bit $entry_new
connect $entry_gate A1 $token_here
connect $entry_gate A2 $flag_net
connect $entry_gate B1 $entry_bit
connect $entry_gate Y [set net [change_net header_lost_entry_bit_n]]
connect $entry_inverter A $net
connect $entry_inverter Y $entry_new

connect $refused A $token_here
connect $refused B $full
connect $refused Y [set refused_net [change_net u_run_queue.err_header_lost_n]]

# Labeler and close
# The labeler's mark loads with the token, the waiting ping's with the
# token's arrival at the close, and the closing ping's at the close start.
set token_net [change_net u_labeler.token_end_header_lost]
connect $token_mux S [tap $take_token $token_mux take_token]
connect $token_mux A0 $token_net
connect $token_mux A1 [tap $head_bit $token_mux head_bit]
connect $token_mux X [set net [change_net token_end_header_lost_next]]
connect $token_mark D $net
connect $token_mark Q $token_net
connect $token_mark RESET_B [nearest_copy $core_reset $token_mark]

set wait_net [change_net u_ping_close.wait_header_lost]
connect $wait_gate A1 [tap $wait_load $wait_gate wait_load]
connect $wait_gate A2 [repeated $token_net $wait_gate token_mark]
connect $wait_gate B1 [tap $wait_hold $wait_gate wait_hold]
connect $wait_gate B2 $wait_net
connect $wait_gate Y [set net [change_net wait_header_lost_next_n]]
connect $wait_inverter A $net
connect $wait_inverter Y [set net [change_net wait_header_lost_next]]
connect $wait_mark D $net
connect $wait_mark Q $wait_net
connect $wait_mark RESET_B [nearest_copy $core_reset $wait_mark]

set close_net [change_net u_ping_close.close_header_lost]
connect $close_mux S [tap $close_start $close_mux close_start]
connect $close_mux A0 $close_net
connect $close_mux A1 [repeated $wait_net $close_mux wait_mark]
connect $close_mux X [set net [change_net close_header_lost_next]]
connect $close_mark D $net
connect $close_mark Q $close_net
connect $close_mark RESET_B [nearest_copy $core_reset $close_mark]

# Summary beat bit 27
# The old data of bit 27 is 0 whenever the summary beat loads.
set old_data [pin_net $region_bit D]
connect $summary_gate A1 [tap $summary_beat $summary_gate summary_beat]
connect $summary_gate A2 [repeated $close_net $summary_gate close_mark]
connect $summary_gate B1 $old_data
connect $summary_gate Y [set net [change_net region_data_27_next_n]]
connect $summary_inverter A $net
connect $summary_inverter Y [set net [change_net region_data_27_next]]
connect $region_bit D $net

# Sticky bit, set by the refusal and cleared by CLEAR, and the held bit
# beside the held word
# The held word has no reset, so that it stays still while the register file
# may still copy it after a core reset, and the held bit takes its group's
# high tie on RESET_B for the same reason.
set sticky_net [change_net u_cdc.header_lost_sticky]
connect $sticky_inverter A [repeated $refused_net $sticky_inverter refusal]
connect $sticky_inverter Y [set event_net [change_net u_cdc.err_header_lost]]
connect $sticky_hold A $sticky_net
connect $sticky_hold B $event_net
connect $sticky_hold Y [set net [change_net header_lost_sticky_set_n]]
connect $sticky_clear A $net
connect $sticky_clear B [tap $clear $sticky_clear clear]
connect $sticky_clear Y [set net [change_net header_lost_sticky_next]]
connect $sticky D $net
connect $sticky Q $sticky_net
connect $sticky RESET_B [tap $core_reset $sticky core_reset]

connect $held_mux S [tap $status_load $held_mux status_load]
connect $held_mux A0 $held_net
connect $held_mux A1 [repeated $sticky_net $held_mux sticky]
connect $held_mux X [set net [change_net header_lost_held_next]]
connect $held D $net
connect $held RESET_B [tie_high $held]

# The pclk copy and STATUS bit 11
# The old data of bit 11 is 0 whenever a STATUS read loads.

connect $copy_mux S [tap $status_take $copy_mux status_take]
connect $copy_mux A0 $copy_net
connect $copy_mux A1 $held_far
connect $copy_mux X [set net [change_net header_lost_copy_next]]
connect $copy D $net
connect $copy RESET_B [nearest_copy $apb_reset $copy]

set old_data [pin_net $read_bit D]
if {$status_read_inverted} {
    connect $select_inverter A [tap [output_net $status_gate] $select_inverter status_read_n]
    connect $select_inverter Y [set status_read [change_net u_apb_regs.status_read]]
} else {
    set status_read [tap [output_net $status_gate] $read_gate status_read]
}
connect $read_gate A1 $status_read
connect $read_gate A2 $copy_far
connect $read_gate B1 $old_data
connect $read_gate Y [set net [change_net apb_prdata_11_next_n]]
connect $read_inverter A $net
connect $read_inverter Y [set net [change_net apb_prdata_11_next]]
connect $read_bit D $net
