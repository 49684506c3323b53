Integration notes
=================

The engine is delivered as one hard block, ``rob_top``, of 331.992 x 224.100
um, which contains four hardened copies of ``rob_slice``. Chip integration
places ``rob_top`` beside the core clusters on its west edge and routes the
egress ports from its east edge to the Interlaken transmitters at the far die
edge. The views and their files are listed in the hand-off manifest (Hand-off),
and the slice budgets in Partition budgets.

Pins and layers
---------------

=======================================  ======  ==========  ============================
Pins                                     Edge    Layers      Location
=======================================  ======  ==========  ============================
``cpl<i>_*``                             west    M4, M6      along the spine, y = 82.5 to 141.6 um
``eg0_*``                                east    M4, M6      upper half of the spine
``eg1_*``                                east    M4, M6      lower half of the spine
``csr_*``, ``scan_*``, ``test_mode``,    south   M5, M7      within 40 um of x = 165.996 um
clocks, resets
=======================================  ======  ==========  ============================

Signals inside the top are routed on M2 to M7 and clocks on M4 to M7. The
slices use M2 to M6 for signals and M4 to M6 for clocks. The supply grid
takes M1, M2 and M5 to M9. The abstract blocks every layer that the block
uses over its whole outline, so chip wiring must not cross the block. Inside
the block, the strips between each slice and the die edge hold no cells.

Clocks
------

``core_clk`` (900 MHz) and ``reg_clk`` (250 MHz) enter on the south edge and
are asynchronous to each other. Each drives one tree in the top, and the
``core_clk`` tree balances to the insertion delay of each slice's own tree.
In shift mode both clocks run at 100 MHz at most.

Port budgets are counted from the mean clock arrival at the block's port
registers, not from the clock pin. The 722 ps outside the block on the
egress ports, and the 500 ps on the completion ports, are therefore valid
only if the chip clocks the transmitters and the cluster port registers with
the same insertion delay as the block's port registers. The chip's clock tree
must match it within the port skew that sign-off allows (5% of the period or
30 ps), or the difference comes out of the outside budget.

The insertion delays below are the mean arrivals at the port registers,
measured in func mode on the flat design of run release-1.2 (layout-8) without
derates, with the range in parentheses. The completion ports' capture
registers are clocked ahead of the block's other registers by design, so that
their inputs meet hold (Plan, Completion inputs): most of them by about 35 ps
at SS and 17 ps at FF, a few at the block's mean.

======  ========================  ========================  =======================
Corner  Completion ports (ps)     Egress ports (ps)         Register port (ps)
======  ========================  ========================  =======================
SS      470.6 (465.6 to 503.5)    507.5 (497.2 to 515.2)    170.2 (163.0 to 175.9)
TT      333.7 (329.8 to 355.6)    358.8 (351.8 to 363.6)    119.4 (114.3 to 123.4)
FF      254.3 (251.0 to 269.9)    272.5 (267.3 to 275.7)    89.9 (86.0 to 93.1)
======  ========================  ========================  =======================

The port budgets count from the mean arrival of all of the block's core clock
registers (505.2 ps at SS, 357.4 ps at TT and 271.7 ps at FF with the
constraints' derates), not from the mean of one port group, so the chip's
clock tree should deliver the cluster and transmitter clocks at those means.

The completion and egress ports are on ``core_clk``, the register port on
``reg_clk``. ``make clock-report`` prints the same figures for every corner.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous, active low, and may be
driven from any source. Each is synchronised by two flip-flops in its own
clock domain.

==============  =============================================  ========================
Reset           Internal reset                                 Minimum low time
==============  =============================================  ========================
``core_rst_n``  from the 4th ``core_clk`` edge after the fall  40 ns (36 ``core_clk``
                until the 4th edge after the rise              cycles)
``reg_rst_n``   from the 3rd ``reg_clk`` edge after the fall   40 ns (10 ``reg_clk``
                until the 3rd edge after the rise              cycles)
==============  =============================================  ========================

Both clocks must run while a reset is low. Every ``cpl<i>_ready`` and
``eg<p>_valid`` is low from the 4th ``core_clk`` edge of the core reset, and
``csr_ack`` is low while either reset lasts. The behaviour of a register
access that meets a reset is specified in the interface specification
(Resets).

Supply
------

VDD and VSS enter on M9 from bumps on two 40 um grids of their own, offset by
20 um in both directions. The grids are placed so that the banks in the die's
corners have a bump of each rail within about 20 um. Each bump feeds its M9
strap at three points along its 16 um pad. signoff/rob_top.bumps.toml lists
every feed point.

=====  =====  ==================================  ==========================
Net    Bumps  Columns x (um)                      Rows y (um)
=====  =====  ==================================  ==========================
VDD    45     8.16 to 328.16, 40 um apart         32 to 192, 40 um apart
VSS    48     28.16 to 308.16, 40 um apart        12 to 212, 40 um apart
=====  =====  ==================================  ==========================

Below the bumps, M9 columns 1.92 um wide run every 8 um per rail to the die
edges, and M8 straps 1.92 um wide lie over each of the slices' M6 supply
straps. Over the slices, M7 straps every 5.4 um per rail join the M8 straps to
the slices' M6 straps along their whole length. In the spine the grid comes
down through M7, M6 and M5 straps to the M1 and M2 rails, and the FIFO macros'
M4 rails meet M5 columns 0.81 um apart.

The static IR-drop limit of 3% is split into 2.5% in the top's grid and 0.5%
in each slice, because the two drops add along a path from a bump to a slice
cell. The sign-off command's own check loads each slice at one point and
cannot judge the split, so ``make flat-ir`` solves both levels' grids
together at each instance's power. On layout-8 it reads 1.86% on VDD and 2.07%
on VSS at the worst instance, 1.75% at most in the top's grid at the slices'
pins, and 0.40% at most inside a slice.

The power at TT from the workload of the top testbench is 278.0 mW, of which
268.5 mW is in the macros and slices with the specification's estimates of
4 mW a bank and 6 mW a FIFO macro, and 9.5 mW in the top's own cells (run
release-1.2; 277.3 and 9.1 mW in release 1.1, before the spares, whose flops
are clocked).

Memory models
-------------

The 32 slice banks (``fakeram7_128x64``) and the 4 FIFO macros
(``fakeram_256x64``) are abstract views from the platform, with a timing
model at the typical corner only. Their SS and FF timing is the typical
model with a 10% derate, and their power is the specification's estimate per
macro. Every timing, power and IR-drop figure that rests on a macro is
therefore an estimate until characterised views replace them.

Test
----

``test_mode`` and ``scan_en`` are 1 during scan shift and 0 otherwise.
``test_mode`` also holds the top's clock gates open, so that capture cycles
clock every register of the top. The reset synchronisers are on the scan
chains, so the tester controls the internal resets through them. The chain
map and pin locations are in Scan (Pin map). The memory BIST is started and
read through the register port and needs no test pins. Its fail bits and
macro locations are in Memory BIST (Fail bit map).

Spare cells and metal-only changes
----------------------------------

Both levels carry clusters of spare cells for changes of function in the metal
layers alone (Plan, Spare cells): 28 clusters in each slice and 54 at the top,
each with two inverters, two NAND2, two NOR2, an AND-OR, an OR-AND, an XOR, a
buffer, a scan flop on ``core_clk``, a clock gate and a tie-high and tie-low
cell. doc/spares.rst maps them. The low byte of the ID register (address
``0x000``), the revision, is 0x01 and comes from eight kept tie cells, so that
a new revision is a metal-only change. doc/eco.rst describes the stage that
makes such a change on the released layouts, its change files and the layers
it may use (M2 and M3 with the vias below them). A changed block keeps its
cells, pins, pin order and outline, so the chip's placement and routes to it
stand, and only its views are delivered again.

The top's pins are where releases 1.0 and 1.1 put them. The slice's did not
move either.

Revision 0x02
-------------

Release 1.3 is revision 0x02, made with metal alone on layout-8. Its registers
differ from revision 0x01 in three points (interface document, Revisions):
``ID`` reads 0x524F_4202, each ``PARITY_COUNT[i]`` holds at 0xFFFF, and each
slice's ``STICKY`` has bit 4 ``CONFLICT``. Nothing else changes at any port or
register. Software tells the revisions apart by ``ID``.

The block's outline, pins, pin order, cells and clock tree are those of layout-8,
and every wire from V3 upwards is as released, so the chip's floorplan, routes to
the block and supply connections stand. The change's wires are on M1 to M3. The
integrator takes every view of both levels again (Hand-off, Revision 0x02): the
GDS, netlists, parasitics and timing views are new. The insertion delays and port
budgets above do not move, since the clock tree and the port paths are unchanged.
Scan patterns of revision 0x01 do not apply, because a spare flop of each slice
now holds ``CONFLICT`` and the changed logic captures other values; patterns are
generated again from the changed netlists, whose chains are unchanged in length
and order.

The 1 GHz grade
---------------

Release 1.4 adds a 1 GHz grade of revision 0x02 for the chip's faster bin. It is a
layout of its own at both levels on layout-8's outlines, pins and pin order, with the
same ports, registers, function and cycle behaviour, so the chip's floorplan, routes to
the block, software and performance model are those of the 900 MHz part. Both parts read
``ID`` 0x524F_4202, so software tells them apart only by what the chip records of its
bin.

``core_clk`` runs at 1 GHz in ``func`` and ``bist``, ``reg_clk`` at 250 MHz, and both at
100 MHz at most in shift. The port budgets are those of the 900 MHz part: 500 ps outside
the block on the completion ports, 722 ps on the egress ports (so 278 ps of each cycle
inside the block), 1.6 ns on the register port and 4.0 ns on the scan pins in shift.

The grade's clock trees are shorter, so its insertion delays differ from the 900 MHz
part's, and the chip's tree must be balanced to the grade's for the 1 GHz bin. The means
at the port registers, measured as above on the flat grade of run release-1.4 without
derates, with the range in parentheses:

======  ========================  ========================  =======================
Corner  Completion ports (ps)     Egress ports (ps)         Register port (ps)
======  ========================  ========================  =======================
SS      403.5 (400.8 to 405.7)    411.0 (403.7 to 422.3)    143.8 (143.1 to 144.6)
TT      299.5 (297.3 to 301.3)    304.9 (300.5 to 312.1)    106.0 (105.0 to 107.0)
FF      239.5 (237.5 to 241.2)    243.7 (240.9 to 248.7)    84.4 (83.1 to 85.9)
======  ========================  ========================  =======================

The port budgets count from the mean arrival of all of the grade's core clock registers
(402.9 ps at SS, 299.2 ps at TT and 239.4 ps at FF with the constraints' derates, against
505.2, 357.4 and 271.7 ps in the 900 MHz part), and from 140.8, 104.0 and 83.1 ps on
``reg_clk``. The completion capture registers are not led ahead of the mean in the grade,
because a lead of one level would take a port register beyond the flow's limit of
39.5 ps, inside the 50 ps window that sign-off allows at 1 GHz.

Other differences from the 900 MHz part: the flip-flops and clock buffers are LVT, the
grade has about twice the hold buffers, and it draws more power (runs/grade.rst gives
the power at TT with the workload, the cells and the static drop). The supply, bumps,
grid, memory models, test access and spare plan are the same. Scan patterns are
generated from the grade's own netlists, whose chains were stitched anew by placement.

The 512-domain derivative
-------------------------

The derivative (plan document, The 512-domain derivative) is a block of its
own, ``rob_top`` of 340.632 x 226.260 um, with every one of the 512 domains
implemented. It is not a drop-in for the released parts: its outline, pin
places and bumps differ, and it has 36 scan pin pairs (slice ``k`` on bits
``7k`` to ``7k+6``, the top's own chains on bits 28 to 35, ``reg_clk``'s on
bit 35). The pins keep the released sides and layers: completions on the west
edge within the spine, ``eg0`` on the upper and ``eg1`` on the lower half of
the spine's east edge, and the register port, scan, test pins, clocks and
resets on the south edge under the channel. Their places are those of
``d128/rob_top_pins.txt``, and the slice's pins, on the east end of its
north edge, those of ``d128/rob_slice_pins.txt``. The bumps keep the
released pattern, with the derivative's own origin:

=====  =====  ==================================  ==========================
Net    Bumps  Columns x (um)                      Rows y (um)
=====  =====  ==================================  ==========================
VDD    45     8.16 to 328.16, 40 um apart         33.08 to 193.08, 40 um apart
VSS    48     28.16 to 308.16, 40 um apart        13.08 to 213.08, 40 um apart
=====  =====  ==================================  ==========================

The mean arrival of the block's core clock registers, with the constraints'
derates, is 549.5 ps at SS, 388.7 ps at TT and 295.3 ps at FF (505.2, 357.4
and 271.7 ps in the released part), and 165.8, 116.8 and 88.3 ps on
``reg_clk``, so the chip's tree is balanced to the derivative's figures. The
port registers stand within 19.2 ps of that mean at SS. Both
parts read the same ``ID``. Software tells them apart by a slice's
``DOMAIN_ENABLE[3]`` read after reset and before any write to it
(interface document, The 512-domain derivative). Its hand-off views are
written by ``make d128-handoff`` and read by ``make d128-read-views``
(hand-off document, The 512-domain derivative), and its figures come from
run release-1.5 (``runs/d128.rst``, Closure). Its static drop is the flat
drop's, 1.78 % on VDD and 2.48 % on VSS, the latter at a bank of
``u_slice1`` at the east edge, 32.47 um from the last VSS bump column.

The low-power build
-------------------

The low-power build (plan document, The low-power build) is a drop-in for the
900 MHz part of revision 0x02. Its outlines, pins, pin order, bumps, clocks,
modes, port budgets, registers and ``ID`` (0x524F_4202) are those of the
released part, and it behaves the same cycle for cycle, so the chip's floorplan,
routes, software and performance model stand and software cannot tell the two
apart. The top's database is the released one; only the slice inside is new.
The integrator takes every view of both levels again (hand-off document, The
low-power build).

What differs for the chip:

==============================  ==========================  ==========================
Item                            900 MHz part (0x02)         Low-power build
==============================  ==========================  ==========================
Power at TT, workload           277.9 mW (slice 58.6 mW)    263.2 mW (slice 54.9 mW)
Flat drop, worst                1.86 % VDD, 2.07 % VSS      1.84 % VDD, 2.06 % VSS
Slice view, insertion at SS     203.3 to 354.8 ps           210.0 to 358.3 ps
Slice view, insertion at FF     113.3 to 188.8 ps           121.5 to 191.9 ps
Port registers, mean at SS      470.6 / 507.5 / 170.2 ps    the same
Budget reference at SS          505.2 ps                    515.0 ps
==============================  ==========================  ==========================

The port registers (completion, egress and register ports) are the top's and
arrive as in the released part at every corner, so the chip's tree stays
balanced to the arrivals given under Clocks. The slices' own registers arrive
about 15 ps later on average at SS (6 ps at TT, 3.5 ps at FF), which moves the
port budgets' reference, the mean arrival of all core clock registers, from
505.2 to 515.0 ps at SS, 357.4 to 362.5 ps at TT and 271.7 to 274.7 ps at FF.
The block meets its port budgets from that reference, and the difference lies
well inside the port skew that sign-off allows (55.5 ps). The slice's
``core_clk`` pin loads the top's tree with 3.25 fF instead of 1.40 fF.
Figures are from run release-1.6 (the sign-off of both levels, the flat
checks and ``make lp-clock-report``), the same as the development build's.

Open items
----------

The items below are open at release 1.2. signoff/pending holds the first with
its figures.

- The sign-off command's static drop check at the top loads each slice at one
  point at its centre and reads 4.18% on VSS at ``u_slice1``, against 2.5%.
  ``make flat-ir`` solves both levels together and passes (1.86% VDD, 2.07%
  VSS). The top is therefore not signed off by the command.
- The SRAM views are typical-only, so every timing, power and drop figure
  that rests on a macro is an estimate.
- The chip's clock tree must deliver the transmitter and cluster clocks with
  the insertion delays given under Clocks, within the port skew. This block
  cannot close that agreement.
- The slice constraints derive their input budgets from a top register beside
  each slice pin. In the layout some groups are driven through repeaters or a
  gate instead (Partition budgets). Flat timing shows every group with
  positive slack at SS and FF, but the derivation's premise does not hold.
- The DRC deck runs on sampled windows: four draws of the slice cover 66 of its
  128 windows and three draws of the top 233 of its 782, each with no judged
  marker (runs/drc_draws.rst names the layouts).
