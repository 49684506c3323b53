Spare cells
===========

Release 1.2 adds spare clusters to both levels (doc/plan.rst, Spare cells) and takes the
review's fixes L1 and L4 and the register inputs' hold reference into the top. Three
candidates were built before the release run, each from both levels' sources at 8 threads,
and judged by the stage reports, ``scripts/cell_counts.py`` and sign-off's slack check
(``--only slack,clocks,electrical``). Cells count placed standard cells without taps, fill
and macros. "Base" leaves out the spares and their cluster ties (420 in the slice, 810 at
the top), which is the figure the release's cell targets bind.

Placement of the clusters
-------------------------

The cluster places come from the rows alone, so every candidate has the same 28 clusters
in the slice and 54 at the top. On the release-1.1 placements a plain staggered grid with
a second pass that put a cluster on each uncovered row position gave 42 and 98 clusters.
The top's 98 spare flops would have put 705 flops on its chains, over 700. Dropping places
whose row positions all lie near another cluster, and putting a missing cluster where it
covers the most uncovered positions, brought that to 28 and 54, and the top's chains to
698 and 699.

The first slice build stopped at the clock stage with 32 slew violations on ``scan_en``.
The spare flops' scan enables had been put on the port's own net, which the flow holds
against repair from placement on. Each spare flop now takes the enable of the nearest flop
whose enable net is not held, a leaf of the enable's buffer tree.

Candidates
----------

=========  ================================================  ==========  ==========  ========  =========
Run        Change                                            Slice tree  Slice base  Top base  Top setup
=========  ================================================  ==========  ==========  ========  =========
trial-h    spare flops sinks of the tree at both levels      390-402     25,794      25,076    53.4
trial-i    spare flops off the tree at both levels           343-368     25,523      25,122
trial-j    off the tree in the slice, sinks at the top       343-368     25,523      24,906    59.1
trial-k    trial-j, top pins at their released places and    343-368     25,523      24,835    30.9
           the revision ties held
layout-8   trial-k, the top's ECO stage repairs setup to     343-368     25,523      24,940    51.2
           50 ps
=========  ================================================  ==========  ==========  ========  =========

The slice tree is the tree builder's latency range at the slow corner in ps, against 352 to
375 ps in release 1.1, and the top's setup is sign-off's worst at SS in ps. Release 1.1 had
25,442 slice cells and 24,714 at the top, and 54.3 ps of setup at the top.

trial-h. With the spare flops as sinks, the slice's tree grew by about 35 ps, since the
   spares in the corners of the logic area, far from other flops, set every register's
   insertion delay. The slice's views moved with it (input setup 22 ps easier, hold 26 ps
   harder, outputs 32 ps later on average), and the top, which is built against them,
   kept 167 more repair buffers after the clock stage than layout-7 (213 after the ECO
   stage), 102 of them between the crossbar lanes and the slice inputs. Sign-off of that top gave 53.4 ps of setup and
   11.9 ps of hold, but its base was 25,076 cells, over the 25,000 of the target.

trial-i. With the spare flops taken off the tree at both levels, the slice's tree came back
   to release 1.1's latency and its base fell to 25,523. At the top the tree builder then
   made 561 clock buffers, 463 of them leaves driving about ten sinks each, against 336
   and 263 in layout-7. The top's spares lie in its spine and channels, which its tree
   reaches anyway, and its latency did not change with or without them (193.5 to 596.9 ps
   against 220.2 to 595.4 ps).

trial-j. The top's spare flops stay sinks of its tree and the slice's are taken off. The
   top's tree has 326 clock buffers, and its base is 24,906 cells with 1,155 hold cells.
   Sign-off slack of this candidate: slice setup 34.0 ps and hold 15.6 ps, top setup
   59.1 ps and hold 14.6 ps (release 1.1: 35.0 and 16.1, 54.3 and 13.2). A whole
   ``make signoff`` of it passed everything that release 1.1 passed, but 882 of the top's
   943 pins had moved from release 1.1's places. The pin placer places the pins from the
   netlist, which the revision ties had changed. In trial-h's top, tie repair at placement
   had given one of the two gate pins that read revision bit 1 a tie of its own, which a
   metal-only change of the kept tie would miss. The rehearsal's equivalence check found
   it (``runs/eco_rehearsal.rst``), and nothing in trial-j's flow prevented it.

trial-k. The top's floorplan now places every signal pin where releases 1.0 and 1.1 had it,
   from ``flow/rob_top/pins.txt``, which ``scripts/pin_file.py`` wrote from release 1.1's
   layout, and holds the eight revision ties and their nets from the floorplan on. The new
   placement left the egress ready paths at 30.9 ps of setup at sign-off. The ECO stage had
   repaired setup only to its own 5 ps margin and stood at 27.2 ps on its extraction, and
   hold repair had put four cells on the ready's fanout.

layout-8. The top's ECO stage repairs setup to 50 ps, the target that keeps the release
   within 5 ps of release 1.1. The stage then ends at 48.0 ps on its own extraction and
   sign-off reads 51.2 ps, for 105 more repair buffers. This is the layout of run
   release-1.2.

The capture registers' lead took no level in trials h to j, where the first level would
have put a port register 52 to 63 ps from the mean, over the lead's limit of 45 ps, and one
level in trial-k and layout-8. The completion
inputs' hold is then carried by the delay cells, which now reach all 1,264 entries, and by
hold repair.

Not tried: clusters created before global placement as fixed cells, which the placer would
plan around. The legalisation after the spares came in moved cells by 0.3 um on average and
38.7 um at most, as it did without spares (0.3 and 38.6 um).
