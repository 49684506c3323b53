Partition budgets
=================

Each ``rob_slice`` is timed on its own against port budgets that stand in for
the top. Every slice input is launched by a top register and every slice output
is captured by one, so a budget covers the top's part of one register-to-register
path. The budgets count from the mean ``core_clk`` arrival at the slice's own
registers, which the slice tree balances against the top's tree.

Slice budgets
-------------

The slice constraints set the budgets below. The period is 1,111 ps in
func and bist and 10,000 ps in shift, with 33 ps setup and 8 ps hold
uncertainty in every mode.

==================  ==============================================================  =====  ===========  ===========
Group               Ports                                                           Dir    func, bist   shift
==================  ==============================================================  =====  ===========  ===========
reset               ``rst_n``                                                       in     0 to 500     0 to 4,000
completion          ``in_valid``, ``in_local``, ``in_seq``, ``in_desc``             in     0 to 500     0 to 4,000
completion_ready    ``in_ready``                                                    out    0 to 500     0 to 4,000
release             ``out_valid``, ``out_desc``                                     out    0 to 500     0 to 4,000
release_ready       ``out_ready``                                                   in     0 to 500     0 to 4,000
register_request    ``rb_req``, ``rb_write``, ``rb_addr``, ``rb_wdata``             in     0 to 500     0 to 4,000
register_reply      ``rb_ack``, ``rb_rdata``                                        out    0 to 500     0 to 4,000
bist_start          ``mb_start``                                                    in     0 to 500     0 to 4,000
bist_result         ``mb_done``, ``mb_fail``                                        out    0 to 500     0 to 4,000
scan_in             ``scan_in``                                                     in     0 to 500     0 to 4,000
scan_out            ``scan_out``                                                    out    0 to 500     0 to 4,000
==================  ==============================================================  =====  ===========  ===========

The figures are the minimum and maximum input or output delay in ps. The
slice sign-off configuration states the same values (0.0 and 0.5 ns in func
and bist, 0.0 and 4.0 ns in shift) for every port, with a ``BUFx4_ASAP7_75t_R``
driver and a 4 fF load. ``scan_en`` is held by case analysis in every mode and
has no budget.

Derivation
~~~~~~~~~~

Of the 1,078 ps left after setup uncertainty, the top keeps 500 ps for its
clock-to-output, its wire to the slice pin and its setup, and the slice keeps
578 ps for one pin-to-register path. The minimum of 0 ps leaves all hold
margin to the slice, because a top register can sit beside a slice pin.

The top floorplan places the four slices 2 x 2 around a horizontal spine. The
die is 331.992 x 224.100 um and each slice 158.760 x 79.380 um, placed with a
2.16 um margin. The spine runs from y = 81.54 to 142.56 um (61.02 um tall) and
the channel between west and east slices is 10.152 um wide. The slices are
mirrored so that every slice pin faces the spine, at the end of the slice
edge next to the channel. The completion ports enter at the spine's west
end, and the egress ports and the FIFO macros are at its east end.

The distances below are measured in the final layout of run layout-4, from
the slice pin to the first top cell on the net, through repeaters, as a
Manhattan distance between pin centres. A register is named where the net
reaches one directly, and otherwise the first gate.

==================  ===================  =====================  ==========  ===========================
Group               West slices (0, 2)   East slices (1, 3)     Repeaters   First top cell
==================  ===================  =====================  ==========  ===========================
reset               2 to 3 um            3 um                   2 at most   reset distribution register
completion          57 to 104 um         132 to 184 um          5 at most   crossbar lane skid register
completion_ready    82 to 97 um          141 to 176 um          2 at most   gate
release             1 to 100 um          2 to 21 um             2 at most   gate of the egress merge
release_ready       48 to 53 um          8 to 15 um             2 at most   egress merge ready register
register_request    8 to 95 um           5 to 100 um            5 at most   register bus register
register_reply      24 to 74 um          22 to 71 um            1 at most   gate
bist_start          17 to 43 um          14 to 15 um            2 at most   BIST controller start register
bist_result         42 to 87 um          38 to 83 um            2 at most   gate
scan                82 to 143 um         82 to 143 um           4 at most   scan pin of the top
==================  ===================  =====================  ==========  ===========================

The longest top wire is the completion path to an east slice, about 184 um
from a crossbar register at the west end with five repeaters. The inputs are
thus not launched beside the slice pins, as the derivation assumes, but the
measured slack below shows that the completion paths still meet the period
with over 440 ps to spare at SS. Four groups reach a gate before the top's
register. The release outputs pass the egress merge logic on their way to
the FIFO, and their paths are the tightest at the slice boundary.

Top budgets
-----------

The top's own ports are budgeted against the mean clock arrival at the
registers of the port's clock (``-reference_pin`` on the register nearest that
mean), so that the figures stay valid whatever the insertion delay of the
chip's tree, as long as the chip matches it.

======================================  =====  ========  =================  ==================
Ports                                   Dir    Clock     func, bist (ps)    shift (ps)
======================================  =====  ========  =================  ==================
``cpl<i>_valid``, ``cpl<i>_data``       in     core_clk  0 to 500           0 to 4,000
``cpl<i>_ready``                        out    core_clk  0 to 500           0 to 4,000
``eg<p>_ready``                         in     core_clk  0 to 722           0 to 4,000
``eg<p>_valid``, ``eg<p>_data``         out    core_clk  0 to 722           0 to 4,000
``csr_req``, ``csr_write``,             in     reg_clk   0 to 1,600         0 to 4,000
``csr_addr``, ``csr_wdata``
``csr_ack``, ``csr_rdata``              out    reg_clk   0 to 1,600         0 to 4,000
``scan_in[30:0]``, ``scan_out[30:0]``   both   core_clk  0 to 500           0 to 4,000
``scan_in[31]``, ``scan_out[31]``       both   reg_clk   0 to 500           0 to 4,000
``core_rst_n``                          in     none      1,111 at most      1,111 at most
``reg_rst_n``                           in     none      4,000 at most      4,000 at most
======================================  =====  ========  =================  ==================

The resets are bounded by ``set_max_delay -ignore_clock_latency`` to their
first synchroniser stage and have no hold check.

The reference at each corner is the mean arrival in the flat design of run
release-1.1 (layout-7), measured by ``scripts/clock_report.tcl`` (``make clock-report``) in
func mode with the constraints' derates. The insertion at the port registers
is measured without derates.

======  ==========================  =========================  ==============================
Corner  Reference, core_clk (ps)    Reference, reg_clk (ps)    Port registers, mean (ps)
======  ==========================  =========================  ==============================
SS      540.8                       164.6                      501.5, 535.2, 169.1
TT      383.2                       116.0                      356.0, 378.6, 119.0
FF      291.5                       87.8                       271.2, 287.4, 89.9
======  ==========================  =========================  ==============================

The port register figures are, in order, the completion, egress and
register port registers. The top's own ``core_clk`` registers arrive at a
mean of 533.8 ps at SS and the slices' at 550.3 to 556.6 ps, so the flat
reference lies between them. The completion ports' capture registers stand
ahead of the rest by design (Plan, Completion inputs). In the top's own sign-off, where the slices are
timing abstracts, the reference is the mean of the top's registers alone.

Measured slack
--------------

This section is generated by ``scripts/flat_budgets.py`` from the reports of
``scripts/flat_budgets.tcl`` on the final netlists and parasitics of run
release-1.4. The command is::

  python3 scripts/flat_budgets.py --run RUN --doc doc/budgets.rst --out build/docs/budgets.rst \
    build/rob_top/budgets/*.txt

Each figure is the worst slack in ps of the paths through the group's pins of
that slice instance, in the flat design with the top's constraints. Setup is
timed at SS, hold at SS and at FF.

Functional mode
~~~~~~~~~~~~~~~

================  ========  ========  ========  ========  ========
Group             Check     u_slice0  u_slice1  u_slice2  u_slice3
================  ========  ========  ========  ========  ========
reset             setup SS  723.1     727.2     717.8     693.8
reset             hold SS   189.4     182.3     187.6     210.6
reset             hold FF   70.2      68.9      70.8      79.7
completion        setup SS  430.4     358.8     504.9     415.4
completion        hold SS   224.6     293.0     212.7     291.7
completion        hold FF   96.2      131.4     89.5      128.0
completion_ready  setup SS  399.6     323.8     420.9     277.8
completion_ready  hold SS   263.4     321.8     251.6     344.0
completion_ready  hold FF   116.9     145.4     109.5     157.1
release           setup SS  144.9     186.1     86.5      150.2
release           hold SS   181.9     119.9     183.1     116.7
release           hold FF   89.3      59.5      88.4      57.0
release_ready     setup SS  396.2     426.1     379.0     405.4
release_ready     hold SS   205.1     172.6     213.1     191.9
release_ready     hold FF   86.7      73.6      92.8      80.8
register_request  setup SS  406.6     420.2     441.8     444.0
register_request  hold SS   241.4     231.1     208.2     205.3
register_request  hold FF   102.3     94.5      84.2      84.2
register_reply    setup SS  663.6     663.9     620.5     627.8
register_reply    hold SS   110.9     110.7     155.6     158.8
register_reply    hold FF   51.6      50.9      73.9      77.0
bist_start        setup SS  702.5     692.0     679.2     672.0
bist_start        hold SS   184.5     190.9     206.1     206.0
bist_start        hold FF   77.4      80.0      86.2      86.1
bist_result       setup SS  559.4     571.3     611.8     616.6
bist_result       hold SS   193.4     186.0     147.7     144.7
bist_result       hold FF   95.9      94.5      74.4      72.5
scan_in           setup SS  140.7     113.9     179.2     157.5
scan_in           hold SS   154.3     170.3     125.3     119.8
scan_in           hold FF   69.1      76.9      57.8      53.9
scan_out          setup SS  139.1     150.6     177.5     170.2
scan_out          hold SS   276.3     281.0     241.0     232.2
scan_out          hold FF   133.8     135.6     111.7     107.7
================  ========  ========  ========  ========  ========

BIST mode
~~~~~~~~~

================  ========  ========  ========  ========  ========
Group             Check     u_slice0  u_slice1  u_slice2  u_slice3
================  ========  ========  ========  ========  ========
reset             setup SS  723.1     727.2     717.8     693.8
reset             hold SS   189.4     182.3     187.6     210.6
reset             hold FF   70.2      68.9      70.8      79.7
completion        setup SS  430.4     358.8     504.9     415.4
completion        hold SS   224.6     293.0     212.7     291.7
completion        hold FF   96.2      131.4     89.5      128.0
completion_ready  setup SS  399.6     323.8     420.9     277.8
completion_ready  hold SS   263.4     321.8     251.6     344.0
completion_ready  hold FF   116.9     145.4     109.5     157.1
release           setup SS  144.9     186.1     86.5      150.2
release           hold SS   181.9     119.9     183.1     116.7
release           hold FF   89.3      59.5      88.4      57.0
release_ready     setup SS  396.2     426.1     379.0     405.4
release_ready     hold SS   205.1     172.6     213.1     191.9
release_ready     hold FF   86.7      73.6      92.8      80.8
register_request  setup SS  406.6     420.2     441.8     444.0
register_request  hold SS   241.4     231.1     208.2     205.3
register_request  hold FF   102.3     94.5      84.2      84.2
register_reply    setup SS  663.6     663.9     620.5     627.8
register_reply    hold SS   110.9     110.7     155.6     158.8
register_reply    hold FF   51.6      50.9      73.9      77.0
bist_start        setup SS  702.5     692.0     679.2     672.0
bist_start        hold SS   184.5     190.9     206.1     206.0
bist_start        hold FF   77.4      80.0      86.2      86.1
bist_result       setup SS  559.4     571.3     611.8     616.6
bist_result       hold SS   193.4     186.0     147.7     144.7
bist_result       hold FF   95.9      94.5      74.4      72.5
scan_in           setup SS  141.0     114.1     179.4     157.7
scan_in           hold SS   154.4     170.5     125.5     119.9
scan_in           hold FF   69.1      76.9      57.8      53.9
scan_out          setup SS  138.8     150.4     177.3     169.9
scan_out          hold SS   276.2     280.9     240.9     232.1
scan_out          hold FF   133.8     135.6     111.7     107.7
================  ========  ========  ========  ========  ========

Shift mode
~~~~~~~~~~

================  ========  ========  ========  ========  ========
Group             Check     u_slice0  u_slice1  u_slice2  u_slice3
================  ========  ========  ========  ========  ========
reset             setup SS  9612.1    9616.2    9606.8    9582.8
reset             hold SS   189.4     182.3     187.6     210.6
reset             hold FF   70.2      68.9      70.8      79.7
completion        setup SS  9319.4    9247.8    9393.9    9304.4
completion        hold SS   224.6     293.0     212.7     291.7
completion        hold FF   96.2      131.4     89.5      128.0
completion_ready  setup SS  9288.6    9212.8    9309.9    9166.8
completion_ready  hold SS   263.4     321.8     251.6     344.0
completion_ready  hold FF   116.9     145.4     109.5     157.1
release           setup SS  9033.9    9075.1    8975.5    9039.2
release           hold SS   181.9     119.9     183.1     116.7
release           hold FF   89.3      59.5      88.4      57.0
release_ready     setup SS  9285.2    9315.1    9268.0    9294.4
release_ready     hold SS   205.1     172.6     213.1     191.9
release_ready     hold FF   86.7      73.6      92.8      80.8
register_request  setup SS  9295.6    9309.2    9330.8    9333.0
register_request  hold SS   241.4     231.1     208.2     205.3
register_request  hold FF   102.3     94.5      84.2      84.2
register_reply    setup SS  9552.6    9552.9    9509.5    9516.8
register_reply    hold SS   110.9     110.7     155.6     158.8
register_reply    hold FF   51.6      50.9      73.9      77.0
bist_start        setup SS  9591.5    9581.0    9568.2    9561.0
bist_start        hold SS   184.5     190.9     206.1     206.0
bist_start        hold FF   77.4      80.0      86.2      86.1
bist_result       setup SS  9492.6    9488.7    9528.7    9535.3
bist_result       hold SS   270.3     273.5     236.1     230.5
bist_result       hold FF   123.1     125.5     107.6     104.3
scan_in           setup SS  5536.0    5509.1    5574.4    5552.7
scan_in           hold SS   152.6     168.7     123.7     118.1
scan_in           hold FF   68.2      76.1      56.9      53.1
scan_out          setup SS  5525.7    5537.3    5564.1    5556.8
scan_out          hold SS   278.0     282.7     242.7     233.9
scan_out          hold FF   134.6     136.5     112.5     108.5
================  ========  ========  ========  ========  ========
