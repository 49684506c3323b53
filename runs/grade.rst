The 1 GHz grade
===============

Release 1.4 adds a 1 GHz speed grade of revision 0x02, built from the sources as its own
layout of both levels in ``build/1ghz`` and signed off beside the 900 MHz part. The grade
keeps layout-8's outlines, pins and pin order at both levels, and its RTL is revision
0x02's (``grade/rtl`` holds the two units that carry the change). The plan, with the
classes of failing paths, their causes and the budget of each class, is in the plan
document (The 1 GHz grade). This record gives the runs in order.

Baseline
--------

``make grade-baseline`` times revision 0x02 on layout-8 (the changed databases of run
release-1.3) under the grade's constraints, each level alone and both flat, in every mode
at SS and FF. The flat engine fails 8,860 end points at SS in ``func`` and as many in
``bist``, with the worst at -87.4 ps (the pick loop, ``u_picker.last_group`` to
``u_window.head``) and 31 classes. Nothing fails at FF or in ``shift``. Each level alone
fails the same classes: the slice 2,183 end points (worst -87.4 ps), the top 322 (worst
-60.2 ps, ``eg0_ready`` into the egress skid).

Layout runs
-----------

Every run below is a full build of both levels with 8 threads, from synthesis to the
routed and repaired database, on the grade's constraints. Figures are the flow's own
(placement estimates up to the tree, extracted parasitics in the last stage), setup at SS
and hold the worse of SS and FF.

grade-0. The release's flow as it stands, on the grade's constraints. The slice floorplan
sizes its die from the netlist at 54 %, and the grade's netlist (22,387 cells, area
5,738 um2) gave 157.68 x 78.84 um instead of the released 158.76 x 79.38 um. The top then
has a smaller die than its pin file, and global routing stopped on ``eg0_data[0]``
outside the die (GRT-0209). Fix: a drop-in build keeps the released outline
(``FLOW_OUTLINE``) and takes the slice's pins from a pin file generated from layout-8
(``flow/rob_slice/pins.txt``), as the top already did.

grade-1. Released outline and pins, the release's cell thresholds (regular-threshold
flip-flops and clock buffers). The slice closed at every stage, with 6.0 ps of setup at
the end. The top lost 68 ps at the tree (+29.6 ps placed, -38.6 ps after the tree) and
ended at -10.3 ps on ``eg0_ready`` into the egress skid, through a hold delay cell
(HB3xp67, 64.6 ps at SS). The tree is the cause: the input delay counts from the
register nearest the mean arrival at 585 ps and gets no common-path credit, so the
derates take about 60 ps from a path with 278 ps.

grade-2. Clock trees of LVT buffers at both levels. The slice's insertion fell from 368 to
279 ps at SS, and its routed setup rose to 22.2 ps. The top's mean arrival followed the
slices' to about 420 ps, and the top ended at -0.7 ps.

grade-3. LVT flip-flops as well, by the scan swap. The slice ended at 20.4 ps setup and
11.6 ps hold with 700 more hold cells, the top at 7.5 ps and 5.1 ps. The netlists of
both levels are those of grade-1: the synthesis gives the same result whatever the order
of its libraries, and the flip-flops' threshold is set after it.

=======  =========  ==============  ============  ===========  ======  =========
Run      Level      Placed (ps)     Tree (ps)     Routed (ps)  Hold    Cells
=======  =========  ==============  ============  ===========  ======  =========
grade-1  rob_slice  46.1            35.0          6.0          14.8    25,437
grade-1  rob_top    29.6            -38.6         -10.3        2.3     26,027
grade-2  rob_slice  46.1            18.9          22.2         16.0    25,542
grade-2  rob_top    39.3            1.0           -0.7         8.0     25,844
grade-3  rob_slice  53.5            32.6          20.4         11.6    26,244
grade-3  rob_top    14.4            -10.9         7.5          5.1     27,185
=======  =========  ==============  ============  ===========  ======  =========

Each fix's cost in placed cells, by kind (``scripts/cell_counts.py`` on the routed
layouts): the low-threshold trees cost nothing in cells, and the low-threshold
flip-flops cost hold cells, since their shorter clock-to-output leaves less on the short
paths.

============================  ================  ================  ===========================
Fix                           Slice cells       Top cells         Note
============================  ================  ================  ===========================
LVT clock trees (grade-2)     +105              -183              slice insertion 368 -> 279 ps
LVT flip-flops (grade-3)      +702              +1,341            mostly hold cells
grade-3 against layout-8      1,816 hold cells  2,224 hold cells  layout-8: 740 and 1,208
============================  ================  ================  ===========================

Power was measured on grade-3 alone, by its sign-off at TT with the workload at 1 GHz:
65.1 mW a slice against 58.6 mW for the 900 MHz part at 900 MHz, and 309.2 mW for the
engine against 277.9 mW. The clock alone scales the dynamic power and the specification's
macro estimates by 1.11; the rest is the LVT cells' leakage and the hold cells.

No unit was restructured. Every class of the slice met at placement in grade-1 with the
RTL unchanged, and the top's remaining class (egress ready) is bounded by the clock tree
and by the hold that the same path must keep at FF, which a shorter skid path would not
change.

Sign-off of grade-3
-------------------

On grade-3, ``signoff run`` of ``rob_slice_1ghz`` passed every check but ``record`` (no
row yet): setup 31.4 ps, hold 11.3 ps, 65.1 mW, 1,000 releases per 1,000 cycles, a march
of 1,292 slice cycles. ``rob_top_1ghz`` passed 28 checks and failed ``ir`` (the point
load, 4.6539 % on VSS and 2.5764 % on VDD), ``levels`` (the slice's report without a
record row) and ``record``. Its pending row was written after that run.
``make grade-own-checks`` then passed on grade-3: flat timing in every mode at SS and FF
(worst setup 9.7 ps in ``bist`` at SS, worst hold 6.6 ps in ``shift`` at FF, both on
``eg0_ready``), the flat drop (2.09 % on VDD, 2.29 % on VSS), the engine runs (the march in
2,572 cycles, all 32 chains, the reset check), scan shift, spares, floorplan, outline and
threshold checks, each with its bad cases.

What failed on the way: grade-0's routing (the outline), grade-1's top (the tree), the
first engine march on the grade's netlists, which took the released bench and read
``STICKY`` bit 4 of revision 0x02 as an error (the grade's engine runs now take revision
0x02's benches), and the top's ir check, as at 900 MHz.

Run release-1.4
---------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record BUDGET_RUN=release-1.4`` from a clean
checkout of ``545cb0c`` built the grade after the 900 MHz part, and its ``5_eco.def`` files
equal grade-3's, byte for byte, so every figure above repeats. ``rob_slice_1ghz`` gave
SIGNOFF PASS (29 passed) and ``rob_top_1ghz`` SIGNOFF OPEN on its ir row alone (29 passed);
with ``--release``, PASS (30 passed) and FAIL on ir alone (30 passed). The grade's checks
in the same run:

=================================  ==============================================================
Check                              Result
=================================  ==============================================================
flat timing, every mode, SS, FF    worst setup 9.7 ps (``bist``, SS), hold 6.6 ps (``shift``, FF)
flat drop                          2.09 % VDD, 2.29 % VSS; top grid 2.09 %; inside a slice 0.44 %
engine                             march 2,572 cycles, 32 chains shift, reset known; bad cases fail
spares                             slice 28 clusters (1.49 %), top 54 (2.78 %), worst 21.8 and
                                   22.4 um; bad cases fail
grade bench                        every run passes on both RTLs; one domain 1,000 and 1,000, slice
                                   809 and 819, egress 2,000 and 2,000 (grade and 900 MHz RTL);
                                   eight hand mutants caught
power at TT, workload              engine 309.2 mW (900 MHz part 277.9), top's own cells 10.7 mW
                                   (9.4), a slice 65.1 mW (58.6)
cells                              slice 26,252 with 1,816 hold cells (900 MHz part 25,951, 740);
                                   top 27,193 with 2,224 (25,758, 1,208), spares included
threshold share                    SLVT 1.80 % of the engine's cells
=================================  ==============================================================

