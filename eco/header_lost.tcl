# HEADER_LOST on spare cells, the gates of rtl.patch

# Nets of the frozen netlist
# Each is found by what it computes from registers that keep their names,
# whatever gates synthesis and repair built for it.

# Token decode: valid entry 0 with its token bit, in either polarity
set valid [pin_net [register_inst {u_run_builder.run_valid[0]}] Q]
set token_bit [pin_net [register_inst {u_run_builder.run_entry0[41]}] Q]
set is_token [nets_by_function [list $valid $token_bit] 8 2]
if {[llength $is_token] == 0} {
    fail "no token decode of [$valid getName] and [$token_bit getName]"
}

# Token places
# Each place's arrival and count registers sit behind clock gates. The
# arrival gate opens when a token starts that place, and the count gate
# when a token starts or joins it. Their enables come from weak gates in
# the crowded queue, so they serve as references only: the change taps the
# start of any place and the open newest place (tail_open), found by their
# signatures near the token decode and the enables. Any net that agrees
# with tail_open on the cycles of a token serves for it.
set place_start {}
set place_take {}
foreach place {0 1 2 3} {
    lappend place_start [clock_gate_enable [register_inst "u_run_queue.g_token\[$place\].slot_data\[0\]"]]
    lappend place_take [clock_gate_enable [register_inst "u_run_queue.g_token\[$place\].slot_count\[0\]"]]
}
signatures_begin
set token_mask [pair_mask $is_token]
set start_mask 0
set take_mask 0
foreach start $place_start take $place_take {
    set start_mask [expr {$start_mask | [net_mask $start]}]
    set take_mask [expr {$take_mask | [net_mask $take]}]
}
set join_mask [expr {$take_mask & ($::mask_full ^ $start_mask)}]
set nearby [concat [nets_before [concat $place_start $place_take] 6] [nets_after [lmap {net inverted} $is_token {set net}] 3]]
set token_start [nets_with_mask $nearby $start_mask]
if {[llength $token_start] == 0} {
    fail "no net of the token queue starts a place"
}
set tail_open {}
foreach net [lsort -unique $nearby] {
    set mask [net_mask $net]
    if {$mask eq ""} {
        continue
    }
    foreach inverted {0 1} {
        set value [expr {$inverted ? $::mask_full ^ $mask : $mask}]
        if {($value & $token_mask) == $join_mask} {
            lappend tail_open $net $inverted
        }
    }
}
if {[llength $tail_open] == 0} {
    fail "no net of the token queue finds the newest place open"
}
set write_place [lmap bit {0 1} {pin_net [register_inst "u_run_queue.token_write\[$bit\]"] Q}]
set used [lmap bit {0 1 2} {pin_net [register_inst "u_run_queue.token_used\[$bit\]"] Q}]
set leave_place [lmap bit {0 1} {pin_net [register_inst "u_run_queue.token_leave\[$bit\]"] Q}]

# Products of the queue's registers, from nets that hold parts of them
# where synthesis built those: token_used at 4, token_write at each place
# and leave_member at 0 (the first member of the leaving place)
set used_four [product_terms $used {0 0 1} 3]
set write_at {}
foreach place {0 1 2 3} {
    lappend write_at [product_terms $write_place [list [expr {$place & 1}] [expr {$place >> 1}]] 3]
}
set members [lmap bit {0 1 2 3 4 5} {pin_net [register_inst "u_run_queue.leave_member\[$bit\]"] Q}]
set first_member [product_terms $members {0 0 0 0 0 0} 3]

# The labeler's token_valid loads the token's take in every cycle.
set take_token [pin_net [register_inst u_labeler.token_valid] D]
set token_register [register_inst u_labeler.token_end_queue_drop]

# Load of the waiting ping's fields and the close start, each the select
# between a register's own value and its new one
set wait_register [register_inst u_ping_close.wait_queue_drop]
set wait_load [load_enable $wait_register]
set close_register [register_inst u_ping_close.close_queue_drop]
set close_start [load_enable $close_register]

# The summary beat: where bit 26 takes close_queue_drop
set summary_beat [data_select [register_inst {u_ping_close.region_data[26]}] [pin_net $close_register Q]]
set region_bit [register_inst {u_ping_close.region_data[27]}]

# Crossing unit: CLEAR as it clears the sticky bits, and the snapshot's
# load and take
# CLEAR: cfg_taken and clear_copy, in either polarity
set clear [nets_by_function [list [pin_net [register_inst u_cdc.cfg_taken] Q] \
    [pin_net [register_inst u_cdc.clear_copy] Q]] 8 2]
if {[llength $clear] == 0} {
    fail "no CLEAR decode of cfg_taken and clear_copy"
}
set status_load [find_net u_cdc.status_load]
set status_take [find_net u_cdc.status_take]

# Register file: a STATUS read with a valid snapshot
# The read flops load in the setup phase (apb_psel high, apb_pready low),
# which the ready flop loads too. A read of word 4 (apb_paddr[11:2] at 4,
# apb_pwrite low) is taken from nets of the address decode where synthesis
# built them, and from the ports for the rest.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no port $name"
    }
    return [$bterm getNet]
}
set status_valid [find_net u_cdc.status_valid]
set ready_flop [register_inst u_apb_regs.apb_pready]
set setup_phase [pin_net $ready_flop D]
set read_bit [register_inst {u_apb_regs.apb_prdata[11]}]
set read_ports [concat [lmap bit {2 3 4 5 6 7 8 9 10 11} {port_net "apb_paddr\[$bit\]"}] [list [port_net apb_pwrite]]]
set status_terms [product_order [concat [product_terms $read_ports {0 0 1 0 0 0 0 0 0 0 0} 3] \
    [list [list $setup_phase 0] [list $status_valid 0]]]]

# Resets of the two domains, each from the nearest leaf of its tree
set core_reset [pin_net [register_inst {u_run_queue.token_used[0]}] RESET_B]
set apb_reset [pin_net $read_bit RESET_B]

# Spare cells
# All are taken before any repeater, so that the repeaters of long wires do
# not use up the cells next to the gates that they feed.

# Run queue: the refusal, its flag and a mark for each place
# The queue's cells are taken around the registers that they tap, and each
# register bit with its load from one group, so that the short wires of the
# change stay inside groups and the few repeaters of the queue serve the
# taps.
set decode [driver_inst [lindex $is_token 0]]
set used_flops [lmap net $used {driver_inst $net}]
set write_flops [lmap net $write_place {driver_inst $net}]
set leave_flops [lmap net $leave_place {driver_inst $net}]
set member_flops [lmap net $members {driver_inst $net}]
set queue [concat $used_flops $write_flops $leave_flops $member_flops]
set closed [concat {*}[lmap {net inverted} $tail_open {list $net [expr {1 - $inverted}]}]]
set refusal_terms [product_order [concat [list $is_token $closed] $used_four]]
set refusal_plan [product_plan [llength $refusal_terms] refusal $queue]
lassign [spare_cells {"refusal flag" dfrtp_1 "refusal flag load" a21oi_1 "refusal flag out" inv_2} $queue -clock clk] \
    flag flag_gate flag_inverter
set start_plans {}
set place_marks {}
set place_muxes {}
set write_at [lmap terms $write_at {product_order [concat $terms [list $token_start]]}]
foreach place {0 1 2 3} terms $write_at {
    lassign [spare_cells [list "place $place mark" dfrtp_1 "place $place mark load" mux2_1] $queue -clock clk] mark mux
    lappend place_marks $mark
    lappend place_muxes $mux
    lappend start_plans [product_plan [llength $terms] "place $place start" [list $mux]]
}
# The leaving place's mark: a multiplexer of the four marks by token_leave,
# from three a22oi among the marks
set low_select [spare_cell "leaving mark 0 1" a22oi_1 $place_marks]
set high_select [spare_cell "leaving mark 2 3" a22oi_1 $place_marks]
set select [spare_cell "leaving mark" a22oi_1 $place_marks]
set marked_plan [product_plan [expr {[llength $first_member] + 1}] "leaving mark" $member_flops]

# Labeler, the region unit's three token stages, and the close
set token_mark [spare_cell "labeler mark" dfrtp_1 [list $token_register] -clock clk]
set token_mux [spare_cell "labeler mark load" mux2_1 [list $token_mark]]
set stages {}
foreach stage {1 2 3} {
    lappend stages [spare_cell "token stage $stage" dfrtp_1 {} \
        -at [point_between [list $token_register] [list $wait_register] [expr {$stage / 4.0}]] -clock clk]
}
set wait_mark [spare_cell "waiting ping mark" dfrtp_1 [list $wait_register] -clock clk]
set wait_mux [spare_cell "waiting ping mark load" mux2_1 [list $wait_mark]]
set close_mark [spare_cell "closing ping mark" dfrtp_1 [list $close_register] -clock clk]
set close_mux [spare_cell "closing ping mark load" mux2_1 [list $close_mark]]
set summary_plan [or_into_plan $region_bit "summary bit 27"]

# Crossing unit and register file
set snapshot_anchor [list [driver_inst $status_load]]
set sticky [spare_cell "sticky bit" dfrtp_1 $snapshot_anchor -clock clk]
set held [spare_cell "held bit" dfrtp_1 $snapshot_anchor -clock clk]
set sticky_hold [spare_cell "sticky bit hold" nor2_1 [list $sticky]]
set sticky_clear [spare_cell "sticky bit clear" nor2_1 [list $sticky]]
set held_mux [spare_cell "held bit load" mux2_1 [list $held]]
set copy [spare_cell "copied bit" dfrtp_1 [list [driver_inst $status_take]] -clock pclk]
set copy_mux [spare_cell "copied bit load" mux2_1 [list $copy]]
set read_plan [or_into_plan $read_bit "STATUS bit 11"]
set status_plan [product_plan [llength $status_terms] "STATUS read" [list $read_bit]]

# The longest wires first, from the held bit to its pclk copy and from the
# copy to the register file, so that they get the repeaters beside their
# drivers
set held_net [change_net u_cdc.header_lost_held]
connect $held Q $held_net
set held_far [tap $held_net $copy_mux held]
set copy_net [change_net u_cdc.header_lost_copy]
connect $copy Q $copy_net
set copy_far [tap $copy_net [dict get $read_plan gate] copy]

# The leaving place's mark, for its first member only
# The selects' outputs come first, so that the taps of the weak leave_member
# flops take the repeaters beside them before the queue's other taps do.
# Each a22oi chooses between two values by a bit and its complement, and
# the last one takes the complements of the first two.
set low_net [change_net header_lost_leaving_0_1_n]
connect $low_select Y $low_net
set high_net [change_net header_lost_leaving_2_3_n]
connect $high_select Y $high_net
set select_net [change_net header_lost_leaving]
connect $select Y $select_net
set marked_terms [product_order [concat $first_member [list [list $select_net 0]]]]
set marked [lindex [product_wire $marked_plan $marked_terms u_run_queue.leave_marked] 0]

# Labeler mark, loaded with the token
set token_net [change_net u_labeler.token_end_header_lost]
connect $token_mux S [tap $take_token $token_mux take_token]
connect $token_mux A0 $token_net
connect $token_mux A1 [tap $marked $token_mux leave_marked]
connect $token_mux X [set net [change_net token_end_header_lost_next]]
connect $token_mark D $net
connect $token_mark Q $token_net
connect $token_mark RESET_B [nearest_copy $core_reset $token_mark]

# Refusal: a token with the newest place closed and token_used at 4
set refused_net [lindex [product_wire $refusal_plan $refusal_terms u_run_queue.err_header_lost] 0]

# The flag keeps the last token's refusal: the refusal, or the flag while
# no token comes.
set flag_net [change_net u_run_queue.header_lost]
connect $flag_gate A1 $flag_net
connect $flag_gate A2 [tap_any [concat {*}[lmap {net inverted} $is_token {list $net [expr {1 - $inverted}]}]] \
    $flag_gate no_token]
connect $flag_gate B1 [tap $refused_net $flag_gate refused]
connect $flag_gate Y [set net [change_net header_lost_next_n]]
connect $flag_inverter A $net
connect $flag_inverter Y [set net [change_net header_lost_next]]
connect $flag D $net
connect $flag Q $flag_net
connect $flag RESET_B [nearest_copy $core_reset $flag]

# Place marks, loaded where a token starts the place that token_write
# names, with no reset like the place's other fields
set mark_nets {}
foreach place {0 1 2 3} mark $place_marks mux $place_muxes plan $start_plans terms $write_at {
    set start_net [lindex [product_wire $plan $terms header_lost_place_${place}_start] 0]
    set mark_net [change_net "u_run_queue.g_token\[$place\].slot_marked"]
    connect $mux S [tap $start_net $mux place_start_$place]
    connect $mux A0 $mark_net
    connect $mux A1 [tap $flag_net $mux flag_$place]
    connect $mux X [set net [change_net header_lost_place_${place}_next]]
    connect $mark D $net
    connect $mark Q $mark_net
    connect $mark RESET_B [tie_high $mark]
    lappend mark_nets $mark_net
}

# Selects of the leaving place's mark by token_leave
proc select_gate {gate bit low high role} {
    connect $gate A1 [tap $bit $gate ${role}_select_n 1]
    connect $gate A2 [tap $low $gate ${role}_low]
    connect $gate B1 [tap $bit $gate ${role}_select]
    connect $gate B2 [tap $high $gate ${role}_high]
}
select_gate $low_select [lindex $leave_place 0] [lindex $mark_nets 0] [lindex $mark_nets 1] leaving_0_1
select_gate $high_select [lindex $leave_place 0] [lindex $mark_nets 2] [lindex $mark_nets 3] leaving_2_3
select_gate $select [lindex $leave_place 1] $low_net $high_net leaving

# The region unit's token stages, with no reset like the token's fields
set net $token_net
foreach stage $stages number {1 2 3} {
    connect $stage D [tap $net $stage token_stage_$number]
    connect $stage Q [set net [change_net u_region.header_lost$number]]
    connect $stage RESET_B [tie_high $stage]
}

# Waiting and closing ping marks
set wait_net [change_net u_ping_close.wait_header_lost]
connect $wait_mux S [tap_any $wait_load $wait_mux wait_load]
connect $wait_mux A0 $wait_net
connect $wait_mux A1 [tap $net $wait_mux close_token_header_lost]
connect $wait_mux X [set net [change_net wait_header_lost_next]]
connect $wait_mark D $net
connect $wait_mark Q $wait_net
connect $wait_mark RESET_B [nearest_copy $core_reset $wait_mark]

set close_net [change_net u_ping_close.close_header_lost]
connect $close_mux S [tap_any $close_start $close_mux close_start]
connect $close_mux A0 $close_net
connect $close_mux A1 [tap $wait_net $close_mux wait_mark]
connect $close_mux X [set net [change_net close_header_lost_next]]
connect $close_mark D $net
connect $close_mark Q $close_net
connect $close_mark RESET_B [nearest_copy $core_reset $close_mark]

# Summary beat bit 27
# The old data of bit 27 is 0 whenever the summary beat loads.
or_into_wire $summary_plan $summary_beat [list $close_net 0] region_data_27_input

# Sticky bit, set by the refusal and cleared by CLEAR, and the held bit
# beside the held word
# The held word has no reset, so that it stays still while the register file
# may still copy it after a core reset, and the held bit takes its group's
# high tie on RESET_B for the same reason.
set sticky_net [change_net u_cdc.header_lost_sticky]
connect $sticky_hold A $sticky_net
connect $sticky_hold B [tap $refused_net $sticky_hold refusal]
connect $sticky_hold Y [set net [change_net header_lost_sticky_set_n]]
connect $sticky_clear A $net
connect $sticky_clear B [tap_any $clear $sticky_clear clear]
connect $sticky_clear Y [set net [change_net header_lost_sticky_next]]
connect $sticky D $net
connect $sticky Q $sticky_net
connect $sticky RESET_B [nearest_copy $core_reset $sticky]

connect $held_mux S [tap $status_load $held_mux status_load]
connect $held_mux A0 $held_net
connect $held_mux A1 [tap $sticky_net $held_mux sticky]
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

# The STATUS read
set status_read [lindex [product_wire $status_plan $status_terms u_apb_regs.status_read] 0]
or_into_wire $read_plan [list $status_read 0] [list $copy_far 0] apb_prdata_11_input
