Metal-only changes
==================

Both levels carry clusters of spare cells, placed by ``scripts/spares.tcl`` after
global placement and fixed after legalisation (plan in
``build/<level>/reports/spares.plan``), so that a later change of function can be
made on a signed-off layout in the metal layers alone. The parts are built from the
sources by the main flow, and no metal-only change is part of the build.

Spare clusters
--------------

A cluster ``cNN`` holds the cells below. Every input is tied to the net
``spare_cNN_low`` of the cluster's own ``TIELOx1`` (``spare_cNN_tie``). The cells and
that net are ``dont_touch`` in the database. The spare flip-flop is a scan flip-flop on
a chain, clocked by ``core_clk``, with ``D`` tied low. It has ``QN`` only, like every
flip-flop of the design.

==============================  ===========  ====================================================
Instance                        Cell         Use
==============================  ===========  ====================================================
``spare_cNN_inv0``, ``inv1``    ``INVx2``    inverters
``spare_cNN_nand0``, ``nand1``  ``NAND2x1``  NAND
``spare_cNN_nor0``, ``nor1``    ``NOR2x1``   NOR
``spare_cNN_ao21``              ``AO21x1``   ``A1 & A2 | B``, an OR with ``A1`` and ``A2`` joined
``spare_cNN_oa21``              ``OA21x2``   ``(A1 | A2) & B``
``spare_cNN_xor``               ``XOR2x1``   XOR
``spare_cNN_buf``               ``BUFx2``    buffer or delay
``spare_cNN_icg``               ``ICGx1``    clock gate
``spare_cNN_tiehi``             ``TIEHIx1``  constant 1
``spare_cNN_tielo``             ``TIELOx1``  constant 0
``spare_cNN_flop0``             ``SDFHx1``   register on ``core_clk``
==============================  ===========  ====================================================

The eight bits of the top's revision (the low byte of the ID register at address
``0x000``) each come from a kept tie cell of their own,
``u_top_regs.g_revision[i].u_bit.g_high.u_tie`` (``TIEHIx1``) or ``...g_low.u_tie``
(``TIELOx1``). A new revision moves the loads of each bit that changes to a spare tie of
the other value. The router's tie repair at placement gives a load pin its own tie where a
tie holds more than one pin, so a bit's loads can lie on such a clone as well as on the
kept cell. The clones are named after their load gate. Every tie-driven pin in the fan-in
of the bit's ``response`` register must be found in the DEF and moved.

Revision 0x02
-------------

Revision 0x02 was carried by the layouts of releases 1.3 to 1.6 as a change of metal
alone on layout-8, made on these spares. The 900 MHz part is a layout of its own, built
from the sources, which hold revision 0x02. The change's make files (``eco/eco.mk``,
``eco/eco_checks.mk``), change files and patches, its stage (``flow/eco_metal.tcl``) and
its layer comparison (``scripts/gds_compare.mk``) stay in the tree out of the build and
CI, and run at commit ``80a12e9``. The build takes from ``eco/`` only the patches of the
locked benches and model and revision 0x02's own benches: ``make eco-rtl``
(``eco/benches.mk``) writes them into ``build/eco/tb``, which the sign-off of every part
runs.
