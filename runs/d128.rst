The 512-domain derivative
=========================

The derivative is revision 0x02 with ``DOMAINS`` at 128 in each slice, laid
out on outlines of its own (plan document, The 512-domain derivative). This
record covers its first full pass, run d128-1: both levels from the sources
to GDS, the sign-off of each, flat timing, the flat drop and the whole-engine
netlist runs. Unless named otherwise, figures come from that run, made with
8 threads in the development build from the commits of this record.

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

====================================  =========================================  ===============================================
Place                                 Assumption                                 Change
====================================  =========================================  ===============================================
``rtl/rob_slice.v``                   ``DOMAINS`` 104, ``scan_in[5:0]``          ``d128/rtl/rob_slice.v``: 128, ``scan_in[6:0]``
``rtl/rob_top.v``                     32 scan pairs, slice k on 6k to 6k+5       ``d128/rtl/rob_top.v``: 36 pairs, 7k to 7k+6
``rtl/rob_slice_picker.v``,           already 128 wide, pad below 128            none
``rob_slice_window.v``,
``rob_slice_regs.v``
``flow/rob_slice/place.tcl``          six chains                                 counted from the scan ports
``flow/rob_top/place.tcl``            own chains on 24 to 31                     the last eight scan pins
``constraints/rob_top.sdc``           ``reg_clk`` chain on pin 31                the last scan pin
``flow/rob_top/floorplan.tcl``        released pin file                          pin file as a setting (D3)
``flow/rob_top/bumps.tcl``            released bump origin                       origin as a setting
``tools/scanshift``, ``tools/engine``  6 and 32 pins, slice stride 6            counted from the netlists' ``scan_in``
``tools/fourstate``                   32- and 6-bit scan ties                    tied by width
``scripts/check_floorplan.tcl``       no chain count                             every scan input must start a chain
``tb/rob_slice_tb.sv`` (locked)       local 127 not implemented                  ``d128/bench.patch`` (D1)
``tb/*.sv`` (locked)                  32- and 6-bit ``scan_in`` wires            none: functional runs hold scan off, and the
                                                                                 simulator extends the narrower wire
``constraints/rob_top_1ghz.sdc``      ``reg_clk`` chain on pin 31                none: the grade keeps 32 pairs
``doc/scan.rst``, ``doc/plan.rst``,   6 and 32 chains, 104 domains               stated for the released parts; the
``doc/interface.rst``,                                                           derivative's own in ``doc/scan_d128.rst``, the
``doc/budgets.rst``                                                              plan and the interface's derivative section
====================================  =========================================  ===============================================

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

===========================  ==================  ==================  =======================
Figure                       Slice               Top                 Released (0x02)
===========================  ==================  ==================  =======================
setup, worst mode and corner 49.4 ps             61.8 ps             33.9, 51.4 ps
hold, worst mode and corner  15.6 ps             7.9 ps              15.6, 14.3 ps
worst hold end               a scan hop in       ``eg0_ready`` into
                             ``u_window``        ``u_egress0``
equivalence                  4,410 registers     4,974 registers     PASS
coverage, lines/branches     99.5 % / 99.0 %     99.7 % / 99.5 %     100 % / 99.5 %
mutants, all / control       30 of 30, 19 of 20  29 of 30, 19 of 20  the same
power at TT, workload        59.2 mW             280.4 mW            58.6, 277.9 mW
DRC                          0 judged markers    0 judged markers    0
goals                        1,000 releases      egress 2,000,       the same
                             per kcycle          latency 12, march
                                                 2,572
===========================  ==================  ==================  =======================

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
