Runs
====

Each row is one run of the flow at full size at the SS corner, with 5 % OCV and 33 ps of
setup uncertainty. Up to placement the clocks are ideal and the parasitics estimated. From
the clock tree on the clocks are propagated and hold is the worse of SS and FF. The ECO
rows are on extracted parasitics, but for layout-1, whose timer still held the estimates.
Area and cells count standard cells without taps, fill, decap and macros.

=========  =========  =========  ========  ========  =========  ========  =====  ===========  ======
Run        Level      Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)   Cells
=========  =========  =========  ========  ========  =========  ========  =====  ===========  ======
synth-1    rob_slice  synthesis  1         0         n/a        n/a       n/a    3,441        26,687
synth-1    rob_top    synthesis  2         0         n/a        n/a       n/a    2,895        19,026
place-1    rob_slice  placement  54.4      0         23.1       n/a       n/a    3,899        28,315
place-1    rob_top    placement  66.3      0         15.6       n/a       n/a    3,760        24,378
synth-2    rob_slice  synthesis  3         0         n/a        n/a       n/a    3,008        23,029
synth-2    rob_top    synthesis  1         0         n/a        n/a       n/a    2,895        19,058
place-2    rob_slice  placement  90.9      0         16.7       n/a       n/a    3,433        24,621
place-2    rob_top    placement  51.0      0         16.4       n/a       n/a    3,834        24,937
layout-1   rob_slice  ECO        30.0      0         11.4       n/a       0      3,712        27,582
layout-1   rob_top    ECO        65.9      0         10.3       n/a       0      4,160        29,299
layout-2   rob_slice  placement  54.3      0         -5.1       n/a       n/a    3,455        24,845
layout-2   rob_slice  clock      15.1      0         10.1       n/a       n/a    3,664        27,092
layout-2   rob_slice  routing    26.9      0         11.3       0         0      3,714        27,476
layout-2   rob_slice  ECO        45.9      0         14.4       n/a       0      3,734        27,720
layout-2   rob_top    placement  50.4      0         -4.4       n/a       n/a    3,619        23,035
layout-2   rob_top    clock      -0.8      -1.5      10.0       n/a       n/a    3,996        27,244
layout-2   rob_top    routing    17.0      0         10.8       0         0      4,140        28,559
layout-2   rob_top    ECO        21.9      0         12.5       n/a       0      4,219        29,625
layout-3   rob_top    placement  36.4      0         -4.4       n/a       n/a    3,536        22,601
layout-3   rob_top    clock      1.3       0         10.0       n/a       n/a    3,952        27,172
layout-3   rob_top    routing    17.6      0         10.2       0         0      4,119        28,747
layout-3   rob_top    ECO        21.2      0         15.1       n/a       0      4,169        29,435
layout-4   rob_slice  routing    6.2       0         11.4       0         0      3,700        27,533
layout-4   rob_slice  ECO        29.1      0         16.0       n/a       0      3,720        27,784
layout-4   rob_top    routing    24.6      0         11.2       0         0      4,114        29,308
layout-4   rob_top    ECO        25.0      0         13.1       n/a       0      4,144        29,689
layout-5   rob_slice  ECO        31.3      0         16.2       n/a       0      3,734        27,784
layout-5   rob_top    ECO        33.1      0         13.8       n/a       0      4,226        30,054
layout-6   rob_slice  placement  64.5      0         26.5       n/a       n/a    3,432        24,555
layout-6   rob_slice  clock      19.4      0         10.0       n/a       n/a    3,498        25,014
layout-6   rob_slice  routing    19.9      0         10.8       0         0      3,522        25,207
layout-6   rob_slice  ECO        18.2      0         16.4       n/a       0      3,540        25,442
layout-6   rob_top    placement  45.6      0         27.4       n/a       n/a    3,726        24,606
layout-6   rob_top    clock      14.5      0         10.0       n/a       n/a    3,888        26,551
layout-6   rob_top    routing    35.8      0         11.1       0         0      4,060        27,752
layout-6   rob_top    ECO        47.8      0         12.5       n/a       0      4,126        28,607
layout-7   rob_top    placement  67.4      0         38.5       n/a       n/a    3,825        25,344
layout-7   rob_top    clock      51.1      0         7.8        n/a       n/a    3,750        24,531
layout-7   rob_top    routing    45.3      0         15.0       0         0      3,755        24,621
layout-7   rob_top    ECO        52.4      0         15.1       n/a       0      3,761        24,714
layout-8   rob_slice  placement  54.7      0         26.5       n/a       n/a    3,472        24,945
layout-8   rob_slice  clock      10.2      0         10.3       n/a       n/a    3,566        25,540
layout-8   rob_slice  routing    15.8      0         13.2       0         0      3,591        25,794
layout-8   rob_slice  ECO        21.2      0         16.2       n/a       0      3,603        25,943
layout-8   rob_top    placement  50.1      0         37.6       n/a       n/a    3,891        26,077
layout-8   rob_top    clock      35.2      0         15.0       n/a       n/a    3,823        25,484
layout-8   rob_top    routing    18.6      0         15.0       0         0      3,854        25,545
layout-8   rob_top    ECO        48.0      0         15.2       n/a       0      3,869        25,750
8 + 0x02   rob_slice  metal ECO  21.2      0         16.2       n/a       0      3,603        25,943
8 + 0x02   rob_top    metal ECO  48.0      0         15.2       n/a       0      3,869        25,750
g1ghz-1    rob_slice  ECO        6.0       0         14.8       n/a       0      3,578        25,437
g1ghz-1    rob_top    ECO        -10.3     -583      2.3        n/a       0      3,860        26,027
g1ghz-2    rob_slice  ECO        22.2      0         16.0       n/a       0      3,581        25,542
g1ghz-2    rob_top    ECO        -0.7      -1        8.0        n/a       0      3,850        25,844
g1ghz-3    rob_slice  ECO        20.4      0         11.6       n/a       0      3,647        26,244
g1ghz-3    rob_top    ECO        7.5       0         5.1        n/a       0      3,933        27,185
d128-1     rob_slice  synthesis  1         0         n/a        n/a       n/a    3,453        26,911
d128-1     rob_top    synthesis  -7        n/a       n/a        n/a       n/a    2,821        18,613
d128-1     rob_slice  placement  52.9      0         27.5       n/a       n/a    3,996        29,420
d128-1     rob_slice  clock      42.5      0         10.0       n/a       n/a    4,079        29,855
d128-1     rob_slice  routing    33.3      0         12.3       0         0      4,112        30,145
d128-1     rob_slice  ECO        40.3      0         16.3       n/a       0      4,128        30,336
d128-1     rob_top    placement  79.2      0         25.5       n/a       n/a    3,871        25,928
d128-1     rob_top    clock      36.0      0         9.2        n/a       n/a    3,832        25,514
d128-1     rob_top    routing    37.5      0         9.3        0         0      3,833        25,545
d128-1     rob_top    ECO        51.7      0         12.5       n/a       0      3,846        25,725
d128-2     rob_top    clock      36.0      0         9.2        n/a       n/a    3,832        25,514
d128-2     rob_top    routing    35.9      0         9.4        0         0      3,836        25,577
d128-2     rob_top    ECO        52.1      0         15.1       n/a       0      3,848        25,758
lp-1       rob_slice  placement  52.0      0         26.7       n/a       n/a    3,549        25,326
lp-1       rob_slice  clock      33.5      0         10.0       n/a       n/a    3,686        26,563
lp-1       rob_slice  routing    9.9       0         11.5       0         0      3,723        27,018
lp-1       rob_slice  ECO        20.5      0         14.0       n/a       0      3,755        27,441
lp-2       rob_slice  ECO        27.4      0         14.1       n/a       0      3,709        26,693
lp-3       rob_slice  placement  52.0      0         26.7       n/a       n/a    3,549        25,326
lp-3       rob_slice  clock      64.0      0         10.0       n/a       n/a    3,638        25,859
lp-3       rob_slice  routing    26.2      0         11.3       0         0      3,683        26,346
lp-3       rob_slice  ECO        30.9      0         14.8       n/a       0      3,713        26,737
layout-9   rob_slice  placement  85.0      0         27.1       n/a       n/a    3,509        25,842
layout-9   rob_slice  clock      24.1      0         10.1       n/a       n/a    3,573        26,042
layout-9   rob_slice  routing    20.0      0         11.4       0         0      3,602        26,249
layout-9   rob_slice  ECO        23.5      0         15.7       n/a       0      3,622        26,499
layout-9   rob_top    placement  53.1      0         41.1       n/a       n/a    3,866        25,849
layout-9   rob_top    clock      41.7      0         15.0       n/a       n/a    3,842        25,631
layout-9   rob_top    routing    45.0      0         12.6       0         0      3,845        25,680
layout-9   rob_top    ECO        50.4      0         15.1       n/a       0      3,855        25,821
g1ghz-4    rob_slice  placement  47.6      0         27.4       n/a       n/a    3,459        24,190
g1ghz-4    rob_slice  clock      23.7      0         10.0       n/a       n/a    3,530        24,815
g1ghz-4    rob_slice  routing    13.7      0         10.2       0         0      3,563        25,070
g1ghz-4    rob_slice  ECO        15.8      0         13.9       n/a       0      3,593        25,460
g1ghz-4    rob_top    placement  46.3      0         24.9       n/a       n/a    3,869        25,843
g1ghz-4    rob_top    clock      10.4      0         1.0        n/a       n/a    3,890        26,602
g1ghz-4    rob_top    routing    10.0      0         2.1        0         0      3,924        26,729
g1ghz-4    rob_top    ECO        15.9      0         1.2        n/a       0      3,935        26,898
d128-3     rob_slice  placement  54.9      0         26.4       n/a       n/a    3,975        29,153
d128-3     rob_slice  clock      34.7      0         10.1       n/a       n/a    4,049        29,726
d128-3     rob_slice  routing    17.9      0         12.1       0         0      4,088        30,040
d128-3     rob_slice  ECO        20.7      0         15.4       n/a       0      4,102        30,216
d128-3     rob_top    placement  64.9      0         19.4       n/a       n/a    3,868        25,845
d128-3     rob_top    clock      47.9      0         -12.4      n/a       n/a    3,823        25,319
d128-3     rob_top    routing    40.9      0         15.0       0         0      3,827        25,393
d128-3     rob_top    ECO        40.9      0         15.1       n/a       0      3,842        25,606
lp-4a      rob_slice  placement  44.5      0         27.4       n/a       n/a    3,568        25,341
lp-4a      rob_slice  clock      57.6      0         10.1       n/a       n/a    3,665        26,199
lp-4a      rob_slice  routing    22.7      0         10.8       175       4,571  3,695        26,447
lp-4a      rob_slice  ECO        30.9      0         16.2       n/a       3,982  3,726        26,851
lp-4       rob_slice  placement  58.9      0         28.4       n/a       n/a    3,555        25,314
lp-4       rob_slice  clock      39.1      0         10.1       n/a       n/a    3,670        26,340
lp-4       rob_slice  routing    17.3      0         11.4       0         0      3,737        26,745
lp-4       rob_slice  ECO        21.9      0         15.1       n/a       0      3,772        27,196
=========  =========  =========  ========  ========  =========  ========  =====  ===========  ======

The synthesis slack is the synthesis tool's own estimate of the layout. The top's figures
at synthesis leave out the four slice instances and the four FIFO macros. Run 1 has ``DOMAINS`` at 128 and run 2 at 104, with other RTL changes between them.
Layout-3 rebuilt the top after the reset bypass was removed and the parity counters were
cut to 16 bits, which brought the longest top chain from 710 to 691 flops; the slice was
not changed. Layout-4 rebuilt the slice with M5 supply columns 1.35 um apart and 0.216 um
wide, after the specification's 4 mW per bank raised its drop to 0.87 % (0.56 % with the
columns at 1.35 um and 0.12 um); its drop is now 0.37 %. The top of layout-4 is the first
built against timing views and a netlist of the current slice: before it, the slice's
views had not been rewritten since layout-1, because the fast-corner libraries of the
routing stages also reached the views' session, which then stopped on two corners. Layout-5 changed the slice's M5 columns to 0.12 um at 0.81 um
(M4.W.3), named each design's via cells in the GDS merge (M5.AUX.3), and made electrical
repair the last repair of each stage with no case analysis. Layout-6 gave the top a supply
grid that feeds the slices along their straps and moved its bump grids, held the port
buffers, led the banks' clocks up the slice's tree and bounded the top's fanout at
placement (`closure`_). Layout-7 rebuilt the top only, with a delay cell for each completion
data bit, the cluster port registers and the FIFO macros clocked ahead, and hold repair with
delay cells (`cells`_); its clock stage ends at 7.8 ps of hold on the estimate where hold
repair keeps setup, and routing's repair closes it. Layout-8 (release 1.2) rebuilt both
levels with spare clusters, the ID's revision bits from kept tie cells, the slice's spare
flops off its tree, and at the top the delay cells before every entry, the lead's
like-for-like mean and the register inputs' hold reference, the top's pins from a pin file
and its ECO stage repairing setup to 50 ps (`spares`_, `cells`_). Its cell counts hold 420
spare cells in the slice and 810 at the top. Revision 0x02 (release 1.3) is layout-8 with a
change of metal alone on its spares, made by the metal-only stage from the release's
databases; its rows are that stage's own timing (`eco change`_). The rows g1ghz-1 to
g1ghz-3 are the 1 GHz grade's runs (grade-1 to grade-3 in `grade`_), a
build of both levels at 1.000 ns on layout-8's outlines and pins. The rows d128-1 are the
512-domain derivative's first full pass on its own outlines, and d128-2 its top at closure,
whose route and ECO stages pick the port budgets' reference register on their own
parasitics, the slice and the top up to its clock stage unchanged (`derivative`_). Run
release-1.5 rebuilt layout-8, revision 0x02's change, the grade's grade-3 and the
derivative's d128-2 to the byte, so its rows are theirs. The rows lp-1 to lp-3 are the
low-power build's slice on layout-8's outline and pins with its clock gates (`low-power
build`_): lp-1 with the released tree settings, lp-2 with a 60 ps slew aim and a 50 ps
tree-stage margin, lp-3 (kept) with 50 and 50; its top is the released one. Run release-1.6
rebuilt every released layout and the derivative to the byte again, and the low-power
slice to lp-3's, so its rows are theirs. Run release-1.7 built every part again with
the mends of release 1.7 (`layout-9`_): layout-9 is the 900 MHz part from revision 0x02's
sources on layout-8's outlines and pins, g1ghz-4 the grade, d128-3 the derivative and lp-4
the low-power slice, whose top is layout-9's, kept. lp-4a is the development build of the
low-power slice with one site of padding each side of a cell, which left 175 overflow after
the route stage's repair and the router violations shown; lp-4 has two sites west. Every
layout of the run equals its development build's. The records are
`synthesis`_, `placement`_, `layout`_ (layout-1 and layout-2), `flat timing`_ and
`sign-off`_.

.. _closure: closure.rst
.. _cells: cells.rst
.. _spares: spares.rst
.. _eco change: eco_change.rst
.. _grade: grade.rst
.. _derivative: d128.rst
.. _low-power build: lp.rst
.. _layout-9: layout9.rst
.. _synthesis: synthesis.rst
.. _placement: placement.rst
.. _layout: layout.rst
.. _flat timing: flat_timing.rst
.. _sign-off: signoff.rst
