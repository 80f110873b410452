# REVISION
# Bit 0 of the top's revision field moves to the tie-high cell of its pair.
set bit0 [eco_net_of u_ring_master.u_node.u_metal_rev.rev0_lo L_LO]
eco_disconnect u_ring_master.u_node.u_metal_rev.rev0_lo L_LO
eco_connect u_ring_master.u_node.u_metal_rev.rev0_hi L_HI $bit0
