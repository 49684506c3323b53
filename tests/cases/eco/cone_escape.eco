# expect: feeds more than
# every load of ~wait_seen lies in the fan-in of the counter gate's enable, and some feed
# other registers too
new net eco_escape
connect spare_c18_inv1/Y eco_escape
move net:u_regs.wait_seen/QN eco_escape cone:u_regs.u_counter_gate.u_icg/ENA
