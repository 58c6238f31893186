# HEADER_LOST on spare cells, the gates of rtl.patch

# Nets of the frozen netlist
# Each is found from a register that keeps its name, through the gates that
# synthesis and repair built around it.
set is_token [output_net [one [load_insts [find_net {u_run_builder.run_valid[0]}] and2* A] "the token decode"]]
# The queue's compare of its fill with 136 entries, which refuses tokens: a
# nand2 of fill bit 7 and an or4 of bits 3 to 6, through any buffers and
# inverter pairs
proc fill_compare {} {
    set high [source_net [find_net {u_run_queue.occupancy[7]}]]
    set upper [lsort [lmap bit {3 4 5 6} {source_net [find_net "u_run_queue.occupancy\[$bit\]"]}]]
    set found {}
    foreach copy [same_value_nets $high] {
        foreach gate [load_insts $copy nand2_*] {
            foreach iterm [$gate getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm getNet] eq $copy} {
                    continue
                }
                set other [driver_iterm [$iterm getNet]]
                if {$other eq "NULL" || ![string match *__or4_* [[[$other getInst] getMaster] getName]]} {
                    continue
                }
                set inputs {}
                foreach input [[$other getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend inputs [source_net [$input getNet]]
                    }
                }
                if {[lsort $inputs] eq $upper} {
                    lappend found $gate
                }
            }
        }
    }
    return [output_net [one [lsort -unique $found] "the fill's compare with 136"]]
}
set not_full [fill_compare]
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
# Synthesis spreads the word decode of the read multiplexer over the bits,
# so no net holds the STATUS read alone. The change decodes it from the
# ports and the ready flop: a read in the setup phase (apb_psel high,
# apb_pready and apb_pwrite low) of word 4, which is always mapped.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no port $name"
    }
    return [$bterm getNet]
}
set status_valid [find_net u_cdc.status_valid]
# The ready flop loads the setup phase (apb_psel high, apb_pready low).
set ready_flop [register_inst u_apb_regs.apb_pready]
set setup_phase [pin_net $ready_flop D]
set read_bit [register_inst {u_apb_regs.apb_prdata[11]}]

# Resets of the two domains, each from the nearest leaf of its tree
set core_reset [pin_net [register_inst {u_run_queue.occupancy[7]}] RESET_B]
set apb_reset [pin_net $read_bit RESET_B]

# Spare cells
# All are taken before any repeater, so that the repeaters of long wires do
# not use up the cells next to the gates that they feed.
# The summary bit's flop and the gate that gives it its data lie together,
# 120 um from the nearest group, and that gate reaches little wire. Its one
# input from a buffer is taken instead: the mark clears it, through a nor2
# of its complement, so the gate gives 1. That input's gate and inverter are
# taken first.
set data_gate [driver_inst [pin_net $region_bit D]]
if {![regexp {__nand\d_\d+$} [[$data_gate getMaster] getName]]} {
    fail "[$data_gate getName] before [$region_bit getName] is no NAND"
}
set buffered {}
foreach iterm [$data_gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set driver [driver_iterm [$iterm getNet]]
        if {$driver ne "NULL" && [regexp {__(buf|clkbuf)_([2-9]|1\d)$} [[[$driver getInst] getMaster] getName]]} {
            lappend buffered [[$iterm getMTerm] getName]
        }
    }
}
set data_pin [one $buffered "the buffered input of [$data_gate getName]"]
set summary_inverter [spare_cell "summary data in" inv_2 [list $data_gate]]
set summary_gate [spare_cell "summary data" nor2_1 [list $data_gate]]
set summary_mark [spare_cell "summary mark" nand2_1 [list $data_gate]]
set summary_mark_inverter [spare_cell "summary mark out" inv_2 [list $data_gate]]
set decode [driver_inst $is_token]
set snapshot_anchor [list [driver_inst $status_load]]
set flag [spare_cell "queue flag" dfrtp_1 [list $decode] -clock clk]
set flag_mux [spare_cell "queue flag load" mux2_1 [list $flag]]
set entry_gate [spare_cell "token bit 40" a21oi_1 [list $flag]]
set entry_inverter [spare_cell "token bit 40 out" inv_2 [list $flag]]
set refused [spare_cell "refusal" nand2_1 [list $flag]]
set full_inverter [spare_cell "queue full" inv_2 [list [driver_inst $not_full]]]
set token_mark [spare_cell "token mark" dfrtp_1 [list $token_register] -clock clk]
set token_mux [spare_cell "token mark load" mux2_1 [list $token_mark]]
set wait_mark [spare_cell "waiting ping mark" dfrtp_1 [list $wait_register] -clock clk]
set wait_gate [spare_cell "waiting ping mark load" a22oi_1 [list $wait_mark]]
set wait_inverter [spare_cell "waiting ping mark out" inv_2 [list $wait_mark]]
set close_mark [spare_cell "closing ping mark" dfrtp_1 [list $close_register] -clock clk]
set close_mux [spare_cell "closing ping mark load" mux2_1 [list $close_mark]]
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
# The gates of the setup phase and the write strobe sit by the ready flop,
# and those of the address by the address ports' buffers.
set address_buffers {}
foreach bit {2 3 4 5 6 7 8 9 10 11} {
    foreach iterm [[port_net "apb_paddr\[$bit\]"] getITerms] {
        lappend address_buffers [$iterm getInst]
    }
}
set decode {}
foreach {role master near} {
    "setup in" inv_2 ready_flop "read in setup" nor2_1 ready_flop
    "address 11 10" nor2_1 address_buffers "address 9 8" nor2_1 address_buffers
    "address 7 6" nor2_1 address_buffers "address 5 3" nor2_1 address_buffers
    "address high" nand2_1 address_buffers "address middle" nand2_1 address_buffers
    "address above 4" nor2_1 address_buffers "address 4 in" inv_2 address_buffers
    "address 4 2" nor2_1 address_buffers "word 4" nand2_1 address_buffers
    "valid read" nand2_1 read_bit "valid STATUS read" nor2_1 read_bit
} {
    set anchor [set $near]
    if {$near ne "address_buffers"} {
        set anchor [list $anchor]
    }
    dict set decode $role [spare_cell $role $master $anchor]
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
# The queue is full at 136 entries, where its compare refuses a token.
# The flag holds a refused token until the next token is taken, and that
# token's bit 40 carries it. Bit 40 of a run passes unchanged.
connect $full_inverter A [tap $not_full $full_inverter not_full]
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
connect $entry_gate B1 [repeated $entry_bit $entry_gate entry_bit]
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
connect $wait_inverter A [repeated $net $wait_inverter wait_out]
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
connect $close_mark RESET_B [tap $core_reset $close_mark core_reset]

# Summary beat bit 27
# The old data of bit 27 is 0 whenever the summary beat loads, so the
# product of the beat and the mark is ORed into it.
set data_net [pin_net $data_gate $data_pin]
connect $summary_mark A [tap $summary_beat $summary_mark summary_beat]
connect $summary_mark B [repeated $close_net $summary_mark close_mark]
connect $summary_mark Y [set net [change_net summary_mark_n]]
connect $summary_mark_inverter A $net
connect $summary_mark_inverter Y [set net [change_net summary_mark]]
connect $summary_inverter A [tap $data_net $summary_inverter summary_data]
connect $summary_inverter Y [set data_n [change_net region_data_27_input_n]]
connect $summary_gate A [repeated $net $summary_gate summary_mark]
connect $summary_gate B $data_n
connect $summary_gate Y [set net [change_net region_data_27_input]]
connect $data_gate $data_pin [repeated $net $data_gate summary_data_out]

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

# The STATUS read: two address bits a gate, then the ready flop and the
# write strobe, then status_valid
# Each input comes through repeaters where the gates lie apart.
proc decode_gate {role a b out} {
    set inst [dict get $::decode $role]
    connect $inst A [repeated $a $inst ${out}_a]
    connect $inst B [repeated $b $inst ${out}_b]
    connect $inst Y [set net [change_net $out]]
    return $net
}
proc address {bit role} {
    return [tap [port_net "apb_paddr\[$bit\]"] [dict get $::decode $role] address_$bit]
}
set pair_high [decode_gate "address 11 10" [address 11 "address 11 10"] [address 10 "address 11 10"] \
    status_decode_11_10_zero]
set pair_upper [decode_gate "address 9 8" [address 9 "address 9 8"] [address 8 "address 9 8"] status_decode_9_8_zero]
set pair_lower [decode_gate "address 7 6" [address 7 "address 7 6"] [address 6 "address 7 6"] status_decode_7_6_zero]
set pair_low [decode_gate "address 5 3" [address 5 "address 5 3"] [address 3 "address 5 3"] status_decode_5_3_zero]
set high [decode_gate "address high" $pair_high $pair_upper status_decode_high]
set middle [decode_gate "address middle" $pair_lower $pair_low status_decode_middle]
set above [decode_gate "address above 4" $high $middle status_decode_above]
set inverter [dict get $decode "address 4 in"]
connect $inverter A [address 4 "address 4 in"]
connect $inverter Y [set address_4_n [change_net status_decode_4_n]]
set bottom [decode_gate "address 4 2" [address 2 "address 4 2"] $address_4_n status_decode_bottom]
set inverter [dict get $decode "setup in"]
connect $inverter A [tap $setup_phase $inverter setup_phase]
connect $inverter Y [set setup_n [change_net status_decode_setup_n]]
set gate [dict get $decode "read in setup"]
set reading [decode_gate "read in setup" $setup_n [tap [port_net apb_pwrite] $gate write] status_decode_read]
set word [decode_gate "word 4" $above $bottom status_decode_word_n]
set gate [dict get $decode "valid read"]
set valid_read [decode_gate "valid read" $reading [tap $status_valid $gate status_valid] status_decode_valid_read_n]
set status_read [decode_gate "valid STATUS read" $word $valid_read u_apb_regs.status_read]
connect $read_gate A1 [repeated $status_read $read_gate status_read]
connect $read_gate A2 $copy_far
connect $read_gate B1 $old_data
connect $read_gate Y [set net [change_net apb_prdata_11_next_n]]
connect $read_inverter A $net
connect $read_inverter Y [set net [change_net apb_prdata_11_next]]
connect $read_bit D $net
