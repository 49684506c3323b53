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
release-1.7. The command is::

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
reset             setup SS  738.9     756.0     713.8     713.6
reset             hold SS   179.6     163.7     186.9     188.0
reset             hold FF   69.7      62.4      76.3      76.4
completion        setup SS  435.2     379.8     450.7     365.6
completion        hold SS   176.4     256.3     173.9     270.2
completion        hold FF   77.5      118.3     75.6      120.2
completion_ready  setup SS  386.0     255.9     441.9     336.0
completion_ready  hold SS   289.2     358.7     212.5     288.0
completion_ready  hold FF   130.9     163.5     93.3      132.1
release           setup SS  72.1      93.1      101.3     112.8
release           hold SS   219.8     153.4     202.9     133.2
release           hold FF   108.0     72.5      97.1      61.2
release_ready     setup SS  366.8     423.3     352.7     394.8
release_ready     hold SS   223.8     174.1     228.4     197.2
release_ready     hold FF   100.3     75.9      103.5     85.3
register_request  setup SS  481.7     490.9     460.4     507.1
register_request  hold SS   227.4     163.3     210.0     196.3
register_request  hold FF   101.7     69.1      87.5      83.6
register_reply    setup SS  618.9     627.8     593.2     608.1
register_reply    hold SS   120.9     123.9     169.8     167.2
register_reply    hold FF   54.8      54.8      77.1      74.2
bist_start        setup SS  645.6     694.0     667.5     678.4
bist_start        hold SS   221.9     188.5     202.9     192.4
bist_start        hold FF   96.9      79.3      88.1      81.7
bist_result       setup SS  547.0     544.6     609.9     597.0
bist_result       hold SS   195.3     195.0     137.1     142.9
bist_result       hold FF   94.6      94.4      66.3      69.0
scan_in           setup SS  128.8     128.3     119.7     156.6
scan_in           hold SS   162.5     162.8     109.4     128.2
scan_in           hold FF   76.1      79.9      51.3      58.5
scan_out          setup SS  137.1     131.9     141.2     140.5
scan_out          hold SS   306.0     305.0     255.5     241.2
scan_out          hold FF   144.7     141.9     119.6     111.3
================  ========  ========  ========  ========  ========

BIST mode
~~~~~~~~~

================  ========  ========  ========  ========  ========
Group             Check     u_slice0  u_slice1  u_slice2  u_slice3
================  ========  ========  ========  ========  ========
reset             setup SS  738.9     756.0     713.8     713.6
reset             hold SS   179.6     163.7     186.9     188.0
reset             hold FF   69.7      62.4      76.3      76.4
completion        setup SS  435.2     379.8     450.7     365.6
completion        hold SS   176.4     256.3     173.9     270.2
completion        hold FF   77.5      118.3     75.6      120.2
completion_ready  setup SS  386.0     255.9     441.9     336.0
completion_ready  hold SS   289.2     358.7     212.5     288.0
completion_ready  hold FF   130.9     163.5     93.3      132.1
release           setup SS  72.1      93.1      101.3     112.8
release           hold SS   219.8     153.4     202.9     133.2
release           hold FF   108.0     72.5      97.1      61.2
release_ready     setup SS  366.8     423.3     352.7     394.8
release_ready     hold SS   223.8     174.1     228.4     197.2
release_ready     hold FF   100.3     75.9      103.5     85.3
register_request  setup SS  481.7     490.9     460.4     507.1
register_request  hold SS   227.4     163.3     210.0     196.3
register_request  hold FF   101.7     69.1      87.5      83.6
register_reply    setup SS  618.9     627.8     593.2     608.1
register_reply    hold SS   120.9     123.9     169.8     167.2
register_reply    hold FF   54.8      54.8      77.1      74.2
bist_start        setup SS  645.6     694.0     667.5     678.4
bist_start        hold SS   221.9     188.5     202.9     192.4
bist_start        hold FF   96.9      79.3      88.1      81.7
bist_result       setup SS  547.0     544.6     609.9     597.0
bist_result       hold SS   195.3     195.0     137.1     142.9
bist_result       hold FF   94.6      94.4      66.3      69.0
scan_in           setup SS  128.8     128.3     119.7     156.6
scan_in           hold SS   162.5     162.8     109.4     128.2
scan_in           hold FF   76.1      79.9      51.3      58.5
scan_out          setup SS  137.1     131.9     141.2     140.5
scan_out          hold SS   306.0     305.0     255.5     241.2
scan_out          hold FF   144.7     141.9     119.6     111.3
================  ========  ========  ========  ========  ========

Shift mode
~~~~~~~~~~

================  ========  ========  ========  ========  ========
Group             Check     u_slice0  u_slice1  u_slice2  u_slice3
================  ========  ========  ========  ========  ========
reset             setup SS  9627.9    9645.0    9602.8    9602.6
reset             hold SS   179.6     163.7     186.9     188.0
reset             hold FF   69.7      62.4      76.3      76.4
completion        setup SS  9324.2    9268.8    9339.7    9254.6
completion        hold SS   176.4     256.3     173.9     270.2
completion        hold FF   77.5      118.3     75.6      120.2
completion_ready  setup SS  9275.0    9144.9    9330.9    9225.0
completion_ready  hold SS   289.2     358.7     212.5     288.0
completion_ready  hold FF   130.9     163.5     93.3      132.1
release           setup SS  8961.1    8982.1    8990.3    9001.8
release           hold SS   219.8     153.4     202.9     133.2
release           hold FF   108.0     72.5      97.1      61.2
release_ready     setup SS  9255.8    9312.3    9241.7    9283.8
release_ready     hold SS   223.8     174.1     228.4     197.2
release_ready     hold FF   100.3     75.9      103.5     85.3
register_request  setup SS  9370.7    9379.9    9349.4    9396.1
register_request  hold SS   227.4     163.3     210.0     196.3
register_request  hold FF   101.7     69.1      87.5      83.6
register_reply    setup SS  9507.9    9516.8    9482.2    9497.1
register_reply    hold SS   120.9     123.9     169.8     167.2
register_reply    hold FF   54.8      54.8      77.1      74.2
bist_start        setup SS  9534.6    9583.0    9556.5    9567.4
bist_start        hold SS   221.9     188.5     202.9     192.4
bist_start        hold FF   96.9      79.3      88.1      81.7
bist_result       setup SS  9506.9    9505.8    9569.4    9525.2
bist_result       hold SS   257.1     257.6     200.8     241.3
bist_result       hold FF   115.5     114.8     86.2      105.8
scan_in           setup SS  5522.9    5522.3    5513.7    5550.7
scan_in           hold SS   160.2     160.5     107.2     126.0
scan_in           hold FF   76.1      79.8      51.2      58.5
scan_out          setup SS  5524.5    5519.3    5528.6    5527.9
scan_out          hold SS   308.3     307.2     257.8     243.5
scan_out          hold FF   144.8     141.9     119.7     111.3
================  ========  ========  ========  ========  ========
