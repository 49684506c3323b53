# rob_slice: the wait sticky bit is set only by a wait that lasts two cycles
#   wait_seen_last <= wait_seen
#   sticky_set[3] = wait_seen & wait_seen_last
# The flops have QN alone: u_regs.wait_seen/QN carries ~wait_seen, and the spare
# flop's QN gives ~wait_seen_last. Cluster c18 lies 10 and 6 um from the two registers.

# wait_seen_last
new net eco_wait_seen
connect spare_c18_inv0/A net:u_regs.wait_seen/QN
connect spare_c18_inv0/Y eco_wait_seen
connect spare_c18_flop0/D eco_wait_seen

# ~sticky_set[3] = ~wait_seen | ~wait_seen_last, from an AO21 with A1 and A2 together
new net eco_sticky_set_n
connect spare_c18_ao21/A1 net:u_regs.wait_seen/QN
connect spare_c18_ao21/A2 net:u_regs.wait_seen/QN
connect spare_c18_ao21/B net:spare_c18_flop0/QN
connect spare_c18_ao21/Y eco_sticky_set_n

# the sticky bit's next state reads ~sticky_set[3] where it read ~wait_seen
move net:u_regs.wait_seen/QN eco_sticky_set_n cone:u_regs.sticky[3]/D
