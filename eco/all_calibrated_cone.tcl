# ALL_CALIBRATED and ID 0x5444_4311 on spare gates
# The register file loads ack_rdata in its decode state from the local
# read data. STATUS bit 1 and ID bit 4 read 0 in the base, so each new bit
# is the old data input ORed with the cases that now read 1.

proc register {name suffix} {
    return "$name\$$suffix"
}

# local read in the decode state
# state 1 is decode, and addresses 0x0000 to 0x000C are local.
proc address {bit} {
    list q [register u_regfile.reg_addr\[$bit\] _DFFE_PP0P_]
}
gate nor4_2 address_low_zero [list A [address 4] B [address 5] C [address 6] D [address 7]]
gate nor4_2 address_middle_zero [list A [address 8] B [address 9] C [address 10] D [address 11]]
gate nor4_2 address_high_zero [list A [address 12] B [address 13] C [address 14] D [address 15]]
gate inv_2 state_0_n [list A [list q [register u_regfile.state\[0\] _DFFE_PP0P_]]]
gate nor4_2 decode_read [list \
    A [list q [register u_regfile.state\[2\] _DFFE_PP0P_]] B [list q [register u_regfile.state\[1\] _DFFE_PP0P_]] \
    C [list q [register u_regfile.reg_write _DFFE_PP0P_]] D {new state_0_n}]
gate nand4_2 local_read_n {A {new decode_read} B {new address_low_zero} C {new address_middle_zero} D {new address_high_zero}}
gate inv_2 local_read {A {new local_read_n}}

# old data of STATUS bit 1, mapped first to take the spare nearest the register
gate inv_2 status_old_n [list A [list d [register u_regfile.ack_rdata\[1\] _DFFE_PP_]]]

# ID bit 4, with the fourth input left on the tie
gate nor4_2 id_bit [list A [address 3] B [address 2] C {new local_read_n}]
gate nor2_2 id_bit_next_n [list A [list d [register u_regfile.ack_rdata\[4\] _DFFE_PP_]] B {new id_bit}] [register u_regfile.ack_rdata\[4\] _DFFE_PP_]
gate inv_2 id_bit_next {A {new id_bit_next_n}} [register u_regfile.ack_rdata\[4\] _DFFE_PP_]
rewire [register u_regfile.ack_rdata\[4\] _DFFE_PP_] {new id_bit_next}

# channels that are enabled and calibrated, two at a time
# The base already brings an inverted copy of most CALIBRATED bits to the
# register file, so those are tapped there rather than at the channels.
for {set channel 0} {$channel < 16} {incr channel} {
    set group [expr {$channel / 4}]
    set local [expr {$channel % 4}]
    set calibrated_n($channel) [inverted calibrated_n_$channel [register groups\[$group\].u_group.channels\[$local\].u_state.calibrated _DFFE_PP0P_]]
}
for {set pair 0} {$pair < 8} {incr pair} {
    set even [expr {2 * $pair}]
    set odd [expr {2 * $pair + 1}]
    gate a22oi_2 pair_ready_$pair [list \
        A1 [list q [register u_regfile.channel_enable\[$even\] _DFFE_PP1P_]] A2 $calibrated_n($even) \
        B1 [list q [register u_regfile.channel_enable\[$odd\] _DFFE_PP1P_]] B2 $calibrated_n($odd)]
}
gate nand4_2 low_pairs_n {A {new pair_ready_0} B {new pair_ready_1} C {new pair_ready_2} D {new pair_ready_3}}
gate nand4_2 high_pairs_n {A {new pair_ready_4} B {new pair_ready_5} C {new pair_ready_6} D {new pair_ready_7}}
gate nor2_2 all_calibrated {A {new low_pairs_n} B {new high_pairs_n}}

# STATUS bit 1
gate nand4_2 status_bit_n [list A [address 3] B [address 2] C {new local_read} D {new all_calibrated}]
gate nand2_2 status_bit_next {A {new status_old_n} B {new status_bit_n}} [register u_regfile.ack_rdata\[1\] _DFFE_PP_]
rewire [register u_regfile.ack_rdata\[1\] _DFFE_PP_] {new status_bit_next}
