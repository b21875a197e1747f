# Minimum load gap, gate-level change

# Pins of the released registers
# Every scan flop of the kit has only an inverted output, so each tap below reads a register inverted.
set bits {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set address_n {}
foreach bit {0 1 2 3 4 5 6 7} { lappend address_n [pin_net [flop u_regs.access_addr $bit] QN] }
set write_data_n {}
set threshold_n {}
foreach bit $bits {
    lappend write_data_n [pin_net [flop u_regs.access_wdata $bit] QN]
    lappend threshold_n [pin_net [flop u_rebalance.threshold $bit] QN]
}
set state_n {}
foreach bit {0 1 2 3} { lappend state_n [pin_net [flop u_rebalance.state $bit] QN] }
set fetch_idle [pin_net [flop u_rebalance.fetch_valid] QN]
set field_idle [pin_net [flop u_rebalance.field_valid] QN]
set candidate_idle [pin_net [flop u_rebalance.candidate_valid] QN]

# Released nets without a register of their own
# They are synthesis nets of release 1.0, so each is checked by its driver cell and a different base stops here.
set register_write [released_net _035109_ AND3x1_ASAP7_75t_L]
set access_pending [released_net _020117_ INVx1_ASAP7_75t_L]
set running_regs [released_net net5788 BUFx4_ASAP7_75t_L]
set running_engine [released_net net11878 INVx4_ASAP7_75t_L]

# Decode address 0x09
eco_cell eco_gate_address_high AND4x1_ASAP7_75t_L [list A [lindex $address_n 4] B [lindex $address_n 5] \
    C [lindex $address_n 6] D [lindex $address_n 7] Y eco_gap_address_high]
eco_cell eco_gate_address_ones NOR2x1_ASAP7_75t_L [list A [lindex $address_n 0] B [lindex $address_n 3] \
    Y eco_gap_address_ones]
eco_cell eco_gate_address AND4x1_ASAP7_75t_L [list A eco_gap_address_high B eco_gap_address_ones \
    C [lindex $address_n 1] D [lindex $address_n 2] Y eco_gap_address]

# Form the read and write strobes
eco_cell eco_gate_read AND3x4_ASAP7_75t_L [list A eco_gap_address B $access_pending C $running_regs Y eco_gap_read]
eco_cell eco_gate_write_n NAND2x2_ASAP7_75t_L [list A $register_write B eco_gap_address Y eco_gap_write_n]
eco_cell eco_gate_load NAND2x2_ASAP7_75t_L [list A eco_gap_write_n B $running_regs Y eco_gap_load]

# Add the register, its read-back and its true value
# A bit loads the write data when written, 0 in reset, and holds otherwise. The read term joins each bit of the
# read data ahead of its flop, where the released logic gives 0 for this address. The true value drives the long
# way to the compare, so its inverter is strong.
foreach bit $bits {
    eco_cell eco_gate_next_$bit OAI22x1_ASAP7_75t_L [list A1 eco_gap_write_n A2 [lindex $write_data_n $bit] \
        B1 eco_gap_load B2 eco_gap_value_n_$bit Y eco_gap_next_$bit]
    eco_cell [flop u_regs.min_gap $bit] SDFHx1_ASAP7_75t_L [list D eco_gap_next_$bit QN eco_gap_value_n_$bit]
    eco_cell eco_gate_value_$bit INVx3_ASAP7_75t_L [list A eco_gap_value_n_$bit Y eco_gap_value_$bit]
    set read_flop [released_inst [flop u_regs.ack_rdata $bit]]
    set read_data [[$read_flop findITerm D] getNet]
    eco_cell eco_gate_read_$bit AO21x1_ASAP7_75t_L [list A1 eco_gap_read A2 eco_gap_value_$bit B $read_data \
        Y eco_gap_read_data_$bit]
    eco_connect $read_flop D [eco_net eco_gap_read_data_$bit]
}

# Compare the threshold with the gap
# The chain carries the inverted borrow of threshold - min_gap, so each step is a majority of the inverted
# threshold bit, the gap bit and the step below. The upper byte is formed for both borrows of the lower one and
# selected at the end, which halves the depth. eco_gap_short is high when the threshold is below the gap.
# The compare sits by the threshold flops, whose single outputs have loads of their own, and the gap bits travel.
for {set bit 0} {$bit < 16} {incr bit} {
    set threshold_flop [flop u_rebalance.threshold $bit]
    if {$bit < 8} {
        dict set seed_near eco_gate_borrow_[expr {$bit + 1}] $threshold_flop
    } else {
        dict set seed_near eco_gate_upper_clear_[expr {$bit + 1}] $threshold_flop
        dict set seed_near eco_gate_upper_set_[expr {$bit + 1}] $threshold_flop
    }
}
dict set seed_near eco_gate_short [flop u_rebalance.threshold 15]
eco_cell eco_gate_borrow_1 AND2x2_ASAP7_75t_L [list A [lindex $threshold_n 0] B eco_gap_value_0 Y eco_gap_borrow_1]
for {set bit 1} {$bit < 8} {incr bit} {
    eco_cell eco_gate_borrow_[expr {$bit + 1}] MAJx2_ASAP7_75t_L [list A [lindex $threshold_n $bit] \
        B eco_gap_value_$bit C eco_gap_borrow_$bit Y eco_gap_borrow_[expr {$bit + 1}]]
}
eco_cell eco_gate_upper_clear_9 AND2x2_ASAP7_75t_L [list A [lindex $threshold_n 8] B eco_gap_value_8 \
    Y eco_gap_upper_clear_9]
eco_cell eco_gate_upper_set_9 OR2x2_ASAP7_75t_L [list A [lindex $threshold_n 8] B eco_gap_value_8 \
    Y eco_gap_upper_set_9]
for {set bit 9} {$bit < 16} {incr bit} {
    foreach case {clear set} {
        eco_cell eco_gate_upper_${case}_[expr {$bit + 1}] MAJx2_ASAP7_75t_L [list A [lindex $threshold_n $bit] \
            B eco_gap_value_$bit C eco_gap_upper_${case}_$bit Y eco_gap_upper_${case}_[expr {$bit + 1}]]
    }
}
eco_cell eco_gate_short AO21x1_ASAP7_75t_L [list A1 eco_gap_borrow_8 A2 eco_gap_upper_set_16 \
    B eco_gap_upper_clear_16 Y eco_gap_short]

# Send the engine to CLEAR in place of INSTALL at a short gap
# At the end of FIELD_DRAIN (state 6) the released logic chooses INSTALL (7) or CLEAR (9), so a short gap clears
# state bits 1 and 2 and sets bit 3. Bit 0 is 1 in both.
eco_cell eco_gate_state_high NOR2x1_ASAP7_75t_L [list A [lindex $state_n 1] B [lindex $state_n 2] \
    Y eco_gap_state_high]
eco_cell eco_gate_field_drain AND3x1_ASAP7_75t_L [list A eco_gap_state_high B [lindex $state_n 0] \
    C [lindex $state_n 3] Y eco_gap_field_drain]
eco_cell eco_gate_drained AND4x1_ASAP7_75t_L [list A $fetch_idle B $field_idle C $candidate_idle D eco_gap_short \
    Y eco_gap_drained]
eco_cell eco_gate_stop_n NAND3x1_ASAP7_75t_L [list A eco_gap_field_drain B eco_gap_drained C $running_engine \
    Y eco_gap_stop_n]
eco_cell eco_gate_stop INVx1_ASAP7_75t_L [list A eco_gap_stop_n Y eco_gap_stop]
foreach bit {1 2 3} {
    set state_flop [released_inst [flop u_rebalance.state $bit]]
    set next_state [[$state_flop findITerm D] getNet]
    if {$bit < 3} {
        eco_cell eco_gate_state_$bit AND2x2_ASAP7_75t_L [list A $next_state B eco_gap_stop_n Y eco_gap_state_$bit]
    } else {
        eco_cell eco_gate_state_$bit OR2x2_ASAP7_75t_L [list A $next_state B eco_gap_stop Y eco_gap_state_$bit]
    }
    eco_connect $state_flop D [eco_net eco_gap_state_$bit]
}
