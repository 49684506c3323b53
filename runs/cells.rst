Top cells and hold
==================

Release 1.0 placed 28,607 standard cells at the top (layout-6). By the kinds of
``scripts/cell_counts.py``, 4,733 of them were hold buffers, 3,858 repair buffers, 912 port
buffers and 520 clock cells. This record
follows the hold buffers and the repair buffers to their causes and gives the fixes of
layout-7. The figures come from the stage reports and from sign-off and flat timing of the
runs named. The slice did not change.

Completion inputs on layout-6
-----------------------------

The paths were read on layout-6's extracted ECO database and on its clock stage rebuilt
without hold repair, at SS and FF. The minimum input delay of 0 counts from the register
nearest the mean arrival, which on layout-6 was itself a capture register,
``cluster[0].u_port.u_skid.spare_data[61]``. The hold check takes its clock early and the
capture register's late, and the line for common-path credit reads 0.0::

  259.5 ^ cluster[0].u_port.u_skid.spare_data[61]$_DFFE_PP_/CLK   (reference, early)
  329.3 v cluster[7].u_port.u_skid.main_data[78]$_DFFE_PP_/D     (port buffer, 2 hold buffers, AO331)
  294.4 ^ cluster[7].u_port.u_skid.main_data[78]$_DFFE_PP_/CLK   (capture, late)
    0.0   clock reconvergence pessimism

Both registers sit about 280 ps down a 13-level tree at FF, so the derates cost 28 ps, and
the capture register stood 7 ps after the reference. Before hold repair 1,281 capture
endpoints missed the 10 ps margin at FF (worst -22.0 ps) and 1,167 at SS (-25.1 ps).

Setup on the same endpoints at SS was 47.8 ps at worst and mostly 50 to 150 ps. Three
things used it:

* the parity tree: 80 data bits through their port buffers and seven XOR levels into
  bit 79 of both entries, 492 ps from the pin before repair (in trial-b's tree) and
  115.7 ps of slack after it;
* the valid input's fanout to the enables of 160 registers, through two hold buffers at
  the pin and three after the entry's multiplexer (148 ps of hold buffers at SS, slack
  63.2 ps), since the hold buffers of the data bits sat on the multiplexer's output;
* wire, little: the port skids lie within 50 um of their pins.

The FIFO macro inputs missed hold by up to 41.5 ps at FF before repair (295 endpoints):
their clock buffers stood beside the pins but level with the nearest flop, and the macro
holds each input for a fixed 50 ps.

Attempts
--------

Each attempt was judged at the clock stage and carried through routing and ECO when it
looked right. Hold cells count hold buffers and, from trial-c on, the 632 delay cells.
Trials b to e started from the floorplan database of the main build, whose global placement
added 3,228 buffers; later runs started from their own floorplan, whose global placement
added 5,205 (see the variation below).

========  ==========================================================  ==========  ======  =====  =====
Run       Change                                                      Hold cells  Cells   Setup  Hold
========  ==========================================================  ==========  ======  =====  =====
layout-6  release 1.0                                                 4,733       28,607  47.8   12.5
trial-a   lead of the capture branches alone, on layout-6's tree      n/a         n/a     n/a    n/a
trial-b   fence, lead by the hold deficit, FIFO lead                  2,597       25,934  38.2   15.9
trial-c   trial-b and a delay cell per data bit, delay cells in       1,657       24,796  27.0   16.3
          repair
trial-d   trial-c, repair pads only ends that miss the margin         924         24,055  22.8   10.2
trial-e   trial-d, repair keeps 55 ps of setup                        926         24,057  55.0   10.2
layout-7  trial-e with a 15 ps margin, 45 ps kept and no case         1,135       24,714  52.4   15.1
          analysis in repair, and the lead by a target offset
trial-f   layout-7 with the review's fixes L1 and L4 and 50 ps kept   1,168       24,809  56.1   14.4
trial-g   trial-f and a delay cell per register port input            1,211       25,846  41.3   15.1
========  ==========================================================  ==========  ======  =====  =====

Setup and hold are the ECO stage's own figures in ps, and cells those of its summary.

trial-a. Taking a chain buffer out above the 968 capture registers that shared one branch
   led them by about 17 ps at FF and 33 ps at SS. Capture endpoints under the margin at SS
   fell from 1,171 to 365, but at FF only from 1,306 to 1,272, since the other 328
   capture registers shared their branch with 654 others and kept their place. A second
   level brought FF to 411 endpoints and the completion inputs' setup to 15.3 ps, and the
   registers that the led ones launch into missed hold by 42.4 ps at SS.

trial-b. With the cluster port logic fenced beside its pins during global placement, the tree
   builder gave it branches of its own, and the lead took them two levels. A third level put
   a port register 59.2 ps from the mean, over sign-off's window of 55.5 ps, while the capture
   endpoints still stood between -15 and +5 ps at FF with the flow's reference. The window
   is reached at SS first, since a level costs about twice as much there, so a lead alone
   cannot give the 25 to 30 ps that the derates take at FF. The FIFO lead, with each buffer
   left beside its macro's pin, took the FIFO macro group from 1,167 hold buffers to 165.
   Routing and ECO then added 960 hold buffers, 756 of them on scan hops.

trial-c. One HB4xp67 per completion data bit, after the port buffer and apart from the parity
   tree, drives both entries' multiplexers: 632 cells for 1,264 endpoints. Hold repair may
   use the delay cells HB1xp67 to HB4xp67.

trial-d. The router's hold repair also pads ends that already meet its margin. With it
   padding only the ends that miss, the routing stage inserted 4 hold buffers where it had
   inserted 413 (the setup repair before it, run three ways, made no difference). A delay
   cell on the egress ready's fanout took setup to 22.8 ps.

trial-e. Hold repair keeps 55 ps of setup on the paths that it pads. Flat timing then read a
   FIFO input at 9.7 ps at FF, under the 10 ps that the release allows. With a margin of
   13 ps and 55 ps kept, the egress ready paths stayed at 7.7 ps, since their setup and hold
   run through the same gates; with 45 ps kept they met both.

layout-7. Sign-off failed one scan hop in shift mode, ``u_fifo_march.active_q`` to
   ``u_fifo_march.done_q/SI``, by 8 to 12 ps: the functional constraints hold the FIFO march
   select constant, so the flow's repair never timed paths from that flop. Hold repair now
   runs with no case analysis. Sign-off then read a FIFO input at 9.5 ps after a 13 ps
   margin (the stage read 13.3 ps on its own extraction), and the margin went to 15 ps.
   The lead now steps while the capture registers stand less than 20 ps ahead of the
   mean at FF, and takes one level (13.0 ps); a second would put a port register 56.6 ps
   from the mean. Each FIFO macro takes two levels (input hold 10.3 to 34.1 ps before
   repair). The ECO stage's window check, added after the review, reads the extracted
   layout only and left the layout as it was.

trial-f. The review's fixes for the delay cells (all 1,264 entries, L1) and the lead's mean
   (L4), with 50 ps of setup kept, passed every sign-off slack item, but the register port
   input ``csr_wdata[5]`` kept 9.7 ps of hold at FF, against 15 ps on the stage's own
   extraction. Its input delay counts from the reg_clk register nearest the mean, and the
   89 reg_clk registers spread over 6.7 ps, so the flow's and sign-off's choices of that
   register can differ by several ps. A margin of 18 ps gave 1,496 hold cells and 25,135
   cells.

trial-g. A delay cell on each of the 50 register port inputs, whose setup has about 2 ns to
   spare, moved the placement again. The clock stage's setup repair then kept the placer's
   buffers (4,755 repair buffers against 3,663), and the lead took no level, which left
   25,846 cells and 41.3 ps of setup.

The figures of one flow vary with small changes of its inputs: the same scripts started from
two floorplan databases gave 3,228 and 5,205 buffers after global placement, and whether the
clock stage's setup repair takes out the placer's buffers moved the count by about 1,100.
Layout-7 is kept because it is the candidate that met every bar at sign-off, and trials f
and g are listed with their misses.

Where the hold cells are
------------------------

Hold buffers at the end of ECO, by the endpoints that they feed (a buffer feeding two
groups counts under both names joined):

===============================  ==========  ==========
Endpoints                        layout-6    layout-7
===============================  ==========  ==========
completion capture, data         2,316       40
completion delay cells           n/a         632
FIFO macro inputs                1,447       44
scan hops (SI)                   702         305
egress registers                 132         58
register port and BIST           54          50
output ports                     80          0
other                            2           6
total                            4,733       1,135
===============================  ==========  ==========

Repair and placement buffers
----------------------------

``make buffer-groups`` follows each repair buffer of a stage up to its root driver and down
to its end loads, and names the group by the registers, macro pins and ports that it
reaches, on layout-6 and on layout-7:

========================================  ============  ========  =======  ===========  ==========
Group                                     Global pl.    Clock     ECO      Mean / max   Layout-7,
                                                                           distance     ECO
========================================  ============  ========  =======  ===========  ==========
port skid to crossbar lane                893           545       649      15.7 / 80    789
crossbar lane to slice input              790           566       566      35.5 / 182   511
port skid selects (90 to 230 loads)       482           453       543                   405
scan enable (4,939 loads)                 422           340       340      201 / 303    339
FIFO to FIFO head                         303           158       162                   158
FIFO head enables and read selects        258           200       206                   189
slice output to FIFO and merge            156           129       131      81 / 99      134
FIFO to FIFO macro                        148           148       148                   161
other groups                              1,693         1,060     1,113                 1,038
all                                       5,145         3,599     3,858                 3,724
========================================  ============  ========  =======  ===========  ==========

The first three columns are layout-6, and distances are in um.

The long groups come from the floorplan. The completion pins are on the west edge, the
slices' input pins face the middle of the spine, and FIFO 1's macro pair sits 55 um west of
FIFO 0's, so port 1's data cross under FIFO 0 to the east edge. Eight placement trials
moved length from one group to the next without removing it; each was judged at placement
and at the clock stage, against a spread of 3,599 to 3,770 buffers at the clock stage from
three placer seeds of the unchanged flow:

=========================================================  ==========  ========  ============
Trial                                                      Placement   Clock     Setup, clock
=========================================================  ==========  ========  ============
layout-6                                                   5,138       3,599     14.5
egress registers fenced in the east column                 5,151       3,796     11.1
FIFO 0 head fenced under its macros                        5,210       3,630     5.0
both FIFO heads fenced beside their macros                 5,147       3,924     1.4
crossbar lanes fenced beside their slice's input pins      5,729       5,529     13.4
lanes 0 and 2 fenced at x 84 to 100 um                     5,243       3,784     9.2
the same, and the port skids fenced at x under 36 um       4,992       3,702     1.3
completion pins in one band per cluster                    5,081       5,084     12.5
=========================================================  ==========  ========  ============

Fencing the lanes beside the slices took the lane-to-slice buffers from 791 to 5 and added
about 700 between the port skids and the lanes, and about 670 between the pins and the
skids, which confirms the placer's choice of lanes beside the port skids. The buffers on
these wires stay. Layout-7 keeps one fence, for the cluster port logic, because the lead
needs its branches; its repair buffers are 3,663 at the clock stage and 3,724 after ECO
(3,599 and 3,858 on layout-6).

Result
------

=============================  ==========  ==========  ====================
Figure                         layout-6    layout-7    Run
=============================  ==========  ==========  ====================
placed standard cells, top     28,607      24,714      stage reports
hold cells, top                4,733       1,135       stage reports
repair buffers, top            3,858       3,724       stage reports
sign-off setup, top            49.9 ps     54.3 ps     release-1, release-1.1
sign-off hold, top             12.3 ps     13.2 ps     release-1, release-1.1
flat setup (SS)                19.4 ps     19.4 ps     make flat-timing
flat hold (FF)                 12.4 ps     15.1 ps     make flat-timing
power at TT, engine            277.9 mW    277.3 mW    release-1, release-1.1
power at TT, top's own cells   9.7 mW      9.1 mW      release-1, release-1.1
=============================  ==========  ==========  ====================

Release 1.2
-----------

Release 1.2 takes the review's fixes L1 and L4 into the top (layout-8, run release-1.2)
together with the spares (``runs/spares.rst``). Trial-f had kept 9.7 ps of hold at sign-off
on the register port input ``csr_wdata[5]`` against 15 ps on the stage's own extraction.
Its minimum input delay counts from the ``reg_clk`` register nearest the mean. With both
corners loaded the flow picks the register nearest both means, while sign-off picks the one
nearest the mean of the corner it times, and the 89 ``reg_clk`` registers spread over
6.7 ps. Hold repair now counts these inputs from the earliest ``reg_clk`` register at FF
(``u_csr_front.read_data_out[26]`` at 83.6 ps in layout-8's clock stage), so no choice of
sign-off's can be harsher than the flow's. Their setup has about 2 ns to spare.

The placement stage follows each load of a completion data bit's port buffer through up to
three cells, and stops unless its 632 delay cells reach all 1,264 entries (L1). With the old
depth of one cell, a copy of the stage stopped as it must::

  FLOW-FAIL delay cells for 632 completion data bits and 1241 entries, not 632 and 1264

The lead now takes its mean over every core clock register the same way as the registers'
arrivals (L4). In layout-8 the capture registers take one level, and the second would have
left the completion inputs at -39.9 ps of setup before repair and a port register 45.6 ps
from the mean. After ECO they stand 30.5 ps (SS) and 13.4 ps (FF) ahead of the mean, with
the widest port register 35.5 ps from it. In three of the candidates before it
(``runs/spares.rst``) the first level would have put a port register 52 to 63 ps from the
mean, and they took none.

=============================  ==========  ==========  ====================
Figure                         layout-7    layout-8    Run
=============================  ==========  ==========  ====================
placed cells without spares    24,714      24,940      stage reports
spare cells and their ties     0           810         stage reports
hold cells                     1,135       1,208       cell_counts.py
repair buffers                 3,724       3,894       cell_counts.py
clock cells                    370         386         cell_counts.py
sign-off setup, top            54.3 ps     51.2 ps     release-1.1, release-1.2
sign-off hold, top             13.2 ps     14.3 ps     release-1.1, release-1.2
port register skew (SS)        36.7 ps     34.4 ps     release-1.1, release-1.2
power at TT, engine            277.3 mW    278.0 mW    release-1.1, release-1.2
power at TT, top's own cells   9.1 mW      9.5 mW      release-1.1, release-1.2
=============================  ==========  ==========  ====================

The clock cells of layout-8 count the 54 spare clock gates apart, with the spares. The top's
own power includes its 54 spare flops, which are clocked.

Not checked here: the placement trials were not routed, and the spread of the placer rests
on three seeds. The guard in the placement stage that stops when it finds other than 632
delay cells was seen to fail once, on a copy of the stage that left out bit 0 (624 cells),
and the ECO stage's window check on a copy with a limit of 30 ps (a gap of 42.1 ps on
trial-f).
