# the memory test selects held at 1 in bist, as the constraints did before they left them free:
# no path from a select is then timed
set_case_analysis 0 [get_pins -quiet {u_march.active_q*/QN u_fifo_march.active_q*/QN u_slice*/u_march.active_q*/QN}]
