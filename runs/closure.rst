Closure of run top-4's misses
=============================

Run top-4 (layout-4) failed on DRC, electrical and ir at the top. Each class was traced to
its cause and fixed in the flow. Both levels were rebuilt as layout-5 and then layout-6, the
layout of this record. The sign-off runs named here are listed in `sign-off`_.

M5.AUX.3 in the spine
---------------------

Run top-4 drew 27,091 markers of ``M5.AUX.3 : M5 may not bend``, all outside the slice
outlines, where top-2 on layout-3 had none. In the GDS of one window, every M5 supply column
of the top (0.120 um wide) was merged with via shapes 0.138 um wide at each M4 and M6
crossing, which makes a polygon of 172 points instead of a rectangle::

  (29.592,82.867;29.592,126.067;29.583,126.067;29.583,126.113;29.592,126.113;...)
  from cell rob_top (29.592,82.867;29.712,141.233)      column
  from cell rob_top (29.583,136.867;29.721,136.913)     via VIA45_1_2_58_58, M5 shape

The top's DEF defines ``VIA45_1_2_58_58`` with an M5 shape of 0.120 um, the slice's DEF of
layout-4 (0.216 um columns) defines a via of the same name with 0.138 um. The GDS merge read
the top's DEF, whose vias become cells named after the via, and then the slice's GDS, which
holds cells of the same names: KLayout adds the shapes of a cell read twice, so every via of
that name in the top took both drawings. Layout-3's slice had 0.120 um columns and the same
via, which is why its merge was clean.

Fix: ``scripts/gds_merge.py`` names each design's via cells after the design
(``rob_top_VIA_...``, ``rob_slice_VIA_...``), and stops on any cell that a later input draws
differently from one already read (bad input: ``make check-merge-case``).

M4.W.3 inside the slices
------------------------

Run top-4 drew 2,299 markers of ``M4.W.3 : M4 vertical width may not be an even integer
multiple of its minimum width`` inside the slice outlines, each a vertical edge 0.096 um long
at both sides of a 0.216 um M5 column, over a bank. At 0.216 um the power grid generator
takes the technology's via rule ``M5_M4widePWR0p864`` (``WIDTH 0.216 TO 0.216``), and on the
banks' 0.096 um M4 supply rails it drew ``via4_5_216_96_2_1_250_58``, whose M4 shape is
0.216 x 0.096 um: a short M4 piece whose height is four minimum widths. One cut row
(``-max_rows 1``), fixed ``VIA45`` arrays and barring the rule were tried; each still drew an
M4 shape over the whole 0.096 um rail. The M5 width table allows only 0.024, 0.120, 0.216,
0.312 um and so on, so the one width below 0.216 um is 0.120 um, whose arrays of ``VIA45``
draw 0.104 x 0.024 um M4 shapes.

Fix: 0.120 um columns at a closer pitch. With 4 mW on each bank, ``signoff --only ir`` on
trial builds gave:

====================  ========  ========
Columns               VDD drop  VSS drop
====================  ========  ========
0.120 um, 1.35 um     0.56 %    n/a
0.216 um, 1.35 um     0.37 %    n/a
0.120 um, 0.945 um    0.45 %    0.36 %
0.120 um, 0.81 um     0.40 %    0.33 %
====================  ========  ========

The first two rows are layout-3 and layout-4. The slice now has 0.120 um columns 0.81 um apart.

Slew on the FIFO march select
-----------------------------

Run top-4 failed ``electrical:slew`` on 35 pins at up to 0.412 ns against 0.32 ns, all loads of
``_29688_`` (INVx1), net ``_16036_``. The net belongs to the FIFO march select, which the
functional constraints hold constant at ``u_fifo_march.active_q*/QN``. The flow's sessions run
in the functional mode, where a net under case analysis is not timed, so the slew was never
computed and repair never saw it::

  func: slew 0 cap 0 fanout 0
  free: slew 35 cap 0 fanout 0
  _29830_/A2                            320.00  427.71 -107.71 (VIOLATED)

Fix: electrical repair (``repair_design``) runs with all case analysis removed, since limits
hold in every mode, and is the last repair of the placement, clock and ECO stages. Each stage
from placement on then counts slew, capacitance and fanout violations without case analysis
and stops the flow instead of saving its database when any is left (``check_electrical``).
The routing stage does not repair: ``repair_design`` on global-route parasitics there buffered
4,261 nets of the top and lost 51 ps of setup in a trial, so it only checks.

Port buffer on core_rst_n (found in run top-5)
----------------------------------------------

Run top-5 passed the slew item but failed ``port_buffers``: ``core_rst_n`` met
its synchronizers' D pins with no buffer. Placement's setup repair had replaced
the port buffer by ``rebuffer514``, and the clock stage's setup repair removed
that (``RSZ-0059 Removed 1566 buffers``). The nets between the ports and their
buffers are now dont_touch from placement on (``hold_port_buffers``), so the
buffers can be resized but not removed. Clock ports stay free for the tree.

Static IR drop across both levels
---------------------------------

The sign-off command's ir check at the top still loads each slice at a single
terminal at its centre in version 1.6d. Its voltage table of run top-4 holds
one line per slice, ``u_slice1,VDD,M1,250.4520,182.2500,0.633959``, and the
current table shows the slice's current drawn along the M6 straps into that
point (``M6,250.4520,14.8500,M6,255.9600,14.8500,1.046e-02``). It reads
9.44 % (VDD) and 9.73 % (VSS) in runs top-4 and top-5, and the row stays open
as a fault of the command. ``make flat-ir`` stands in: a flat database of the
top with the four slices' placed cells and grids, each instance at its level's
own power at the workload (the macros with the specification's 4 and 6 mW
added), fed at the bumps of the top, solved per rail.

On layout-4 it read 5.70 % (VDD) and 6.31 % (VSS), at banks in the die's
corners, with 4.79 % and 5.28 % already lost in the top's grid before the
slices' pins and up to 1.7 % inside the slices. M7 to M9 have about 0.4 ohm
a square here, so the top's sparse straps (M7 every 21.6 um per rail, M9 1.6 um
wide every 40 um per rail) and the slices' M6 straps, fed only where an M7
strap crossed them, could not carry the banks' current. The bump grids also
left 40 um to the west edge for VDD and to the south edge for VSS, where the
corner banks sit. Trials were solved on layout-5's placement with each grid
spliced in:

==============================================  ========  ========  ==============  ==========
Grid                                            VDD       VSS       top at pins     inside
==============================================  ========  ========  ==============  ==========
layout-5 as built                               5.80 %    6.59 %    5.46 %          1.85 %
M7 every 5.4 um over the slices, M9 every 8 um  3.90 %    3.71 %    3.55 %          0.40 %
and bump grids moved, M8/M9 1.92 um, FIFO M5    1.78 %    2.07 %    1.75 %          0.40 %
==============================================  ========  ========  ==============  ==========

The last row is the grid of layout-6. Its figures on the built layout are in the
table at the end.

Cells that do not serve the function
------------------------------------

Layout-4 placed 140,825 cells for 110,676 synthesized. The hold paths were read
at SS and FF on each level's clock-tree database before hold repair (the clock
stage without its hold repair):

=========  ================================  =========  ======  ========
Level      Group (FF unless noted)           Endpoints  Worst   Deficit
=========  ================================  =========  ======  ========
slice      bank inputs                       584        -40.4   18.6 ns
slice      port inputs                       85         -22.0   0.8 ns
top        completion ports to skid flops    1,480      -39.4   43.4 ns
top        FIFO macro inputs                 296        -67.0   17.2 ns
top        completion ports at SS            1,277      -36.5   25.0 ns
=========  ================================  =========  ======  ========

Endpoints count those under the stages' 10 ps hold margin, and the deficit is
summed to that margin. A bank input flop is clocked at 175.1 ps and its data
reach the bank at 238.9 ps, while the bank's clock arrived at 230.3 ps, 17.9 ps
of it on the wire from a buffer at the macro's corner; the macro's fixed 50 ps
hold then misses by 40.4 ps. The slices' inputs at the top are not a group: the
worst of them keeps +61.5 ps at FF, so the top's balance to the slice pins needed
no change for hold. The top's group is the completion inputs, whose minimum
input delay of 0 counts from the mean clock arrival of the port registers while
the skid registers that capture them are clocked about 20 ps later, with the 5 %
derates on the tree that the two do not share adding 30 to 60 ps.

Fixes: each macro's clock buffer now stands beside its clock pin (the FIFO
group went from -67.0 to -43.3 ps on that alone), and each bank's buffer moves up
the slice's tree one level at a time while its inputs miss hold by 20 ps, within
its input-setup and read-hold limits (doc/plan.rst, clock trees; reviewed as
K1 to K5 in doc/design_review.rst). All eight banks went up two levels; bank 7
stopped at 16.7 ps on the estimate. The read data keep 72.0 ps of hold on the
extracted slice. A lead at the FIFO macros took setup from the completion
inputs in a trial and was not kept, and the completion-input group is left to
hold repair. At the top, 5,145 of the cells that placement adds are buffers of
timing-driven global placement on long spine nets; a trial without them (the
placer's resize kept off) saved 3,900 at placement, but routing's repair then
added 5,804 and setup fell from 20.9 to 13.8 ps, so they were kept. The 912
port buffers are required by sign-off.

Cells by kind at each stage (``scripts/cell_counts.py`` on the stage DEFs;
fill, tap and decap left out; port, hold and clock cells by their names):

==============  ==========  =====  ====  =====  ======  ======  ======
Level, layout   Stage       Logic  Port  Hold   Clock   Repair  Total
==============  ==========  =====  ====  =====  ======  ======  ======
slice, 4        ECO         22810  247   2675   227     1833    27792
slice, 6        floorplan   23027  0     0      10      0       23037
slice, 6        placement   22742  247   0      10      1564    24563
slice, 6        clock       22742  247   227    240     1566    25022
slice, 6        routing     22734  247   413    240     1581    25215
slice, 6        ECO         22734  247   648    240     1581    25450
top, 4          ECO         18599  913   5299   331     4555    29697
top, 6          floorplan   18553  0     0      17      0       18570
top, 6          global pl.  18553  0     0      17      5145    23715
top, 6          placement   18547  912   0      17      5138    24614
top, 6          clock       18590  912   2938   520     3599    26559
top, 6          routing     18592  912   3991   520     3745    27760
top, 6          ECO         18592  912   4733   520     3858    28615
==============  ==========  =====  ====  =====  ======  ======  ======

Hold buffers fell from 2,675 to 648 a slice and from 5,299 to 4,733 at the top, and the
engine's placed standard cells from 140,825 to 130,375 (4 x 25,442 + 28,607; the totals in the table also count the macros). The top's clock
cells rose from 331 to 520 with its rebuilt tree. The top synthesizes to 18,578 own
cells against the first plan's 15,000 because of the release FIFOs' head queues; the
plan now gives 18,600.

Memory read path
----------------

Every repair is kept off the macros' read-data nets (dont_touch from the floorplan on),
and ``scripts/check_floorplan.tcl`` checks that each of the 36 macros' data-out pins
drives its capture flop's D pin by wire alone: on the placed slice in CI and on both
final layouts in ``make signoff`` (``check-read-path``). It fails on
``tests/cases/bad_read_path.tcl``. On layout-6 all 512 slice pins and 256 top pins pass.

Before and after
----------------

=============================  ================  ================  ==================
Figure                         layout-4          layout-6          Run
=============================  ================  ================  ==================
M5.AUX.3 markers (top)         27,091            0                 top-4, top-6
M4.W.3 markers (top)           2,299             0                 top-4, top-6
slew violations (top, SS)      35 (0.412 ns)     0                 top-4, top-6
unbuffered ports (top)         0                 0 (1 in layout-5) top-4, top-6
slice drop, own run            0.37 %            0.40 %            slice-6, slice-8
flat drop, VDD / VSS           5.70 / 6.31 %     1.81 / 2.07 %     make flat-ir
top grid at slice pins         5.28 %            1.75 %            make flat-ir
inside the slices              1.72 %            0.40 %            make flat-ir
eg0 FIFO pair, VDD / VSS       2.42 / 2.74 %     1.78 / 1.14 %     make flat-ir
slice setup / hold             43.1 / 15.9 ps    35.0 / 16.1 ps    slice-6, slice-8
top setup / hold (sign-off)    27.8 / 13.1 ps    49.9 / 12.3 ps    top-4, top-6
placed cells, whole engine     140,825           130,375           stage summaries
=============================  ================  ================  ==================

The flat drop of layout-4 was taken by the same script on that layout's files. What was not
checked: the drop inside a slice is that of the slice's own power report at its standalone
workload, the same for all four slices; the DRC deck runs on sampled windows (see
`sign-off`_ for the window draws).

.. _sign-off: signoff.rst
