Placement of both levels
========================

The slice was placed first and its slow, typical and fast timing views were written from
the placed database, one session a corner, from its constraints without the port driver.
The top was then synthesized against the slow view and placed with the four slices as
hard blocks. Both levels were placed at SS with 5 % OCV (10 % on the macros, which have a
typical view only), 33 ps of setup uncertainty and ideal clocks. Global placement ran
timing-driven, followed by electrical repair, detailed placement, setup repair and a
second detailed placement, all on estimated parasitics. Every flop was already its scan
twin, and the clock gates were kept.

=========  ===================  ========  ========  =========  ======  =====  ============
Level      Die (um)             WNS (ps)  TNS (ps)  Hold (ps)  Cells   SLVT   Utilization
=========  ===================  ========  ========  =========  ======  =====  ============
rob_slice  164.160 x 82.080     54.4      0         23.1       28,315  1.5 %  55.0 %
rob_top    343.008 x 226.800    66.3      0         15.6       24,378  2.9 %  80.4 %
=========  ===================  ========  ========  =========  ======  =====  ============

Both levels meet setup at placement with margin, which the clock tree and routing will
consume. The top's utilization counts the slices as macros. Hold is shown with ideal
clocks and means little before the tree.

Worst paths
-----------

Delays are at SS with the derates. Stages count the cells on the path, the launching flop
included.

=========  ============================================  ==============================================  ======  ==========
Level      Start                                         End                                             Stages  Slack (ps)
=========  ============================================  ==============================================  ======  ==========
rob_slice  ``u_regs.conflict_count[3]``                  ``u_regs.conflict_count[31]``                   18      54.4
rob_slice  ``u_regs.wait_cycles[0]``                     ``u_regs.wait_cycles[31]``                      29      59.0
rob_slice  ``u_regs.unimplemented_count[2]``             ``u_regs.unimplemented_count[31]``              21      59.1
rob_slice  ``u_regs.release_count[2]``                   ``u_regs.release_count[31]``                    22      65.0
rob_slice  ``u_input.main_data[76]``                     ``u_input.main_data[29]``                       23      65.6
rob_top    ``cpl2_data[57]``                             ``cluster[2].u_port.u_skid.main_data[79]``      10      66.3
rob_top    ``cpl6_data[15]``                             ``cluster[6].u_port.u_skid.main_data[79]``      11      71.6
rob_top    ``cpl5_data[8]``                              ``cluster[5].u_port.u_skid.main_data[79]``      11      72.0
rob_top    ``cpl7_data[9]``                              ``cluster[7].u_port.u_skid.main_data[79]``      11      73.2
rob_top    ``cpl3_data[9]``                              ``cluster[3].u_port.u_skid.main_data[79]``      11      78.3
=========  ============================================  ==============================================  ======  ==========

In the slice the four worst paths are the 32-bit event counters of the register block.
Synthesis built them as ripple chains of OR2 and OR4 cells (about 45 ps a stage at RVT),
because its estimate met the clock, and placement repair moved the tail of each chain to
SLVT. A counter with a carry-select split or a registered carry would remove them from the
top of the list. The fifth path runs from the data of the slice input register through the
window check back to the same register's load enable, 23 stages long, so the input
register's hold depends on the window result of the completion it holds.

In the top every one of the worst paths starts at a completion data pin with its 500 ps
budget and runs through the parity tree over 79 bits into the parity bit of the port skid
register. The tree itself is about 480 ps.

Second run
----------

The same flow on a later RTL, with ``DOMAINS`` at 104 and 3,998 registers in the slice, gave a slice of
158.760 x 79.380 um and a top of 331.992 x 224.100 um (spine 61.020 um, channel
10.152 um). The slice met setup with 90.9 ps to spare and the top with 51.0 ps.

=========  ============================================  ==============================================  ======  ==========
Level      Start                                         End                                             Stages  Slack (ps)
=========  ============================================  ==============================================  ======  ==========
rob_slice  ``u_regs.wait_cycles[3]``                     ``u_regs.wait_cycles[31]``                      17      90.9
rob_slice  ``u_picker.last_group[3]``                    ``u_window.expected[464]``                      18      91.7
rob_slice  ``u_picker.last_group[3]``                    ``u_window.expected[463]``                      18      91.8
rob_slice  ``u_picker.last_group[3]``                    ``u_window.expected[462]``                      18      93.8
rob_slice  ``u_picker.last_group[3]``                    ``u_window.expected[336]``                      19      94.5
rob_top    ``u_top_regs.parity_counter[7].count[0]``     ``u_top_regs.parity_counter[7].count[31]``      32      51.0
rob_top    ``cpl6_data[8]``                              ``cluster[6].u_port.u_skid.main_data[79]``      11      54.2
rob_top    ``cpl5_data[26]``                             ``cluster[5].u_port.u_skid.main_data[79]``      10      56.9
rob_top    ``cpl0_data[35]``                             ``cluster[0].u_port.u_skid.main_data[79]``      11      57.3
rob_top    ``cpl7_data[63]``                             ``cluster[7].u_port.u_skid.main_data[79]``      11      59.5
=========  ============================================  ==============================================  ======  ==========

The picker's grant now reaches the expected-sequence increment of the granted domain in
18 stages, the release loop that the plan fixes at one cycle. The top's worst path is a
32-bit parity error counter built as a ripple chain.

Not run
-------

The clock tree, routing and the ECO step were not run, so these figures carry no clock
skew, no routed parasitics and no hold repair. Scan chains are not stitched: each scan
flop's SI is tied to its own QN and its SE is on ``scan_en``.
