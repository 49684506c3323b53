# rob_top, revision 0x02: ID revision 0x01 to 0x02, and parity counters that hold at 0xFFFF
#   count_full = &count
#   gate enable = (parity_error & ~count_full) | parity_clear | reset
# The gate enable is a NAND2 of ~parity_error (pin A) and ~(parity_clear | reset) (pin B).
# The counter's carry into bit 15, ~&count[14:0], is the A2 input of the AO33 ahead of
# count[15], so ~count_full = ~carry | ~count[15] and count_full is a NOR2 of that input
# and count[15]/QN. Pin A of the NAND2 moves to ~parity_error | count_full, from an AO21
# with A1 and A2 joined or from an OA21 whose B is tied high.
# Distances are from the spare cluster to the NAND2 and to count[15], on layout-8.

# revision bit 0 falls and bit 1 rises; the kept ties are left driving nothing
new net eco_revision_0
connect spare_c49_tielo/L eco_revision_0
move net:u_top_regs.g_revision[0].u_bit.g_high.u_tie/H eco_revision_0
new net eco_revision_1
connect spare_c43_tiehi/H eco_revision_1
move net:u_top_regs.g_revision[1].u_bit.g_low.u_tie/L eco_revision_1

# counter 0: cluster c42, 14 and 14 um
new net eco_full_0
connect spare_c42_nor0/A net:u_top_regs.parity_counter[0].count[15]/D<A2
connect spare_c42_nor0/B net:u_top_regs.parity_counter[0].count[15]/QN
connect spare_c42_nor0/Y eco_full_0
new net eco_enable_0
connect spare_c42_ao21/A1 net:u_top_regs.parity_counter[0].u_gate.u_icg/ENA<A
connect spare_c42_ao21/A2 net:u_top_regs.parity_counter[0].u_gate.u_icg/ENA<A
connect spare_c42_ao21/B eco_full_0
connect spare_c42_ao21/Y eco_enable_0
connect u_top_regs.parity_counter[0].u_gate.u_icg/ENA<A eco_enable_0

# counter 1: cluster c49, 12 and 6 um
new net eco_full_1
connect spare_c49_nor0/A net:u_top_regs.parity_counter[1].count[15]/D<A2
connect spare_c49_nor0/B net:u_top_regs.parity_counter[1].count[15]/QN
connect spare_c49_nor0/Y eco_full_1
new net eco_enable_1
connect spare_c49_ao21/A1 net:u_top_regs.parity_counter[1].u_gate.u_icg/ENA<A
connect spare_c49_ao21/A2 net:u_top_regs.parity_counter[1].u_gate.u_icg/ENA<A
connect spare_c49_ao21/B eco_full_1
connect spare_c49_ao21/Y eco_enable_1
connect u_top_regs.parity_counter[1].u_gate.u_icg/ENA<A eco_enable_1

# counter 2: cluster c42, 12 and 14 um
# The error net's cut back from the gate would leave a via's landing on M3 below the
# minimum area, so that net keeps its loads and the clock gate takes a new enable from a
# spare NAND2 of the same inputs instead.
new net eco_full_2
connect spare_c42_nor1/A net:u_top_regs.parity_counter[2].count[15]/D<A2
connect spare_c42_nor1/B net:u_top_regs.parity_counter[2].count[15]/QN
connect spare_c42_nor1/Y eco_full_2
new net eco_error_2
new net eco_high_c42
connect spare_c42_tiehi/H eco_high_c42
connect spare_c42_oa21/A1 net:u_top_regs.parity_counter[2].u_gate.u_icg/ENA<A
connect spare_c42_oa21/A2 eco_full_2
connect spare_c42_oa21/B eco_high_c42
connect spare_c42_oa21/Y eco_error_2
new net eco_enable_2
connect spare_c42_nand0/A eco_error_2
connect spare_c42_nand0/B net:u_top_regs.parity_counter[2].u_gate.u_icg/ENA<B
connect spare_c42_nand0/Y eco_enable_2
connect u_top_regs.parity_counter[2].u_gate.u_icg/ENA eco_enable_2

# counter 3: cluster c51, 19 and 15 um; the OA21 of c47 has no clean way to both of its
# inputs beside the held wires, so c47 serves counter 4 alone
new net eco_full_3
connect spare_c51_nor0/A net:u_top_regs.parity_counter[3].count[15]/D<A2
connect spare_c51_nor0/B net:u_top_regs.parity_counter[3].count[15]/QN
connect spare_c51_nor0/Y eco_full_3
new net eco_enable_3
connect spare_c51_ao21/A1 net:u_top_regs.parity_counter[3].u_gate.u_icg/ENA<A
connect spare_c51_ao21/A2 net:u_top_regs.parity_counter[3].u_gate.u_icg/ENA<A
connect spare_c51_ao21/B eco_full_3
connect spare_c51_ao21/Y eco_enable_3
connect u_top_regs.parity_counter[3].u_gate.u_icg/ENA<A eco_enable_3

# counter 4: cluster c47, 18 and 13 um
new net eco_full_4
connect spare_c47_nor0/A net:u_top_regs.parity_counter[4].count[15]/D<A2
connect spare_c47_nor0/B net:u_top_regs.parity_counter[4].count[15]/QN
connect spare_c47_nor0/Y eco_full_4
new net eco_enable_4
connect spare_c47_ao21/A1 net:u_top_regs.parity_counter[4].u_gate.u_icg/ENA<A
connect spare_c47_ao21/A2 net:u_top_regs.parity_counter[4].u_gate.u_icg/ENA<A
connect spare_c47_ao21/B eco_full_4
connect spare_c47_ao21/Y eco_enable_4
# the error net's other load has no access point beside the held wires, so its tap
# starts at the buffer that drives it
tap net:u_top_regs.parity_counter[4].u_gate.u_icg/ENA<A u_top_regs.parity_counter[4].u_gate.u_icg/ENA<A<
connect u_top_regs.parity_counter[4].u_gate.u_icg/ENA<A eco_enable_4

# counter 5: cluster c35, 18 and 9 um
new net eco_full_5
connect spare_c35_nor1/A net:u_top_regs.parity_counter[5].count[15]/D<A2
connect spare_c35_nor1/B net:u_top_regs.parity_counter[5].count[15]/QN
connect spare_c35_nor1/Y eco_full_5
new net eco_enable_5
new net eco_high_c35
connect spare_c35_tiehi/H eco_high_c35
connect spare_c35_oa21/A1 net:u_top_regs.parity_counter[5].u_gate.u_icg/ENA<A
connect spare_c35_oa21/A2 eco_full_5
connect spare_c35_oa21/B eco_high_c35
connect spare_c35_oa21/Y eco_enable_5
connect u_top_regs.parity_counter[5].u_gate.u_icg/ENA<A eco_enable_5

# counter 6: cluster c49, 16 and 12 um
new net eco_full_6
connect spare_c49_nor1/A net:u_top_regs.parity_counter[6].count[15]/D<A2
connect spare_c49_nor1/B net:u_top_regs.parity_counter[6].count[15]/QN
connect spare_c49_nor1/Y eco_full_6
new net eco_enable_6
new net eco_high_c49
connect spare_c49_tiehi/H eco_high_c49
connect spare_c49_oa21/A1 net:u_top_regs.parity_counter[6].u_gate.u_icg/ENA<A
connect spare_c49_oa21/A2 eco_full_6
connect spare_c49_oa21/B eco_high_c49
connect spare_c49_oa21/Y eco_enable_6
connect u_top_regs.parity_counter[6].u_gate.u_icg/ENA<A eco_enable_6

# counter 7: cluster c35, 17 and 10 um
new net eco_full_7
connect spare_c35_nor0/A net:u_top_regs.parity_counter[7].count[15]/D<A2
connect spare_c35_nor0/B net:u_top_regs.parity_counter[7].count[15]/QN
connect spare_c35_nor0/Y eco_full_7
new net eco_enable_7
connect spare_c35_ao21/A1 net:u_top_regs.parity_counter[7].u_gate.u_icg/ENA<A
connect spare_c35_ao21/A2 net:u_top_regs.parity_counter[7].u_gate.u_icg/ENA<A
connect spare_c35_ao21/B eco_full_7
connect spare_c35_ao21/Y eco_enable_7
connect u_top_regs.parity_counter[7].u_gate.u_icg/ENA<A eco_enable_7
