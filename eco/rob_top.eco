# rob_top: ID revision 0x01 to 0x02, and a march start written while a march runs is
# held and starts the next march when the current one ends
#   start_pending <= bist_busy & (start_march | start_pending)
#   bist_start = ~bist_busy & (start_march | start_pending)
# bist_busy is u_bist_ctrl.running. The flops have QN alone: start_march/QN and
# running/QN carry the complements, and every reader of start_march takes ~start_march.
# Cluster c47 lies 20 and 24 um from the two registers, c49 14 and 11 um from the two revision ties.

# revision bit 0 falls and bit 1 rises; the kept ties are left driving nothing
new net eco_revision_0
connect spare_c49_tielo/L eco_revision_0
move net:u_top_regs.g_revision[0].u_bit.g_high.u_tie/H eco_revision_0
new net eco_revision_1
connect spare_c49_tiehi/H eco_revision_1
move net:u_top_regs.g_revision[1].u_bit.g_low.u_tie/L eco_revision_1

# ~bist_start drives the net that start_march/QN drove, so that its readers and their wires
# stay as they are. The register's QN moves to a net of its own, for the spares and for its
# scan successor, u_top_regs.parity_clear[3], which sits behind the repair buffer on the old
# net. Later lines that name start_march/QN find the new net.
new net eco_start
connect spare_c47_ao21/Y net:u_top_regs.start_march/QN
connect u_top_regs.start_march/QN eco_start
connect u_top_regs.parity_clear[3]/SI eco_start

# bist_busy
new net eco_busy
connect spare_c47_inv0/A net:u_bist_ctrl.running/QN
connect spare_c47_inv0/Y eco_busy

# start_march | start_pending, and its complement
new net eco_request
connect spare_c47_nand0/A net:u_top_regs.start_march/QN
connect spare_c47_nand0/B net:spare_c47_flop0/QN
connect spare_c47_nand0/Y eco_request
new net eco_request_n
connect spare_c47_inv1/A eco_request
connect spare_c47_inv1/Y eco_request_n

# start_pending on the spare flop
new net eco_pending_next
connect spare_c47_nor0/A net:u_bist_ctrl.running/QN
connect spare_c47_nor0/B eco_request_n
connect spare_c47_nor0/Y eco_pending_next
connect spare_c47_flop0/D eco_pending_next

# ~bist_start = bist_busy | (~start_march & ~start_pending)
connect spare_c47_ao21/A1 net:u_top_regs.start_march/QN
connect spare_c47_ao21/A2 net:spare_c47_flop0/QN
connect spare_c47_ao21/B eco_busy
