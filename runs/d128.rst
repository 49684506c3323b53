The 512-domain derivative
=========================

The derivative is revision 0x02 with ``DOMAINS`` at 128 in each slice, laid
out on outlines of its own (plan document, The 512-domain derivative). This
record covers its first full pass, run d128-1: both levels from the sources
to GDS, the sign-off of each, flat timing, the flat drop and the whole-engine
netlist runs. Unless named otherwise, figures up to the Closure chapter come
from that run, made with 8 threads in the development build from the commits
of this record. The Closure chapter covers what that pass left open and the
derivative's part of run release-1.5.

Released parts rebuilt
----------------------

The flow scripts gained settings for the derivative (the top's pin file, the
bump grids' origin, the chain counts taken from the scan ports), each with the
released value as its default. Before the derivative's first layout, a clean
clone of commit ``348fe56`` built into an empty folder
(``make slice top``, ``make eco-build``, ``make grade-slice grade-top``, 8
threads) rebuilt every released layout to the byte.

=====================  ==============  ==============  ======
DEF                    Rebuild         Release-1.4     Equal
=====================  ==============  ==============  ======
rob_slice 5_eco        c1b50e98        c1b50e98        yes
rob_top 5_eco          90225ba8        90225ba8        yes
eco rob_slice 5_eco    448dc6db        448dc6db        yes
eco rob_top 5_eco      b1c4d880        b1c4d880        yes
1ghz rob_slice 5_eco   3e6b0beb        3e6b0beb        yes
1ghz rob_top 5_eco     2810d7ba        2810d7ba        yes
=====================  ==============  ==============  ======

The derivative rebuilds from committed files alone: a clean clone of commit
``a1dca1b`` built into an empty folder (``make d128-slice d128-top``, 8
threads, 4 min 43 s) gave both ``5_eco.def`` equal to run d128-1's, byte for
byte (slice ``2c8aa3c8``, top ``1e7e81fd``).

Counts that assumed the released part
-------------------------------------

Every unit, bench helper, flow and check script and document was searched for
a figure that assumed 104 or 416 domains, 6 slice chains or 32 scan pairs.

======================================  =========================================  ===============================================
Place                                   Assumption                                 Change
======================================  =========================================  ===============================================
``rtl/rob_slice.v``                     ``DOMAINS`` 104, ``scan_in[5:0]``          ``d128/rtl/rob_slice.v``: 128, ``scan_in[6:0]``
``rtl/rob_top.v``                       32 scan pairs, slice k on 6k to 6k+5       ``d128/rtl/rob_top.v``: 36 pairs, 7k to 7k+6
``rtl/rob_slice_picker.v``,             already 128 wide, pad below 128            none
``rob_slice_window.v``,
``rob_slice_regs.v``
``flow/rob_slice/place.tcl``            six chains                                 counted from the scan ports
``flow/rob_top/place.tcl``              own chains on 24 to 31                     the last eight scan pins
``constraints/rob_top.sdc``             ``reg_clk`` chain on pin 31                the last scan pin
``flow/rob_top/floorplan.tcl``          released pin file                          pin file as a setting (D3)
``flow/rob_top/bumps.tcl``              released bump origin                       origin as a setting
``tools/scanshift``, ``tools/engine``   6 and 32 pins, slice stride 6              counted from the netlists' ``scan_in``
``tools/fourstate``                     32- and 6-bit scan ties                    tied by width
``scripts/check_floorplan.tcl``         no chain count                             every scan input must start a chain
``tb/rob_slice_tb.sv`` (locked)         local 127 not implemented                  ``d128/bench.patch`` (D1)
``tb/*.sv`` (locked)                    32- and 6-bit ``scan_in`` wires            none: functional runs hold scan off, and the
                                                                                   simulator extends the narrower wire
``constraints/rob_top_1ghz.sdc``        ``reg_clk`` chain on pin 31                none: the grade keeps 32 pairs
``doc/scan.rst``, ``doc/plan.rst``,     6 and 32 chains, 104 domains               stated for the released parts; the
``doc/interface.rst``,                                                             derivative's own in ``doc/scan_d128.rst``, the
``doc/budgets.rst``                                                                plan and the interface's derivative section
======================================  =========================================  ===============================================

First synthesis
---------------

The slice synthesizes to 26,911 cells with 4,383 flip-flops, against 23,282
and 3,999 for revision 0x02 at 104 domains, and 3,452.8 um2 of cells without
the banks (3,020.1 um2). The 384 added flip-flops are 16 for each of the 24
domains. The top is 18,613 cells (18,572); its synthesis estimate of -7 ps is
a scan path from a slice's ``scan_out`` pin to the top's port, counted with no
layout, which the layout does not repeat.

Layout
------

Both levels were built by the released stages with the derivative's outline
(163.08 x 81.54 um), pin file (``d128/rob_top_pins.txt``) and bump origin.
No stage needed a change for the derivative.

=========  =========  ========  =========  ========  =====  ========  ======
Level      Stage      WNS (ps)  Hold (ps)  Overflow  DRC    Area      Cells
=========  =========  ========  =========  ========  =====  ========  ======
rob_slice  placement  52.9      27.5       n/a       n/a    3,996     29,420
rob_slice  clock      42.5      10.0       n/a       n/a    4,079     29,855
rob_slice  routing    33.3      12.3       0         0      4,112     30,145
rob_slice  ECO        40.3      16.3       n/a       0      4,128     30,336
rob_top    placement  79.2      25.5       n/a       n/a    3,871     25,928
rob_top    clock      36.0      9.2        n/a       n/a    3,832     25,514
rob_top    routing    37.5      9.3        0         0      3,833     25,545
rob_top    ECO        51.7      12.5       n/a       0      3,846     25,725
=========  =========  ========  =========  ========  =====  ========  ======

At placement the slice's worst end is the event counter ``accept_count[30]``
(52.9 ps), as in layout-8 (54.7 ps). The pick loop keeps 61.9 ps at its worst
end, the winner's head bank into ``u_picker.grant_bank[1]``, and 78.7 ps from
the grant and pointer registers back to the window's ``expected`` and
``head`` bits (layout-8: 60.6 ps on the same loop). Both exceed the 50 ps
that the plan asks at placement, so the picker was not changed, and the RTL
was frozen as it stands.

The slice's utilization is 56.6 % at placement and 57.7 % at the end (56.4 %
in layout-8). The floorplan check passes at both placed levels (slice 2.000:1,
4,412 scan flip-flops on 7 chains of at most 631; top 1.505:1, channel
10.152 um, 36 chains, longest 699), and fails both bad cases of
``make d128-check-cases``. The spare check passes (slice 29 clusters, 1.34 %
of 30,336 placed cells, worst row position 21.6 um; top 55 clusters, 2.99 %
of 25,725, 22.2 um), and fails the spare cases.

Clock insertion (``make clock-report`` on the derivative), the mean arrival
at the registers' clock pins with the constraints' derates: 549.6 ps at SS,
389.1 ps at TT and 295.9 ps at FF (layout-8: 505.2, 357.4 and 271.7 ps). The larger slice's tree is
about 45 ps deeper at SS, and the chip's tree is balanced to the
derivative's figures.

Whole engine
------------

``make engine`` on the derivative's final netlists, with the derivative's
bench copy: the march passes clean and with a stuck bank and a stuck FIFO
macro, in 2,572 core cycles; all 36 chains shift (17,648 slice and 4,989 top
flip-flops, longest chain 699); the reset check passes; each bad case fails as
it must (the shift case on pins 2, 9, 16 and 23, one chain of each slice). The
scan shift of each level alone passes (``make scan-shift``).

Sign-off
--------

Both levels were signed off whole, in every mode, with the sign-off command
(``make d128-signoff-slice``, ``make d128-signoff-top``, 8 threads).

==================  ===========  ==========================================================
Run                 Verdict      Failed checks and their class
==================  ===========  ==========================================================
slice-d128-1        FAIL         record alone (no row yet); the slice bench with an
                                 earlier copy of the D1 patch of the same effect
top-d128-1          FAIL         coverage and mutants (the derivative's own bench was not
                                 written yet), ir (the command's point load), levels (the
                                 slice's report said FAIL), record (no row yet)
slice-d128-2        PASS         28 passed, figures recorded (``--record``)
top-d128-2          FAIL         ir alone (the command's point load, no pending row yet);
                                 28 passed, figures recorded
top-d128-3          OPEN         ir open, on the pending row ``rob_top_d128:ir:drop/*``
                                 alone; 28 passed, figures recorded
==================  ===========  ==========================================================

The verdicts and some lines of the two recorded runs:

.. code-block:: text

   slice  PASS  slack        54 of 54 items passed
   slice  PASS  equiv        6 of 6 items passed
   slice  PASS  ir           2 of 2 items passed
   slice  PASS  drc          3 of 3 items passed
   slice  PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rob_slice_d128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   top    PASS  slack        54 of 54 items passed
   top    OPEN  ir           0 of 2 items passed
   top    PASS  drc          3 of 3 items passed
   top    PASS  goals        3 of 3 items passed
   SIGNOFF OPEN rob_top_d128 (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   figures: bench_egress_per_kcycle=2000 bench_latency_cycles=12 bench_bist_cycles=2572 ... power_mw=280.37
            period_ns=1.111 setup_slack_ns=0.061798 hold_slack_ns=0.007863

The top's one failing check is the command's static drop, which loads each
hardened slice at one terminal at its centre, as at every released top:

.. code-block:: text

   fail drop/VDD: 3.4714 % (at most 2.5), 24.3 mV at u_slice3 (256.932, 48.33)
   fail drop/VSS: 3.5599 % (at most 2.5), 24.9 mV at u_slice0 (83.7, 183.33)

The project's flat drop, which places the slices' cells and grids in the top,
stands in for it and passes (below). The row ``rob_top_d128:ir:drop/*`` in
``signoff/pending`` holds it as a fault of the command.

=============================  ==================  ==================  =======================
Figure                         Slice               Top                 Released (0x02)
=============================  ==================  ==================  =======================
setup, worst mode and corner   49.4 ps             61.8 ps             33.9, 51.4 ps
hold, worst mode and corner    15.6 ps             7.9 ps              15.6, 14.3 ps
worst hold end                 a scan hop in       ``eg0_ready`` into
                               ``u_window``        ``u_egress0``
equivalence                    4,410 registers     4,974 registers     PASS
coverage, lines/branches       99.5 % / 99.0 %     99.7 % / 99.5 %     100 % / 99.5 %
mutants, all / control         30 of 30, 19 of 20  29 of 30, 19 of 20  the same
power at TT, workload          59.2 mW             280.4 mW            58.6, 277.9 mW
DRC                            0 judged markers    0 judged markers    0
goals                          1,000 releases      egress 2,000,       the same
                               per kcycle          latency 12, march
                                                   2,572
=============================  ==================  ==================  =======================

The two uncovered lines and one of the uncovered branches are the
unimplemented-domain count in ``rob_slice_regs`` (lines 225 and 226), which
cannot count at 128 domains. The other branch is the ``else`` of ``if
(drained)`` in the slice's BIST state machine (``d128/rtl/rob_slice.v`` line
77), which the released slice's coverage also leaves (its line 75).

The top's hold at FF, 7.9 ps on ``eg0_ready`` into the egress skid, is the
closest end of the pass (released top 14.3 ps). The egress ready input fans
out to the skid's 130 flip-flops, whose hold repair keeps 45 ps of setup on
the paths that it pads. The completion capture registers took no clock lead
(review finding R8), and their hold at FF passes in every mode.

Flat timing
-----------

``make flat-timing`` on the derivative's final netlists and parasitics, both
levels together:

======  ======  ==========  =========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  =========
func    SS      41.7        17.3
func    FF      197.0       9.6
bist    SS      41.7        18.3
bist    FF      197.1       9.8
shift   SS      909.6       17.2
shift   FF      1,015.0     9.5
======  ======  ==========  =========

Every mode passes at both corners (layout-8 with revision 0x02: 23.6 ps of
setup and 15.2 ps of hold). The flat budgets (``make flat-budgets``) keep
at least 84.8 ps of setup at SS and 52.9 ps of hold at FF through every slice
port group.

Static drop
-----------

``make flat-ir`` on the derivative, with the slices' power from their
sign-off and the macros at 4 and 6 mW, 280.37 mW in all:

========================  ==========  ==========  ==========
Point                     VDD         VSS         Limit
========================  ==========  ==========  ==========
worst instance            1.78 %      2.48 %      3 %
top grid at slice pins    1.18 %      2.18 %      2.5 %
inside a slice            0.46 %      0.33 %      0.5 %
========================  ==========  ==========  ==========

The worst VSS point is a bank of ``u_slice1`` at the east edge, where the
last VSS bump column stands 32.47 um from the edge (review finding R4). It
passes, with the least margin of the grid.

What failed on the way
----------------------

- The floorplan check's new chain rule first failed the top: the slices'
  chains start inside the slice instances, where the check found no scan
  flip-flop. A scan input that reaches a hardened block now counts as a
  chain's start.
- The path budget script stopped on the timer's warning of clocks with no
  common period (1.111 and 4 ns), which the redirected report carries ahead of
  its JSON. Such warnings are now shown as notes, and any other line fails.
- A retry of the released top's drop check alone (``--only power,ir`` in the
  development build) passed at 1.34 % on VSS, but with 43.7 mW in all: that
  build held no slice report for the top to load, so the slices carried no
  current, and it is no retry of the row. The whole sign-off of the
  derivative's top, with its slices loaded, shows the same fault.

Not run
-------

No scan patterns were generated. The slice's pins are placed by the pin
placer at each build rather than from a pin file. The hand-off views (GDS,
LEF, Liberty at three corners, netlists, SPEF and the SDC of each mode) were
written by ``make d128-handoff`` into ``build/handoff_d128`` and not checked
beyond their writing.

Closure
=======

The derivative was closed on its frozen outlines after the outline goals
joined its limits (slice at most 13,300 um2, top at most 77,100 um2). RTL,
outlines and the released layouts are unchanged. Figures before a change come
from run d128-1, figures after it from the development build of the closure
commits, and the sign-off figures from run release-1.5.

Power grid edges
----------------

Each rail keeps its own 40 um bump grid, with VSS 20 um from VDD in both
directions, so that the nearest VDD and VSS bumps stand 28.3 um apart (12.3 um
between 16 um round pads). On the derivative's die that pattern holds the
released rule's edge distances only where the pitches allow:

=====================  ========  ========  ==========================================
Edge distance          Rule      Held      What forbids it
=====================  ========  ========  ==========================================
VDD to west edge       8 um      8.16 um   (held, as in the released die)
VDD to east edge       8 um      12.47 um  nine columns on the 40 um pitch span 320 um
                                           of 340.632 um, and the next VDD M9 column
                                           (336.16 um, 8 um pitch) puts its pad past
                                           the edge
VSS to south edge      12 um     13.08 um  six rows on the 40 um pitch span 200 um of
VSS to north edge      12 um     13.18 um  226.26 um, so both cannot be within 12 um
=====================  ========  ========  ==========================================

The plan left a further VSS column at the east edge to closure, where the
last VSS column stands 32.47 um from the edge. It was tried at commit
``d39cd2e``: the VSS M9 column nearest the east edge with its pad on the die,
at 332.16 um (8.47 um from the edge), on the VSS rows. ``make flat-ir`` on the
same layouts and powers (280.37 mW):

========================  ===============  =================  ======
Point (VSS)               d128-1           East column tried  Limit
========================  ===============  =================  ======
worst instance            2.48 %           2.16 %             3 %
top grid at slice pins    2.18 %           1.83 %             2.5 %
u_slice1 pins             2.18 %           1.43 %             2.5 %
u_slice3 pins             1.91 %           1.22 %             2.5 %
inside a slice            0.33 %           0.37 %             0.5 %
========================  ===============  =================  ======

The column is not kept. Every VSS M9 column lies 4 um from a VDD column, so a
VSS bump on any column east of 308.16 um stands 20.4 um from its nearest VDD
bump (4.4 um between pads) and 24 um from the VSS bump west of it, off the
rail's 40 um grid. The per-rail 40 um pitch and the 28.3 um VDD-to-VSS pitch of
the released pattern forbid it, as review finding C1 found. The grid stays as
in run d128-1, and the flat drop passes with it (2.48 % against 3 %, 2.18 % at
the slices' pins against 2.5 %). VDD is 1.78 % in both.

Slice pins
----------

The slice's pins are kept in ``d128/rob_slice_pins.txt`` (251 signal pins),
written by ``make d128-slice-pin-file`` from the routed slice of run d128-1,
and read by the derivative's slice floorplan in place of the pin placer. The
slice rebuilt from the file, and the top on it, gave both ``5_eco.def`` equal
to run d128-1's, byte for byte (slice ``2c8aa3c8``, top ``1e7e81fd``), so every
pin kept its place. A slice netlist with a port that the file lacks stops the
floorplan, since every signal pin must be in the file.

Egress ready hold
-----------------

The top's worst hold in run d128-1, 7.9 ps at FF, ends at the egress skid's
``main_data[0]`` from ``eg0_ready``. The released top keeps 33.3 ps on the same
end and 15.9 ps on its worst ``eg0_ready`` end (its 14.3 ps worst lies on a
FIFO macro's address). Timed as sign-off times them (its database, parasitics
and constraints, FF, func), the paths compare as follows (ps):

==============================  ==============  ==============
Figure                          Derivative      Released
==============================  ==============  ==============
reference register, early       276.7           249.6
port to D                       60.2            86.0
capture clock, late             315.1           290.4
uncertainty and library hold    13.9            11.9
slack                           7.9             33.3
==============================  ==============  ==============

Over all 131 ends of ``eg0_ready`` the data path is 15.9 ps shorter in the
derivative, while its clock gives 2.9 ps more, and the input's buffer and
wire are the same (2.7 um from the pin), so the die's width plays no part.
The shorter path comes from hold repair, which padded 75 of the released
top's ends and none of the derivative's worst: at every stage it reported
that it could not repair all hold checks within margin. The port budgets
count from the register nearest the mean clock arrival, and the constraints
pick it when they are read, which the route and ECO stages did before the
wires were extracted. On the derivative that register stood 18.6 ps late at
SS (7.9 ps at FF) once extracted, so the flow read ``eg0_ready``'s hold 5 ps
better and its setup 20 ps worse than sign-off did, and the repair's 45 ps
setup margin refused the pad. The released top's pick lay within 3 ps of the
mean.

The derivative's route and ECO stages now read the constraints again on their
own parasitics (``FLOW_REFERENCE_EXTRACTED``, off in the released builds). At
the ECO stage the routed top's hold went from 12.5 to 15.1 ps by the flow's
figures, with setup 51.7 to 52.1 ps. The sign-off figures are under Sign-off
below.

Completion capture leads
------------------------

Review finding R8 left the completion capture registers without a lead. The
61.1 ps was not a register's placement (the one farthest out lies 1.1 um from
its neighbour, inside the fence): leading one level took 14 branches, 11 of
them leaves that hang below two other led buffers, so 193 port registers took
two levels at once. The lead procedure looks only at a buffer's parent. Led
from the highest qualifying buffer of each path alone (a setting tried at
commit ``bceec1c``), the top takes three branches a level. Three trials on the development build,
routed and repaired with the new reference:

======================  ============  ============  ============  ============
Figure (flow, 5_eco)    No lead       One level     Two levels    Limit
======================  ============  ============  ============  ============
captures from mean, FF  -0.1 ps       -11.0 ps      -19.0 ps
port register gap       20.0 ps       31.9 ps       49.1 ps       50 ps
setup                   52.1 ps       51.9 ps       51.6 ps
hold                    15.1 ps       7.8 ps        6.2 ps
======================  ============  ============  ============  ============

Either lead put the egress ready hold back under 8 ps, and two levels came
within 0.9 ps of the routed window check. The derivative therefore stays
without a lead. Completion-input hold rests on the capture delay cells and
hold repair, as in run d128-1. The lead settings were removed after review
finding C7, and the trials rebuild from commit ``bceec1c`` (``make d128-top
D128_LEAD_TOPMOST=1``, with ``FLOW_LEAD_LEVELS=1`` in the environment for one
level).

In run d128-1 the completion inputs' cone held 19 hold repair cells and 632
capture delay cells (released top 18 and 632), and the whole top 472 hold
repair cells (576). Completion-input hold at FF was 11.2 ps at worst (released
20.4 ps), and the capture registers' arrivals spread 3.7 ps at FF (18.8 ps).

Hand-off views
--------------

``make d128-handoff`` writes the views, and ``make d128-read-views`` reads
each once with the tool that takes it at integration (hand-off document, The
512-domain derivative). Its first version found the DEF's placement
blockages drawn on layer 31/0 in both layout streams (8 shapes in the slice,
4 in the top), a layer outside the kit's layer map, which the technology's
reader draws by default. The derivative's streams now leave them out
(``GDS_PLACEMENT_BLOCKAGES``), and the released streams keep them as signed
off (36 shapes at the released top). The review found that the check passed
an empty mode SDC, a changed clock period and the typical view under the
slow name (C4), and compared sign-off's DEF by a live path (C5); the check
now compares clocks, periods, port delays and each view's process, voltage
and temperature, and sign-off's own DEF copy, and fails each of twelve bad
cases (``make d128-read-views-cases``).

The check reads no timing through the views, compares no parasitic values
and no LEF obstructions, and runs no DRC or LVS of its own on the streams.
The three SPEF files of a level are copies of one extraction.

Thresholds and repair cells
---------------------------

``make d128-cells`` in run release-1.5, the placed cells of each level's
final layout (the flow's count), the cells by kind (``scripts/cell_counts.py``,
spares and their ties included) and the SLVT share of the placed cells:

==========================  =========  ========  =====  =======  ======  ======
Level                       Cells      SLVT      Hold   Repair   Clock   Spares
==========================  =========  ========  =====  =======  ======  ======
derivative slice            30,336     0.4 %     607    2,010    255     435
released slice (layout-8)   25,943     0.7 %     740    1,577    245     420
derivative top              25,758     1.8 %     1,134  3,808    463     825
released top (layout-8)     25,750     3.2 %     1,208  3,894    386     810
==========================  =========  ========  =====  =======  ======  ======

The hold column counts hold repair's cells and, at the top, the 632 delay
cells before the completion capture registers. The repair column counts the
buffers and inverters that timing and electrical repair added. The SLVT share
of the whole derivative is 0.68 % of its cells (``scripts/check_vt.py`` on
both netlists), against 28 % allowed. The metal-only change of revision 0x02
adds no cell to layout-8's counts.

Sign-off, run release-1.5
-------------------------

Run release-1.5 (``make signoff`` from a clean checkout of ``094afa6`` into
an empty build folder, 8 threads) rebuilt both derivative levels equal to the
closure's development build, byte for byte (slice ``2c8aa3c8``, the same as
run d128-1's; top ``82b31fde``), and signed them off whole with the outline
goals. The release bars were run after it in the same checkout (``make
d128-release-signoff``, 4 threads).

=======================  ===================================  =============================================
Run                      Verdict                              Failed checks and their class
=======================  ===================================  =============================================
rob_slice_d128           SIGNOFF PASS, 28 passed              none; figures recorded
rob_top_d128             SIGNOFF OPEN, 28 passed              ir (drop/VDD 3.4714 %, drop/VSS 3.5599 %),
                                                              pending row ``rob_top_d128:ir:drop/*``,
                                                              class tool:; figures recorded
release_rob_slice_d128   SIGNOFF PASS, 29 passed (release)    none
release_rob_top_d128     SIGNOFF FAIL, 29 passed (release)    ir alone, since the release bars accept no
                                                              open item
=======================  ===================================  =============================================

Margins against run d128-1:

=============================  ===========  ===============  ==========================================
Figure                         d128-1       release-1.5      Cause of a change over 5 ps
=============================  ===========  ===============  ==========================================
slice setup, hold              49.4, 15.6   49.4, 15.6       (same layout)
top setup (SS)                 61.8         52.4             the hold cells that repair now puts on
                                                             ``eg0_ready`` take its setup, still the
                                                             worst end (``spare_data[45]``)
top hold (FF)                  7.9          13.4             (a gain) the worst hold is now a scan hop
                                                             into a spare flop, ``eg0_ready`` above
                                                             19.5 ps
flat setup (SS), hold (FF)     41.7, 9.5    41.7, 15.1       (a gain in hold)
egress ready class, flat       80           50               the same hold cells (logic 169 -> 199 ps)
port skew, SS                  n/a          19.2 ps          (55.55 ps allowed)
=============================  ===========  ===============  ==========================================

Every other figure of the derivative's sign-off is that of run d128-1:
equivalence at both levels, coverage 99.5/99.0 % (slice) and 99.7/99.5 %
(top), mutants 30 of 30 and 19 of 20 (slice), 29 of 30 and 19 of 20 (top),
power 59.2 mW a slice and 280.4 mW in all, 0 judged DRC markers, die areas
13,298 and 77,071 um2 against 13,300 and 77,100 um2. Flat timing passes in
every mode at SS and FF (worst setup 41.7 ps, hold 15.1 ps). The flat drop
(``make flat-ir``, macros at 4 and 6 mW, 280.37 mW) reads 1.78 % on VDD and
2.48 % on VSS at worst, 2.18 % at the slices' pins and 0.46 % inside a slice,
as in run d128-1. ``make engine`` on the derivative's netlists passes: march
2,572 cycles, clean and with stuck macros, 36 chains (17,648 slice and 4,989
top flip-flops), reset, and each bad case fails as it must. The hand-off
views read 42 of 42 items (``make d128-read-views``), and the twelve bad
cases fail as they must. The mean arrival at the core clock registers is
549.5, 388.7 and 295.3 ps (SS, TT, FF), and 165.8, 116.8 and 88.3 ps on
``reg_clk``.

Report lines, from ``build/signoff/rob_top_d128/report.json``::

  slack setup/func/SS 0.05236 ns (at least 0), eg0_ready to u_egress0.u_skid.spare_data[45]$_DFFE_PP_/D
  slack hold/func/FF 0.013372 ns (at least 0), u_fifo0.head_desc[5][22]$_DFFE_PP_/QN to spare_c54_flop0/SI
  clocks port_skew/func/SS/core_clk 0.019193 ns (at most 0.05555), 0 of 1577 port registers over
  goals die_area_um2 77071 (at most 77100)
  ir drop/VSS 3.5599 % (at most 2.5), 24.9 mV at u_slice0 (83.7, 183.33)

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

- A development sign-off of the top after the slice was rebuilt failed
  ``levels`` and ``record``: the slice's stream had been written again, so
  no run of its own had judged it, and the slices then carried no current.
  The slice was signed off again before the top.
- The east VSS column, the two lead trials and the first version of the view
  check, each described above.

Not run
~~~~~~~

No scan patterns were generated: no pattern generator is on this machine,
and the scan maps and the chains' shift through the netlists stand in. The
top's reference register is picked once for both corners, where sign-off
picks one at each (review finding C3). A slice netlist change that adds or
removes a port is not handled by the pin file (C8).
