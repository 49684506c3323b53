# expect: has 2 drivers
# a spare inverter's output put on the net that u_regs.wait_seen drives
connect spare_c18_inv0/Y net:u_regs.wait_seen/QN
