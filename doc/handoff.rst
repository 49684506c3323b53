Hand-off
========

The engine is handed to chip integration as two levels, ``rob_slice`` and
``rob_top``. The top's GDS contains the slice's GDS as a cell, placed four
times, so the slice views are needed only for analysis of a slice on its own.
``make handoff`` copies every view into ``build/handoff/rob_slice/`` and
``build/handoff/rob_top/``. These are the views of the 900 MHz part, revision
0x02, a layout of its own at both levels built from the sources on layout-8's
outlines, pin places and pin order. Every view comes from the final database of
run release-1.7 (layout-9). Views of another part or release must not
be mixed with them.

Slice
-----

==================  =======================  ===============
View                File                     Make target
==================  =======================  ===============
layout              ``rob_slice.gds``        ``gds-slice``
abstract            ``rob_slice.lef``        ``views-slice``
timing, SS          ``rob_slice_ss.lib``     ``views-slice``
timing, TT          ``rob_slice_tt.lib``     ``views-slice``
timing, FF          ``rob_slice_ff.lib``     ``views-slice``
final netlist       ``rob_slice.v``          ``views-slice``
parasitics, SS      ``rob_slice_ss.spef``    ``views-slice``
parasitics, TT      ``rob_slice_tt.spef``    ``views-slice``
parasitics, FF      ``rob_slice_ff.spef``    ``views-slice``
constraints, func   ``rob_slice_func.sdc``   ``handoff``
constraints, bist   ``rob_slice_bist.sdc``   ``handoff``
constraints, shift  ``rob_slice_shift.sdc``  ``handoff``
==================  =======================  ===============

Top
---

==================  =====================  =============
View                File                   Make target
==================  =====================  =============
layout              ``rob_top.gds``        ``gds-top``
abstract            ``rob_top.lef``        ``views-top``
timing, SS          ``rob_top_ss.lib``     ``views-top``
timing, TT          ``rob_top_tt.lib``     ``views-top``
timing, FF          ``rob_top_ff.lib``     ``views-top``
final netlist       ``rob_top.v``          ``views-top``
parasitics, SS      ``rob_top_ss.spef``    ``views-top``
parasitics, TT      ``rob_top_tt.spef``    ``views-top``
parasitics, FF      ``rob_top_ff.spef``    ``views-top``
constraints, func   ``rob_top_func.sdc``   ``handoff``
constraints, bist   ``rob_top_bist.sdc``   ``handoff``
constraints, shift  ``rob_top_shift.sdc``  ``handoff``
==================  =====================  =============

The 1 GHz grade
---------------

``make grade-handoff`` writes the views of the 1 GHz grade into
``build/handoff_1ghz/rob_slice/`` and ``build/handoff_1ghz/rob_top/``, with the same
file names and targets as above, run from the grade's build (``build/1ghz``). The
grade is a layout of its own at both levels, so its GDS, netlists, parasitics,
timing views and constraints are all new. Its constraints give ``core_clk`` a
period of 1.000 ns in ``func`` and ``bist``. Its LEF abstracts have the 900 MHz
part's outlines, pins and pin order, which the grade keeps.
Views of the grade must not be mixed with those of the 900 MHz part: the grade's
top was timed with the grade's slice views.

The 512-domain derivative
-------------------------

``make d128-handoff`` writes the derivative's views into
``build/handoff_d128/rob_slice/`` and ``build/handoff_d128/rob_top/``, with the
same file names as above, from the derivative's build (``build/d128``). Both
levels are layouts of their own on new outlines, with 36 scan pin pairs at the
top and seven at each slice, so every view is new, the LEF abstracts included.
Views of the derivative must not be mixed with those of the other parts. Every
view comes from the final databases of run
release-1.7.

=================  =======================  ========================
View               Source                   Make target
=================  =======================  ========================
layout             ``build/d128/<level>/``  ``d128-do-gds-slice``,
                   ``6_final.gds``          ``d128-do-gds-top``
abstract, timing,  ``build/d128/<level>/``  ``d128-do-views-slice``,
netlist, SPEF      ``views``                ``d128-do-views-top``
constraints        written by               ``d128-handoff``
                   ``d128-handoff``
=================  =======================  ========================

``make d128-read-views`` reads each of these views once with the tool that
takes it at integration and fails on any difference. The timer reads every
Liberty file, whose pins and directions must equal the ports of the level's
netlist, whose three corners must hold the same arcs, and whose process,
voltage and temperature must be those of the kit's cell libraries of its
corner. It reads both netlists, the SPEF of each corner and the SDC of each
mode, with no message left unexplained, and each mode's clocks, periods and
port delays must equal those of the constraints that the sign-off
configuration names. The flow's placer reads both LEFs after the kit's
technology LEF, and their pins and outlines must equal the DEFs'. KLayout
opens both GDS files, whose layers must all be in the kit's layer map, and
finds the slice placed four times in the top at the DEF's places and
orientations, equal to the slice's own GDS. The netlists must equal,
statement for statement, the ones that sign-off wrote and read, and
sign-off's own copy of each DEF must equal the build's. Timing through the
views, the parasitic values and LEF obstructions are not compared.

The low-power build
-------------------

The low-power build's views are written by ``make lp-handoff`` into
``build/handoff_lp/rob_slice/`` and ``build/handoff_lp/rob_top/``, with the same
file names as above, from its build (``build/lp``). The slice is a layout of its
own on the 900 MHz slice's outline and pins, so all of its views are new, and
its LEF's outline and pins equal the 900 MHz slice's (``make lp-drop-in``). The
top's database is a copy of the 900 MHz part's. Its stream is merged again with
the low-power slice's, and its timing views, netlist and SPEF are written again
with the low-power slice's views, so they are new files too, and its LEF's
outline and pins equal the 900 MHz top's. Views of the low-power build must not
be mixed with those of the 900 MHz part. Every view comes from the final
databases of run release-1.7.
``make lp-read-views`` reads them as for the derivative.

=================  =======================  ========================
View               Source                   Make target
=================  =======================  ========================
layout             ``build/lp/<level>/``    ``lp-do-gds-slice``,
                   ``6_final.gds``          ``lp-top``
abstract, timing,  ``build/lp/<level>/``    ``lp-do-views-slice``,
netlist, SPEF      ``views``                ``lp-views-top``
constraints        written by               ``lp-handoff``
                   ``lp-handoff``
=================  =======================  ========================

Notes on the views
------------------

Every layout stream leaves out the DEF's placement blockages, which the
reader draws on layer 31/0, a layer that the kit's layer map does not name.
The streams of layout-8, of its metal-only change and of the 1 GHz grade in
releases 1.5 and earlier carry them (8 shapes in the slice, 36 in the top).

The timing views are abstracts written at each corner from the routed
layout, with their arcs counted from the clock pin and no driving cell on
the clock port. The SRAM macros in both levels have a typical-only Liberty
view, so every SS and FF figure that passes through a macro rests on the
typical model with a 10% derate.

The ASAP7 extraction rules hold one RC corner, so the three SPEF files of a
level contain the same parasitics. They are extracted once, from the final
database, and given a name per corner so that corner scripts find them.

Each constraint file of a mode is written by ``scripts/write_sdc.tcl`` from
the level's constraints, in a timer session on the final netlist and
parasitics at SS with the mode selected. The port budgets, which the
constraints count from the built tree's mean clock arrival, are resolved
there to numbers against a register clock pin (``-reference_pin``), so the
files read in any SDC tool without the sign-off command's helper.

The SPEF and the netlist of each level are written in the SS views session
only. The TT and FF timing views come from the same database and the same
parasitics.
