# Rehearsal of a metal-only change on the channel (not released).
#
# 1. Metal revision 1: bit 0 of the revision field moves from its tie-low
#    cell to the tie-high cell beside it.
# 2. One spare gate into one spare flop: the NAND2 of cluster spare_10 drives
#    the D pin of that cluster's first flop, in place of the tie.
#
# The scratch RTL variant (rtl.patch beside this file) makes the same change
# to jpe_metal_rev; the spare flop and gate have no counterpart in the RTL.
# Cells are named as in the base; eco_* procedures come from the stage.

set bit0 [eco_net_of u_ring_node.u_metal_rev.rev0_lo L_LO]
eco_disconnect u_ring_node.u_metal_rev.rev0_lo L_LO
eco_connect u_ring_node.u_metal_rev.rev0_hi L_HI $bit0

eco_disconnect spare_10_ff0 D
eco_connect spare_10_nand0 Y rehearsal_spare_10_d
eco_connect spare_10_ff0 D rehearsal_spare_10_d
