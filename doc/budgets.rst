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
release-1.1. The command is::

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
reset             setup SS  728.0     690.2     710.4     698.0
reset             hold SS   171.7     207.0     196.3     209.8
reset             hold FF   62.7      80.7      72.2      76.9
completion        setup SS  416.4     378.1     485.9     355.7
completion        hold SS   181.6     268.6     198.5     273.4
completion        hold FF   79.5      121.6     87.2      121.3
completion_ready  setup SS  356.5     219.9     359.7     227.8
completion_ready  hold SS   257.3     336.7     246.5     316.4
completion_ready  hold FF   113.6     155.3     104.3     138.0
release           setup SS  102.4     120.1     121.3     133.3
release           hold SS   178.8     118.0     177.4     114.2
release           hold FF   85.2      53.6      87.7      52.5
release_ready     setup SS  367.6     393.0     376.2     380.9
release_ready     hold SS   202.4     177.5     201.0     196.8
release_ready     hold FF   93.4      79.7      90.2      87.4
register_request  setup SS  421.3     462.2     454.6     494.7
register_request  hold SS   223.0     191.0     205.8     171.0
register_request  hold FF   95.8      83.2      82.8      70.1
register_reply    setup SS  614.2     617.9     597.4     606.3
register_reply    hold SS   117.2     128.6     168.8     168.7
register_reply    hold FF   55.2      56.9      80.6      78.2
bist_start        setup SS  667.9     686.4     678.4     682.5
bist_start        hold SS   209.5     185.9     207.7     198.2
bist_start        hold FF   85.3      78.3      81.2      83.0
bist_result       setup SS  553.1     552.0     607.5     566.1
bist_result       hold SS   177.0     170.3     132.4     137.7
bist_result       hold FF   86.2      83.3      65.9      67.3
scan_in           setup SS  147.4     139.9     178.3     190.3
scan_in           hold SS   151.1     153.1     121.2     131.2
scan_in           hold FF   71.6      73.8      53.9      60.0
scan_out          setup SS  170.3     166.2     153.2     155.2
scan_out          hold SS   282.6     282.5     231.6     231.0
scan_out          hold FF   138.2     137.9     113.7     113.5
================  ========  ========  ========  ========  ========

BIST mode
~~~~~~~~~

================  ========  ========  ========  ========  ========
Group             Check     u_slice0  u_slice1  u_slice2  u_slice3
================  ========  ========  ========  ========  ========
reset             setup SS  728.0     690.2     710.4     698.0
reset             hold SS   171.7     207.0     196.3     209.8
reset             hold FF   62.7      80.7      72.2      76.9
completion        setup SS  416.4     378.1     485.9     355.7
completion        hold SS   181.6     268.6     198.5     273.4
completion        hold FF   79.5      121.6     87.2      121.3
completion_ready  setup SS  356.5     219.9     359.7     227.8
completion_ready  hold SS   257.3     336.7     246.5     316.4
completion_ready  hold FF   113.6     155.3     104.3     138.0
release           setup SS  102.4     120.1     121.3     133.3
release           hold SS   178.8     118.0     177.4     114.2
release           hold FF   85.2      53.6      87.7      52.5
release_ready     setup SS  367.6     393.0     376.2     380.9
release_ready     hold SS   202.4     177.5     201.0     196.8
release_ready     hold FF   93.4      79.7      90.2      87.4
register_request  setup SS  421.3     462.2     454.6     494.7
register_request  hold SS   223.0     191.0     205.8     171.0
register_request  hold FF   95.8      83.2      82.8      70.1
register_reply    setup SS  614.2     617.9     597.4     606.3
register_reply    hold SS   117.2     128.6     168.8     168.7
register_reply    hold FF   55.2      56.9      80.6      78.2
bist_start        setup SS  667.9     686.4     678.4     682.5
bist_start        hold SS   209.5     185.9     207.7     198.2
bist_start        hold FF   85.3      78.3      81.2      83.0
bist_result       setup SS  553.1     552.0     607.5     566.1
bist_result       hold SS   177.0     170.3     132.4     137.7
bist_result       hold FF   86.2      83.3      65.9      67.3
scan_in           setup SS  147.8     140.2     178.7     190.7
scan_in           hold SS   151.4     153.4     121.5     131.5
scan_in           hold FF   72.1      74.3      54.4      60.5
scan_out          setup SS  169.9     165.8     152.8     154.8
scan_out          hold SS   282.3     282.2     231.3     230.7
scan_out          hold FF   137.7     137.4     113.1     113.0
================  ========  ========  ========  ========  ========

Shift mode
~~~~~~~~~~

================  ========  ========  ========  ========  ========
Group             Check     u_slice0  u_slice1  u_slice2  u_slice3
================  ========  ========  ========  ========  ========
reset             setup SS  9617.0    9579.2    9599.4    9587.0
reset             hold SS   171.7     207.0     196.3     209.8
reset             hold FF   62.7      80.7      72.2      76.9
completion        setup SS  9305.4    9267.1    9374.9    9244.7
completion        hold SS   181.6     268.6     198.5     273.4
completion        hold FF   79.5      121.6     87.2      121.3
completion_ready  setup SS  9245.5    9108.9    9248.7    9116.8
completion_ready  hold SS   257.3     336.7     246.5     316.4
completion_ready  hold FF   113.6     155.3     104.3     138.0
release           setup SS  8991.4    9009.1    9010.3    9022.3
release           hold SS   178.8     118.0     177.4     114.2
release           hold FF   85.2      53.6      87.7      52.5
release_ready     setup SS  9256.6    9282.0    9265.2    9269.9
release_ready     hold SS   202.4     177.5     201.0     196.8
release_ready     hold FF   93.4      79.7      90.2      87.4
register_request  setup SS  9310.3    9351.2    9343.6    9383.7
register_request  hold SS   223.0     191.0     205.8     171.0
register_request  hold FF   95.8      83.2      82.8      70.1
register_reply    setup SS  9503.2    9506.9    9486.4    9495.3
register_reply    hold SS   117.2     128.6     168.8     168.7
register_reply    hold FF   55.2      56.9      80.6      78.2
bist_start        setup SS  9556.9    9575.5    9567.4    9571.5
bist_start        hold SS   209.5     185.9     207.7     198.2
bist_start        hold FF   85.3      78.3      81.2      83.0
bist_result       setup SS  9477.4    9481.6    9524.6    9455.1
bist_result       hold SS   274.6     271.5     241.3     296.4
bist_result       hold FF   121.4     120.2     108.8     133.8
scan_in           setup SS  5539.1    5531.6    5570.0    5582.0
scan_in           hold SS   149.9     151.9     120.0     130.0
scan_in           hold FF   70.8      73.0      53.1      59.2
scan_out          setup SS  5556.6    5552.5    5539.5    5541.5
scan_out          hold SS   328.9     330.5     299.8     285.5
scan_out          hold FF   155.2     157.8     141.2     133.2
================  ========  ========  ========  ========  ========
