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
layout-4, measured by ``scripts/clock_report.tcl`` (``make clock-report``) in
func mode with the constraints' derates. The insertion at the port registers
is measured without derates.

======  ==========================  =========================  ==============================
Corner  Reference, core_clk (ps)    Reference, reg_clk (ps)    Port registers, mean (ps)
======  ==========================  =========================  ==============================
SS      536.2                       164.7                      491.9, 503.3, 169.0
TT      378.4                       115.6                      348.5, 357.0, 118.4
FF      286.7                       87.1                       265.2, 271.9, 89.1
======  ==========================  =========================  ==============================

The port register figures are, in order, the completion, egress and
register port registers. The top's own ``core_clk`` registers arrive at a
mean of 501.6 ps at SS and the slices' at 555.3 to 558.3 ps, so the flat
reference lies between them. In the top's own sign-off, where the slices are
timing abstracts, the reference is the mean of the top's registers alone.

Measured slack
--------------

This section is generated by ``scripts/flat_budgets.py`` from the reports of
``scripts/flat_budgets.tcl`` on the final netlists and parasitics of run
layout-4, with the slice views of a later slice trial. The command is::

  python3 scripts/flat_budgets.py --run RUN --doc doc/budgets.rst build/rob_top/budgets/*.txt

Each figure is the worst slack in ps of the paths through the group's pins of
that slice instance, in the flat design with the top's constraints. Setup is
timed at SS, hold at SS and at FF.

Functional mode
~~~~~~~~~~~~~~~

================  ========  ========  ========  ========  ========
Group             Check     u_slice0  u_slice1  u_slice2  u_slice3
================  ========  ========  ========  ========  ========
reset             setup SS  741.7     784.5     791.9     761.4
reset             hold SS   159.1     123.0     114.1     144.0
reset             hold FF   57.5      41.7      36.7      51.1
completion        setup SS  483.3     449.6     489.1     450.1
completion        hold SS   135.1     206.9     124.6     188.7
completion        hold FF   55.9      96.6      56.2      89.8
completion_ready  setup SS  331.9     330.8     299.7     292.8
completion_ready  hold SS   262.6     308.3     289.4     350.1
completion_ready  hold FF   111.1     143.1     123.7     154.3
release           setup SS  136.1     137.0     47.7      69.0
release           hold SS   260.6     194.0     269.3     203.4
release           hold FF   122.7     90.3      126.7     93.4
release_ready     setup SS  416.7     450.4     390.8     425.6
release_ready     hold SS   141.7     114.3     164.8     134.4
release_ready     hold FF   67.1      52.3      74.0      62.5
register_request  setup SS  533.7     504.3     519.4     513.1
register_request  hold SS   146.7     145.4     147.2     151.2
register_request  hold FF   55.7      57.1      56.9      60.0
register_reply    setup SS  575.0     588.1     533.0     566.2
register_reply    hold SS   167.3     183.1     207.2     201.9
register_reply    hold FF   76.4      83.9      98.1      95.0
bist_start        setup SS  755.7     759.7     736.5     752.8
bist_start        hold SS   126.2     114.1     140.2     119.4
bist_start        hold FF   56.5      50.3      57.7      52.1
bist_result       setup SS  530.0     504.9     555.3     553.7
bist_result       hold SS   268.5     287.8     242.8     241.8
bist_result       hold FF   129.2     137.0     117.1     108.0
scan_in           setup SS  178.7     145.4     190.9     192.8
scan_in           hold SS   120.9     145.3     88.4      106.2
scan_in           hold FF   57.8      69.3      40.5      48.7
scan_out          setup SS  122.6     118.7     128.5     143.2
scan_out          hold SS   252.7     255.6     233.4     232.7
scan_out          hold FF   129.8     131.6     117.6     115.5
================  ========  ========  ========  ========  ========

BIST mode
~~~~~~~~~

================  ========  ========  ========  ========  ========
Group             Check     u_slice0  u_slice1  u_slice2  u_slice3
================  ========  ========  ========  ========  ========
reset             setup SS  741.7     784.5     791.9     761.4
reset             hold SS   159.1     123.0     114.1     144.0
reset             hold FF   57.5      41.7      36.7      51.1
completion        setup SS  483.3     449.6     489.1     450.1
completion        hold SS   135.1     206.9     124.6     188.7
completion        hold FF   55.9      96.6      56.2      89.8
completion_ready  setup SS  331.9     330.8     299.7     292.8
completion_ready  hold SS   262.6     308.3     289.4     350.1
completion_ready  hold FF   111.1     143.1     123.7     154.3
release           setup SS  136.1     137.0     47.7      69.0
release           hold SS   260.6     194.0     269.3     203.4
release           hold FF   122.7     90.3      126.7     93.4
release_ready     setup SS  416.7     450.4     390.8     425.6
release_ready     hold SS   141.7     114.3     164.8     134.4
release_ready     hold FF   67.1      52.3      74.0      62.5
register_request  setup SS  533.7     504.3     519.4     513.1
register_request  hold SS   146.7     145.4     147.2     151.2
register_request  hold FF   55.7      57.1      56.9      60.0
register_reply    setup SS  575.0     588.1     533.0     566.2
register_reply    hold SS   167.3     183.1     207.2     201.9
register_reply    hold FF   76.4      83.9      98.1      95.0
bist_start        setup SS  755.7     759.7     736.5     752.8
bist_start        hold SS   126.2     114.1     140.2     119.4
bist_start        hold FF   56.5      50.3      57.7      52.1
bist_result       setup SS  530.0     504.9     555.3     553.7
bist_result       hold SS   268.5     287.8     242.8     241.8
bist_result       hold FF   129.2     137.0     117.1     108.0
scan_in           setup SS  178.7     145.4     190.9     192.8
scan_in           hold SS   120.9     145.3     88.4      106.2
scan_in           hold FF   58.1      69.6      40.7      49.0
scan_out          setup SS  122.6     118.7     128.5     143.2
scan_out          hold SS   252.7     255.6     233.4     232.7
scan_out          hold FF   129.5     131.3     117.3     115.2
================  ========  ========  ========  ========  ========

Shift mode
~~~~~~~~~~

================  ========  ========  ========  ========  ========
Group             Check     u_slice0  u_slice1  u_slice2  u_slice3
================  ========  ========  ========  ========  ========
reset             setup SS  9630.7    9673.5    9680.9    9650.4
reset             hold SS   159.1     123.0     114.1     144.0
reset             hold FF   57.5      41.7      36.7      51.1
completion        setup SS  9372.3    9338.6    9378.1    9339.1
completion        hold SS   135.1     206.9     124.6     188.7
completion        hold FF   55.9      96.6      56.2      89.8
completion_ready  setup SS  9220.9    9219.8    9188.7    9181.8
completion_ready  hold SS   262.6     308.3     289.4     350.1
completion_ready  hold FF   111.1     143.1     123.7     154.3
release           setup SS  9025.1    9026.0    8936.7    8958.0
release           hold SS   260.6     194.0     269.3     203.4
release           hold FF   122.7     90.3      126.7     93.4
release_ready     setup SS  9305.7    9339.4    9279.8    9314.6
release_ready     hold SS   141.7     114.3     164.8     134.4
release_ready     hold FF   67.1      52.3      74.0      62.5
register_request  setup SS  9422.7    9393.3    9408.4    9402.1
register_request  hold SS   146.7     145.4     147.2     151.2
register_request  hold FF   55.7      57.1      56.9      60.0
register_reply    setup SS  9464.0    9477.1    9422.0    9455.2
register_reply    hold SS   167.3     183.1     207.2     201.9
register_reply    hold FF   76.4      83.9      98.1      95.0
bist_start        setup SS  9644.7    9648.7    9625.5    9641.8
bist_start        hold SS   126.2     114.1     140.2     119.4
bist_start        hold FF   56.5      50.3      57.7      52.1
bist_result       setup SS  9478.4    9456.6    9495.2    9483.1
bist_result       hold SS   288.6     310.2     276.4     285.5
bist_result       hold FF   129.2     137.0     119.4     125.3
scan_in           setup SS  5567.7    5534.4    5579.9    5581.8
scan_in           hold SS   120.9     145.3     88.4      106.2
scan_in           hold FF   56.9      68.4      39.5      47.8
scan_out          setup SS  5511.6    5507.7    5517.5    5532.2
scan_out          hold SS   293.1     289.7     275.7     283.6
scan_out          hold FF   139.5     139.0     127.7     133.9
================  ========  ========  ========  ========  ========
