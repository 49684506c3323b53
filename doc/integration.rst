Integration notes
=================

The engine is delivered as one hard block, ``rob_top``, which contains four
hardened copies of ``rob_slice``. Chip integration places ``rob_top`` beside
the core clusters on its west edge and routes the egress ports from its east
edge to the Interlaken transmitters at the far die edge.

Clocks
------

``core_clk`` enters on the south edge and drives one tree in the top, which
balances to the insertion delay of each slice's own tree. ``reg_clk`` is
asynchronous to it. In shift mode both clocks run at 100 MHz at most.

Port budgets are counted from the mean clock arrival at the block's port
registers, not from the ``core_clk`` pin. The 722 ps outside the block on the
egress ports, and the 500 ps on the completion ports, are therefore valid only
if the chip clocks the transmitters and the cluster port registers with the
same insertion delay as the block's port registers. The block reports that
insertion for each corner with its timing views. The chip's clock tree must
match it within the port skew that sign-off allows (5% of the period or
30 ps); otherwise the difference comes out of the outside budget.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous and may be driven from any
source. Each must stay low for at least 40 ns with its clock running. The
reset behaviour, including a register access that meets a reset, is specified
in doc/interface.rst.

Test
----

``test_mode`` and ``scan_en`` are 1 during scan shift and 0 otherwise.
``test_mode`` also holds the top's clock gates open, so that capture cycles
clock every register of the top. The reset synchronisers are on the scan
chains, so the tester controls the internal resets through them. The memory BIST is
started and read through the register port and needs no test pins.

Power
-----

VDD and VSS enter on M9 from bumps on two 40 um grids of their own. The two
release-FIFO macro pairs draw most of the local current and lie under
separate bumps. The static IR-drop budget is 0.5% inside each slice and 2.5%
in the top.
