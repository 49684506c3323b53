Clock tree, routing and GDS of both levels
==========================================

Both levels were taken from placement to GDS by the flow in ``flow/``, the slice first,
then the top against the routed slice's views. Every stage ran at SS, and the stages that
repair hold (clock tree, routing, ECO) also timed FF. Scan was stitched after global
placement. The tool messages quoted here are in ``tools/logs/layout.txt``.

Scan chains
-----------

``scripts/scan_stitch.tcl`` cuts the flops of each clock into columns of equal count, one a
chain, and runs each column down one half and back up the other in bands of 5.4 um, so
that a chain starts and ends near its scan pins. The tie on each scan output is replaced by
a buffer from the last flop. A chain never ends on a synchroniser's first stage. SDFH has
only QN, so every chain inverts at each flop, and a pattern shifted through a chain of n
flops comes out inverted n times.

=========  ========  ========  ================  ==================
Level      Chains    Clock     Flops per chain   Wire (um, HPWL)
=========  ========  ========  ================  ==================
rob_slice  0 to 5    core_clk  666 to 667        1,410 to 1,550
rob_top    24 to 30  core_clk  709 to 710        1,600 to 2,310
rob_top    31        reg_clk   97                202
=========  ========  ========  ================  ==================

The top holds 4,965 flops on ``core_clk``, 65 more than seven chains of 700 can take, so
chains 24 to 30 are over the limit by 9 or 10 flops. The stitch goes on so that the layout
can proceed, and the floorplan check fails on it (``make check-top``). Only a change of the
RTL (fewer flops) or of the pin plan (a ninth top chain) can mend it.

The first top placement with stitched chains missed setup by 620 ps on ``scan_in[31]`` and
``scan_out[31]``, whose budgets counted from ``core_clk`` while chain 31 runs on
``reg_clk``. The top constraints now give bit 31 of both buses the ``reg_clk`` budget. The
slices' views now carry arcs to their scan outputs, so ``scan_out*`` was taken off the list
of endpoints that placement may leave unconstrained.

Clock trees
-----------

The slice builds its own ``core_clk`` tree from its pin. The banks' clock pins are taken off
before the tree is built and each bank then gets a BUFx12 of its own, fed from the net that
feeds the leaf buffer of the nearest flop, so that it is clocked level with its input flops.
The first pass hung the banks straight on a leaf net, two on each, and their pins (25 fF
each) gave 78 flops in the bank channels a clock slew of 75 ps at TT against the limit of
60 ps. The tree is built with a slew aim of 40 ps at SS, at most 30 sinks a leaf and a skew
bound of 25 ps.

The top builds one tree to its own flops, the FIFO macros (by the same buffers) and the four
slice clock pins, which it balances against the insertion delay that the slice's SS view
gives. After the tree the constraints are read again, so that the port budgets count from
the tree's mean arrival, and ``scan_en`` is set free, so that the shift paths get their
hold repair.

Routing and ECO
---------------

Global routing ended without overflow at both levels, and detailed routing started only
with setup met at global route (28.1 ps in the slice, 18.7 ps in the top). The ECO stage
extracts the routed database, repairs slew, capacitance, setup and hold, routes the
changed nets, fills every row with the fill and decap cells of all three thresholds, and
extracts again for the figures below.

=========  ==========  ========  ========  =========  ========  =====  ==========  ======
Level      Stage       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)  Cells
=========  ==========  ========  ========  =========  ========  =====  ==========  ======
rob_slice  placement   54.3      0         -5.1       n/a       n/a    3,455       24,845
rob_slice  clock tree  15.1      0         10.1       n/a       n/a    3,664       27,092
rob_slice  routing     26.9      0         11.3       0         0      3,714       27,476
rob_slice  ECO         45.9      0         14.4       n/a       0      3,734       27,720
rob_top    placement   50.4      0         -4.4       n/a       n/a    3,619       23,035
rob_top    clock tree  -0.8      -1.5      10.0       n/a       n/a    3,996       27,244
rob_top    routing     17.0      0         10.8       0         0      4,140       28,559
rob_top    ECO         21.9      0         12.5       n/a       0      4,219       29,625
=========  ==========  ========  ========  =========  ========  =====  ==========  ======

Hold is the worse of SS and FF from the clock tree on, and is shown for ideal clocks at
placement. Area and cells leave out taps, fill and decap, and the top's leave out the
slices. The slice's placement figures include the port buffers that the second pass added.

Hold repair added about 2,000 buffers in the slice and 3,900 in the top at the clock tree.
Most sit on the macros' inputs, which need about 50 ps of hold, and in the top on the
slices' inputs.

Timing on extracted wires
-------------------------

In the first pass the router's timer kept the placement estimates after extraction, so the
ECO repaired against estimates, and the slice's timing view gave a clock insertion delay of
about 233 ps at SS where OpenSTA found 295 ps on the same wires. The top then balanced its
tree against the short figure, and flat timing missed setup by 32.8 ps from the slice's
output register to the FIFO fill counter (`Flat timing`_). With the extraction handed to the
timer (``tools/README.rst``) the view gives 340 ps, and flat timing meets.

GDS
---

``scripts/gds_merge.py`` reads the final DEF from its own folder with the platform's layer
map and absolute LEF paths, so that no via is lost, and replaces every cell by its layout.
The banks and FIFO macros have no layout and stay as their abstracts. The slice's GDS goes
into the top's as a cell. The platform's pins are on datatype 251, which sign-off reads, so
no copy to another datatype was needed.

The first slice GDS broke the rule M6.W.2 (13 markers): the slice's M6 supply straps were
0.864 um wide, over the 0.64 um that M6 allows. Both levels now draw M6 straps of 0.576 um.

Not run
-------

DRC beyond the router's own checker and LVS were run only by sign-off. The chains were not
shifted in simulation. The top's timing in its own sign-off rests on the slices' views,
which carry the insertion delay only for the tree builder (`Flat timing`_).

.. _Flat timing: flat_timing.rst
