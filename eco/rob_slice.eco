# rob_slice, revision 0x02: STICKY bit 4 CONFLICT on the spares of cluster c18
#   conflict_sticky <= ~reset & (event_conflict | (conflict_sticky & ~(sticky_write & data[4])))
#                    = (~cancel & conflict & ~reset) | (conflict_sticky & ~(clear | reset))
#   status word 0 (STICKY) reads conflict_sticky at bit 4
# Terms of the released netlist, named from registers near them:
#   conflict_seen/D is an AND3 of conflict (A), ~(conflict_clear | reset) (B) and ~cancel (C),
#   and event_conflict = conflict & ~cancel; the B input's AO21 takes reset on its B pin
#   sticky_write is the B2 input of the AO331 ahead of sticky[0]
#   data[4] is the inverter of data[4]/QN, found behind the hold mux of data[4]/D
#   ~(address[3:0] == 0) is the select of sticky[0] in the read mux of reply_data[0]
#   the status product of bit 4 (~status_value[4], with the select of each source) is
#   the A3 input of the AO32 behind reply_data[4]/D
# The flop has QN alone, so it stores the bit and QN gives its complement. c18 lies 3 to 5 um
# from conflict_seen, sticky[0], the reset buffer and the read mux of bit 4, 25 um from
# the sticky write decode and the select, and 31 um from the nearest pin of data[4].

# ~(sticky_write & data[4]), and the clear or reset that drops the bit
new net eco_keep
connect spare_c18_nand0/A net:u_regs.sticky[0]/D<A<B2
connect spare_c18_nand0/B net:u_regs.data[4]/D<A<A<A2
connect spare_c18_nand0/Y eco_keep
# The taps start at pins of the gates named above. The pins that lie nearest the cluster
# (the AO331 of sticky[3], a gate of the window's enables for data[4]) have no clean way
# out beside the held wires.
tap net:u_regs.sticky[0]/D<A<B2 u_regs.sticky[0]/D<A<B2
tap net:u_regs.data[4]/D<A<A<A2 u_regs.data[4]/D<A<A<A2
new net eco_drop
connect spare_c18_nand1/A eco_keep
connect spare_c18_nand1/B net:reset/QN
connect spare_c18_nand1/Y eco_drop

# conflict_sticky & ~drop
new net eco_hold
connect spare_c18_nor0/A net:spare_c18_flop0/QN
connect spare_c18_nor0/B eco_drop
connect spare_c18_nor0/Y eco_hold

# conflict & ~reset
new net eco_conflict_n
connect spare_c18_inv1/A net:u_regs.conflict_seen/D<A
connect spare_c18_inv1/Y eco_conflict_n
new net eco_set
connect spare_c18_nor1/A eco_conflict_n
connect spare_c18_nor1/B net:u_regs.conflict_seen/D<B<A<B
connect spare_c18_nor1/Y eco_set

# ~cancel comes late, so it enters at the last gate
new net eco_sticky_next
connect spare_c18_ao21/A1 net:u_regs.conflict_seen/D<C
connect spare_c18_ao21/A2 eco_set
connect spare_c18_ao21/B eco_hold
connect spare_c18_ao21/Y eco_sticky_next
connect spare_c18_flop0/D eco_sticky_next

# read: the status product of bit 4 also needs ~select | ~conflict_sticky
new net eco_status_4
connect spare_c18_oa21/A1 net:u_regs.reply_data[0]/D<B2<A2<A<A1
connect spare_c18_oa21/A2 net:spare_c18_flop0/QN
connect spare_c18_oa21/B net:u_regs.reply_data[4]/D<A<A1<A3
connect spare_c18_oa21/Y eco_status_4
tap net:u_regs.reply_data[0]/D<B2<A2<A<A1 u_regs.reply_data[0]/D<B2<A2<A<A1
connect u_regs.reply_data[4]/D<A<A1<A3 eco_status_4
