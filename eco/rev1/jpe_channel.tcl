# REVISION
# Bit 0 of the channel's revision field moves to the tie-high cell of its pair.
set bit0 [eco_net_of u_ring_node.u_metal_rev.rev0_lo L_LO]
eco_disconnect u_ring_node.u_metal_rev.rev0_lo L_LO
eco_connect u_ring_node.u_metal_rev.rev0_hi L_HI $bit0

# Moves a pin from its present net, a tie net for a spare, to another
proc rewire {cell pin net} {
  eco_disconnect $cell $pin
  eco_connect $cell $pin $net
}

# TAPPED NETS
# Bits 21 and 20 of each edge's sum, taken behind the placement buffers that
# have room under the fanout limit; the enables as the accumulator takes them
set sum_a_bit21 [eco_net_of place4736 X]
set sum_a_bit20 [eco_net_of place4745 X]
set sum_b_bit21 [eco_net_of place4726 X]
set sum_b_bit20 [eco_net_of place4738 X]
set enable_a [eco_net_of {u_edge_acc.en_a$_DFF_PN0_} D]
set enable_b [eco_net_of {u_edge_acc.en_b$_DFF_PN0_} D]
set core_reset [eco_net_of place5304 X]
set not_flags_write [eco_net_of _29192_ Y]
set write_data_bit3 [eco_net_of {u_ring_node.bus_wdata\[3\]$_DFF_P_} Q]
set flags_address [eco_net_of _29190_ Y]
set read_others_bit3 [eco_net_of _29325_ Y]

# EDGE A, CLUSTER SPARE_22
rewire spare_22_nor0 A $sum_a_bit21
rewire spare_22_nor0 B $sum_a_bit20
eco_connect spare_22_nor0 Y clamp_in_range_a
rewire spare_22_mux0 S clamp_in_range_a
rewire spare_22_mux0 A0 $enable_a
eco_connect spare_22_mux0 X clamp_term_a

# EDGE B, CLUSTER SPARE_31
rewire spare_31_nor0 A $sum_b_bit21
rewire spare_31_nor0 B $sum_b_bit20
eco_connect spare_31_nor0 Y clamp_in_range_b
rewire spare_31_mux0 S clamp_in_range_b
rewire spare_31_mux0 A0 $enable_b
eco_connect spare_31_mux0 X clamp_term_b

# FLAG, CLUSTER SPARE_22
# Next state: (flag and kept) or edge A's term or edge B's term
rewire spare_22_inv0 A clamp_term_b
eco_connect spare_22_inv0 Y clamp_term_b_n
rewire spare_22_aoi0 A1 clamp_flag
rewire spare_22_aoi0 A2 clamp_flag_kept
rewire spare_22_aoi0 B1 clamp_term_a
eco_connect spare_22_aoi0 Y clamp_next_n
rewire spare_22_nand0 A clamp_next_n
rewire spare_22_nand0 B clamp_term_b_n
eco_connect spare_22_nand0 Y clamp_next
rewire spare_22_ff0 D clamp_next
rewire spare_22_ff0 RESET_B $core_reset
eco_connect spare_22_ff0 Q clamp_flag
rewire spare_22_buf0 A clamp_flag
eco_connect spare_22_buf0 X clamp_flag_west

# SCAN
# The flag joins chain 2 between two flops beside the cluster whose link is
# a short net. The scan enable comes from a nearby copy with room under the
# fanout limit. Chain 3's link past the cluster runs on sram_bist_addr[2],
# which broke the antenna rule when it was routed again.
set previous [eco_net_of {u_interp.sum_taps_b\[28\]$_DFF_P_} Q]
set scan_enable [eco_net_of {u_interp.sum_taps_b\[29\]$_DFF_P_} SCE]
rewire spare_22_ff0 SCD $previous
rewire spare_22_ff0 SCE $scan_enable
rewire {u_interp.sum_taps_b\[27\]$_DFF_P_} SCD clamp_flag

# CLEAR AND READ-BACK, CLUSTER SPARE_09
# kept = not (write to CH_FLAGS and data bit 3)
rewire spare_09_inv0 A $not_flags_write
eco_connect spare_09_inv0 Y clamp_flags_write
rewire spare_09_nand0 A clamp_flags_write
rewire spare_09_nand0 B $write_data_bit3
eco_connect spare_09_nand0 Y clamp_kept_west
rewire spare_09_buf0 A clamp_kept_west
eco_connect spare_09_buf0 X clamp_flag_kept

# _29327_ forms the next bus_rdata[3] from the inverted bit 3 of three
# registers on A1; the flag's term for address 0x19 joins it there.
rewire spare_09_inv1 A $read_others_bit3
eco_connect spare_09_inv1 Y clamp_read_others
rewire spare_09_aoi0 A1 clamp_flag_west
rewire spare_09_aoi0 A2 $flags_address
rewire spare_09_aoi0 B1 clamp_read_others
eco_connect spare_09_aoi0 Y clamp_read_n
rewire _29327_ A1 clamp_read_n

# ANTENNA
# Address bit 5 of table A reaches its SRAM pin from Metal4, so that the long
# Metal3 run joins the driver before it joins the gate in the stricter reading.
eco_jumper u_table_a.u_macro {A_ADDR[5]} Metal4
