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
release-1 (layout-6), measured by ``scripts/clock_report.tcl`` (``make clock-report``) in
func mode with the constraints' derates. The insertion at the port registers
is measured without derates.

======  ==========================  =========================  ==============================
Corner  Reference, core_clk (ps)    Reference, reg_clk (ps)    Port registers, mean (ps)
======  ==========================  =========================  ==============================
SS      538.0                       207.6                      522.6, 517.3, 211.7
TT      381.0                       146.2                      369.4, 366.7, 148.9
FF      289.6                       110.6                      280.3, 278.9, 112.5
======  ==========================  =========================  ==============================

The port register figures are, in order, the completion, egress and
register port registers. The top's own ``core_clk`` registers arrive at a
mean of 524.1 ps at SS and the slices' at 551.3 to 554.2 ps, so the flat
reference lies between them. In the top's own sign-off, where the slices are
timing abstracts, the reference is the mean of the top's registers alone.

Measured slack
--------------

This section is generated by ``scripts/flat_budgets.py`` from the reports of
``scripts/flat_budgets.tcl`` on the final netlists and parasitics of run
release-1. The command is::

  python3 scripts/flat_budgets.py --run RUN --doc doc/budgets.rst build/rob_top/budgets/*.txt

Each figure is the worst slack in ps of the paths through the group's pins of
that slice instance, in the flat design with the top's constraints. Setup is
timed at SS, hold at SS and at FF.

Functional mode
~~~~~~~~~~~~~~~

================  ========  ========  ========  ========  ========
Group             Check     u_slice0  u_slice1  u_slice2  u_slice3
================  ========  ========  ========  ========  ========
reset             setup SS  734.3     710.9     695.5     712.8
reset             hold SS   169.8     192.6     203.8     188.9
reset             hold FF   59.6      68.5      75.3      66.7
completion        setup SS  457.9     417.0     507.5     413.9
completion        hold SS   173.5     257.5     156.5     258.8
completion        hold FF   72.1      113.6     65.9      112.5
completion_ready  setup SS  415.2     336.0     329.1     267.7
completion_ready  hold SS   298.0     305.3     274.9     360.6
completion_ready  hold FF   132.8     146.4     120.0     162.8
release           setup SS  84.1      128.1     68.9      123.7
release           hold SS   213.0     154.5     200.3     136.4
release           hold FF   106.9     76.6      100.2     66.3
release_ready     setup SS  378.6     441.2     363.6     408.1
release_ready     hold SS   196.2     136.4     207.3     167.1
release_ready     hold FF   86.8      56.5      91.3      71.6
register_request  setup SS  504.9     505.0     469.7     491.9
register_request  hold SS   153.9     153.4     181.4     163.2
register_request  hold FF   63.3      62.6      75.9      68.4
register_reply    setup SS  623.4     616.5     584.1     589.9
register_reply    hold SS   134.7     132.4     177.9     183.5
register_reply    hold FF   64.6      63.7      85.2      89.4
bist_start        setup SS  674.5     716.1     668.1     732.5
bist_start        hold SS   204.6     157.6     211.4     145.0
bist_start        hold FF   82.5      62.0      84.2      57.6
bist_result       setup SS  533.6     533.2     585.6     585.8
bist_result       hold SS   191.6     194.4     150.5     148.2
bist_result       hold FF   95.4      96.8      74.4      73.4
scan_in           setup SS  142.3     157.5     187.9     192.3
scan_in           hold SS   142.1     144.7     113.2     125.5
scan_in           hold FF   67.3      70.1      50.9      55.9
scan_out          setup SS  130.0     127.6     144.2     148.7
scan_out          hold SS   262.0     260.4     234.3     255.8
scan_out          hold FF   133.8     132.5     115.0     125.8
================  ========  ========  ========  ========  ========

BIST mode
~~~~~~~~~

================  ========  ========  ========  ========  ========
Group             Check     u_slice0  u_slice1  u_slice2  u_slice3
================  ========  ========  ========  ========  ========
reset             setup SS  734.3     710.9     695.5     712.8
reset             hold SS   169.8     192.6     203.8     188.9
reset             hold FF   59.6      68.5      75.3      66.7
completion        setup SS  457.9     417.0     507.5     413.9
completion        hold SS   173.5     257.5     156.5     258.8
completion        hold FF   72.1      113.6     65.9      112.5
completion_ready  setup SS  415.2     336.0     329.1     267.7
completion_ready  hold SS   298.0     305.3     274.9     360.6
completion_ready  hold FF   132.8     146.4     120.0     162.8
release           setup SS  84.1      128.1     68.9      123.7
release           hold SS   213.0     154.5     200.3     136.4
release           hold FF   106.9     76.6      100.2     66.3
release_ready     setup SS  378.6     441.2     363.6     408.1
release_ready     hold SS   196.2     136.4     207.3     167.1
release_ready     hold FF   86.8      56.5      91.3      71.6
register_request  setup SS  504.9     505.0     469.7     491.9
register_request  hold SS   153.9     153.4     181.4     163.2
register_request  hold FF   63.3      62.6      75.9      68.4
register_reply    setup SS  623.4     616.5     584.1     589.9
register_reply    hold SS   134.7     132.4     177.9     183.5
register_reply    hold FF   64.6      63.7      85.2      89.4
bist_start        setup SS  674.5     716.1     668.1     732.5
bist_start        hold SS   204.6     157.6     211.4     145.0
bist_start        hold FF   82.5      62.0      84.2      57.6
bist_result       setup SS  533.6     533.2     585.6     585.8
bist_result       hold SS   191.6     194.4     150.5     148.2
bist_result       hold FF   95.4      96.8      74.4      73.4
scan_in           setup SS  142.1     157.3     187.8     192.1
scan_in           hold SS   142.3     144.9     113.4     125.7
scan_in           hold FF   67.4      70.3      51.0      56.1
scan_out          setup SS  130.1     127.7     144.3     148.8
scan_out          hold SS   261.8     260.2     234.1     255.6
scan_out          hold FF   133.6     132.3     114.9     125.6
================  ========  ========  ========  ========  ========

Shift mode
~~~~~~~~~~

================  ========  ========  ========  ========  ========
Group             Check     u_slice0  u_slice1  u_slice2  u_slice3
================  ========  ========  ========  ========  ========
reset             setup SS  9623.3    9599.9    9584.5    9601.8
reset             hold SS   169.8     192.6     203.8     188.9
reset             hold FF   59.6      68.5      75.3      66.7
completion        setup SS  9346.9    9306.0    9396.5    9302.9
completion        hold SS   173.5     257.5     156.5     258.8
completion        hold FF   72.1      113.6     65.9      112.5
completion_ready  setup SS  9304.2    9225.0    9218.1    9156.7
completion_ready  hold SS   298.0     305.3     274.9     360.6
completion_ready  hold FF   132.8     146.4     120.0     162.8
release           setup SS  8973.1    9017.1    8957.9    9012.7
release           hold SS   213.0     154.5     200.3     136.4
release           hold FF   106.9     76.6      100.2     66.3
release_ready     setup SS  9267.6    9330.2    9252.6    9297.1
release_ready     hold SS   196.2     136.4     207.3     167.1
release_ready     hold FF   86.8      56.5      91.3      71.6
register_request  setup SS  9393.9    9394.0    9358.7    9380.9
register_request  hold SS   153.9     153.4     181.4     163.2
register_request  hold FF   63.3      62.6      75.9      68.4
register_reply    setup SS  9512.4    9505.5    9473.1    9478.9
register_reply    hold SS   134.7     132.4     177.9     183.5
register_reply    hold FF   64.6      63.7      85.2      89.4
bist_start        setup SS  9563.5    9605.1    9557.1    9621.5
bist_start        hold SS   204.6     157.6     211.4     145.0
bist_start        hold FF   82.5      62.0      84.2      57.6
bist_result       setup SS  9459.8    9456.5    9522.9    9508.1
bist_result       hold SS   292.4     296.8     238.8     253.4
bist_result       hold FF   134.8     136.3     106.5     116.3
scan_in           setup SS  5533.4    5548.6    5579.0    5583.4
scan_in           hold SS   140.1     142.8     111.2     123.6
scan_in           hold FF   66.8      69.7      50.4      55.5
scan_out          setup SS  5516.9    5514.5    5531.1    5535.6
scan_out          hold SS   291.2     290.8     289.0     284.8
scan_out          hold FF   140.6     142.1     135.9     133.5
================  ========  ========  ========  ========  ========
