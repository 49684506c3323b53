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
at the registers' clock pins with the constraints' derates: 549.6 ps at SS
and 389.1 ps at TT (layout-8: 505.2 and 357.4 ps). The larger slice's tree is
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
