Metal-only changes
==================

Both levels carry clusters of spare cells, placed by ``scripts/spares.tcl`` after
global placement and fixed after legalisation (plan in
``build/<level>/reports/spares.plan``). A change to a released layout is made on
these spares with metal alone. The released design stays as it is: its RTL, constraints
and scripts are not edited, so make still rebuilds its database, and its
``build/<level>/5_eco.odb`` is only read. The change is written as a change file for each
level, ``eco/rob_slice.eco`` and ``eco/rob_top.eco``. A change of RTL or testbench that
goes with it is a patch, ``eco/rob_slice.patch`` and ``eco/rob_top.patch``, which make
applies to a copy under ``build/eco``. The changed layouts are written under
``build/eco/<level>`` and have sign-off configurations of their own.

Spare clusters
--------------

A cluster ``cNN`` holds the cells below. Every input is tied to the net
``spare_cNN_low`` of the cluster's own ``TIELOx1`` (``spare_cNN_tie``). The cells and
that net are ``dont_touch`` in the database. The stage clears the flag on what it edits
and sets it again before the database is written. The spare flip-flop is a scan
flip-flop on a chain and on the ``core_clk`` tree, with ``D`` tied low. It has ``QN``
only, like every flip-flop of the design.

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

Change file
-----------

A change file is read line by line. A ``#`` starts a comment. Lines are applied in
order, so a ``move`` that takes every load of a net must come before the lines that add
spare loads to that net.

==========================================  ===========================================================
Line                                        Effect
==========================================  ===========================================================
``new net NAME``                            makes a net for the change
``connect INST/PIN NET``                    takes the pin off its net and puts it on ``NET``
``disconnect INST/PIN``                     takes the pin off its net; a spare input goes back to
                                            ``spare_cNN_low``
``move NET NEW``                            puts every load of ``NET`` on ``NEW``
``move NET NEW cone:INST/PIN``              the same for the loads of ``NET`` that lie in the
                                            combinational fan-in of ``INST/PIN``
``tap NET INST/PIN``                        the new branch of an existing net that gains pins
                                            starts at this old pin of the net, in place of the
                                            old pin nearest to the new ones
==========================================  ===========================================================

``NET`` is either a net made by ``new net`` or ``net:INST/PIN``, the net on that pin of an
existing instance. An existing net is always named by a pin of a register, a spare or another
instance that the RTL names, never by the generated name that synthesis or repair gave it.
A pin of a gate that synthesis named is reached by a pin path from such a pin:
``INST/PIN<P2<P3`` steps from ``INST/PIN`` to the gate that drives its net and takes that
gate's input ``P2``, then to the gate that drives ``P2``'s net and takes ``P3``, and so on
(``u_regs.sticky[0]/D<A<B2`` is pin ``B2`` of the gate that drives pin ``A`` of the gate that
drives ``u_regs.sticky[0]/D``). A path that ends in ``<`` names the output of the last gate
reached. A path is resolved on the database as it stands when its line is read, and a step
through a net with no single gate driving it stops the stage. Instance names are written as in
the RTL, with plain brackets. A register is found by its RTL name, without the suffix that
synthesis adds after a ``$`` (``u_regs.sticky[3]`` is ``u_regs.sticky\[3\]$_SDFF_PP0_``).
A name that matches no instance, or more than one, stops the stage.

A ``move`` with ``cone:`` stops the stage when a load it would move also feeds a register,
macro or port other than the end of the cone, since the move would change that logic too.
After the edits, every net that was touched or made must have exactly one driver, and one
driver at least if it has loads.

Polarity needs care. Every flip-flop gives ``QN`` alone, and synthesis stores each
register's true value, so ``net:REGISTER/QN`` carries the complement. A repair buffer
can stand between a register and its loads. A move of the loads of ``net:REGISTER/QN``
then moves that buffer's input, and everything behind it follows, including a scan
input that sits behind the buffer. Such a scan input is put back on the register with a
``connect``.

Stage
-----

``flow/eco_metal.tcl`` runs in three sessions of the router, chosen by ``ECO_STEP``.

``edit``
  Reads the released database, applies the change file, and writes
  ``eco_edit.odb`` and ``eco_edit.def`` with the new connections and the plan of the
  routes. A touched net whose wire lies wholly on the change's layers (below) loses its
  wire and is routed again whole. A net that reaches higher layers keeps its wire. Where
  it lost pins, the wire is cut back from those pins to the rest of its tree, and where it
  gained pins, a tap is routed from its old pin nearest to the new ones.
``route``
  A scratch session from ``eco_edit.def``. Every net that is not in the plan becomes a
  special net, with its wires as fixed shapes, so the router can move nothing else. The
  planned nets are routed on the change's layers (``ECO_LAYERS``, default ``M2-M3``) by
  ``global_route`` and ``detailed_route``. Their wires are written to
  ``eco_routes.tcl``. The stage stops on any router marker, but those between a tap
  and the held wire of its own net on that net's old pin. The two are one net in the
  layout.
``splice``
  Reads ``eco_edit.odb``, adds the routed wires to their nets, checks that every supply
  pin is connected, and writes ``5_eco.odb`` and ``5_eco.def``. It then times the result
  with extracted parasitics (``reports/5_eco.summary``) without writing the database
  again, since extraction drops the router's patches.

No cell is added, removed, moved or resized, and the fillers stay. The summary of a run is
in ``build/eco/<level>/reports/eco.summary``, with the time of each session. The GDS is
merged as in the main flow, from the DEF in its own folder, so the merge finds the
vias. The top's GDS takes the changed slice's GDS.

Layers
------

The change routes on M2 and M3, and its vias reach from the cells' M1 pins to M3. A
spare cluster lies within 25 um of every row position, so the nets of a change are short,
and M2 and M3 carry them. Everything from V3 upwards is held. M4 to M6, and M7 at the top,
carry the clock trunks and the long signal routes, and the upper layers carry the supply
straps (up to M6 in the slice, M9 at the top). These were signed off for timing and
drop. A change that leaves them as they were changes no clock latency, no long route and
no strap. The masks that a change alters are M1 to M3 and the vias V1 and V2, and those
from V3 up stay as released. M1 is not held. The cells' pins are on M1, and
every new via to a pin adds its M1 enclosure. The M1 rails are special wires, which the
stage never edits. A net of the released layout that reaches M4 or above is never routed
again, only cut back or tapped.

The router on its own moves neighbouring wires and clock trunks as it repairs, even on a
net marked fixed or ``dont_touch``. Making every other net special in the scratch session
is what holds them.

Sign-off
--------

``signoff/rob_slice_eco.toml`` and ``signoff/rob_top_eco.toml`` include the locked limits
of their levels and repeat the main configurations' modes, ports, macros and other
settings. Their ``[files]`` name the changed layouts and the synthesis of the patched RTL
(``make eco-synth-slice``, ``eco-synth-top``). The top's ``rob_slice`` macro is the
changed slice, with views written from it by the slice's own view script. Each has a
``[frozen]`` table whose start is the release's ``5_eco.def``.

===============  ==============================  ====================================================
Key              Value                           Reason
===============  ==============================  ====================================================
``keep``         ``base_layers``, ``placement``  the same cells, fill included, in the same places
``keep``         ``pins``, ``pin_order``,        the block's abstract and the top's floorplan
                 ``outline``, ``ports``          stay valid
``keep``         ``clock_tree``                  the spare flip-flops were clocked in the release:
                                                 sinks of the top's tree, and hung on the nearest
                                                 leaf in the slice
``layers``       V3 to M6 (slice), V3 to M9      the layers held above; the change routes on M2 and
                 (top)                           M3 only
===============  ==============================  ====================================================

``logic`` and ``netlist`` are not kept, since the change is a change of function. The
``equiv`` check of these configurations compares the changed layout with the synthesis
of the patched RTL, register by register, and is the proof that the change file
implements the patch. The ``design`` of each configuration is a design file of the change
(``designs/rob_slice_eco.json``, ``designs/rob_top_eco.json``), which names the patched
RTL, model and benches under ``build/eco`` that ``make eco-rtl`` writes. The checks that
read the RTL or run the benches (``rtl``, ``bench``, ``design``, ``coverage``, ``mutants``,
``gatesim``) therefore judge the changed function, and the change's own benches run as
extra benches of these configurations.

Make targets
------------

``eco/eco.mk`` adds the targets below. The release's database is never rebuilt by them.
A stamp of its content, with the change file and the stage script, decides when the stage
runs again.

=====================  ==============================================================
Target                 Result
=====================  ==============================================================
``eco-rtl``            ``build/eco/rtl`` and ``build/eco/tb``, patched copies
``eco-synth-slice``    ``build/eco/rob_slice/synth/rob_slice.v``, from the patched RTL
``eco-metal-slice``    ``build/eco/rob_slice/5_eco.odb`` and ``.def``
``eco-gds-slice``      ``build/eco/rob_slice/6_final.gds``
``eco-views-slice``    ``build/eco/rob_slice/views``, the changed slice's views
``eco-synth-top``      ``build/eco/rob_top/synth/rob_top.v``
``eco-metal-top``      ``build/eco/rob_top/5_eco.odb`` and ``.def``
``eco-gds-top``        ``build/eco/rob_top/6_final.gds``, with the changed slice
``eco-views-top``      ``build/eco/rob_top/views``, the changed top's views, timed with the
                       changed slice's
``eco-signoff-slice``  the whole sign-off of the changed slice
``eco-signoff-top``    the whole sign-off of the changed top
``eco-bench``          the change's own benches: pass on the patched RTL, fail on the
                       released RTL
``eco-check-spares``   the spare check on the changed layouts against the change files
``eco-spare-cases``    changed layouts with faults that the spare check must fail
``eco-spare-map``      ``build/docs/spares_eco.rst``, used and free spares
``eco-nets``           every cell and net that the change altered, named and counted
                       against the frozen check
``eco-changed-paths``  slack of every changed path at SS and FF in every mode, flat
``eco-flat-timing``    flat timing of the changed engine
``eco-flat-ir``        flat static drop of the changed engine
``eco-engine``         march, scan shift and reset of the changed netlists, with the
                       reset watch of the change's registers (``eco-reset-flops``)
``eco-handoff``        ``build/eco/handoff``, the changed levels' hand-off views
``eco-power``          engine power at TT before and after the change
``eco-images``         pictures of the change's new nets (``runs/rob_*_eco.png``)
``change-signoff``     all of the above, after the stage, GDS and views of both levels
=====================  ==============================================================
