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

The insertion delays below are the mean arrivals at the port registers, measured
in func mode on the flat design of release-1.7 (layout-9) without
derates, with the range in parentheses. The completion ports' capture registers
are clocked ahead of the block's other registers by design, so that their inputs
meet hold (plan document, Completion inputs): most of them by about
18 ps at SS and
10 ps at FF, a few at the block's mean.

======  ==============================  ==============================  ==============================
Corner  Completion ports (ps)           Egress ports (ps)               Register port (ps)
======  ==============================  ==============================  ==============================
SS      528.8 (525.0 to 532.0)          539.9 (535.9 to 544.4)          166.6 (158.9 to 172.6)
TT      373.5 (371.1 to 376.3)          379.3 (377.0 to 381.8)          116.5 (111.2 to 120.7)
FF      283.1 (280.8 to 285.7)          286.3 (283.2 to 288.5)          87.6 (83.4 to 90.8)
======  ==============================  ==============================  ==============================

The port budgets count from the mean arrival of all of the block's core clock
registers (538.1 ps at SS,
380.1 ps at TT and
288.4 ps at FF with the constraints' derates), not
from the mean of one port group, so the chip's clock tree should deliver the
cluster and transmitter clocks at those means.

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
together at each instance's power. It reads 1.78 % on
VDD and 2.07 % on VSS at the worst instance,
1.75 % at most in the top's grid at the
slices' pins, and 0.40 % at most inside a slice.

The power at TT from the workload of the top testbench is
277.5 mW, of which 268.3 mW is in
the macros and slices with the specification's estimates of 4 mW a bank and 6 mW
a FIFO macro, and 9.2 mW in the top's own cells,
spare flops included, since they are clocked.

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
layers alone (plan document, Spare cells): 28
clusters in each slice and 54 at the top, each
with two inverters, two NAND2, two NOR2, an AND-OR, an OR-AND, an XOR, a
buffer, a scan flop on ``core_clk``, a clock gate and a tie-high and tie-low
cell. The spare cells document maps them. The low byte of the ID register
(address ``0x000``), the revision, is 0x02 and comes from eight kept tie cells,
so that a later revision can be made in metal alone (Metal-only changes). A block changed that way keeps its cells, pins, pin order and
outline, so the chip's placement and routes to it stand, and only its views
are delivered again.

The top's pins are where releases 1.0 and 1.1 put them. The slice's did not
move either.

Revision 0x02
-------------

The 900 MHz part is revision 0x02, a layout of its own at both levels built
from the sources. Its registers differ from revision 0x01 in three points
(interface document, Revisions): ``ID`` reads 0x524F_4202, each
``PARITY_COUNT[i]`` holds at 0xFFFF, and each slice's ``STICKY`` has bit 4
``CONFLICT``. Software tells the revisions apart by ``ID``. The parts of
releases 1.3 to 1.6 read the same ``ID`` and differ from this layout in the
egress merge, the slice sticky bits and the register port's behaviour in a
reset, as the interface document lists under Revisions.

The block keeps layout-8's outlines, pins, pin order and bumps, so the chip's
floorplan, routes to the block and supply connections stand. Its cells, clock
trees and wires are new, so the integrator takes every view of both levels
again (Hand-off), and the chip's tree is balanced to the insertion delays given
under Clocks. Scan patterns are generated from this layout's own netlists,
whose chains placement stitched anew (Scan, Pin map).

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
the 900 MHz part's means given under Clocks), and from 140.8, 104.0 and 83.1 ps on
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
derates, is 536.1 ps at SS, 379.7 ps at TT and 288.7 ps at FF in run
release-1.7 (the 900 MHz part's are given under Clocks), and 197.1, 138.3 and
104.1 ps on ``reg_clk``, so the chip's tree is balanced to the derivative's
figures. Sign-off reads a port skew of 50.2 ps at the top, within its 55.5 ps;
the egress registers spread widest (526.3 to 575.7 ps at SS without derates). Both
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
900 MHz part, and it behaves the same cycle for cycle, so the chip's floorplan,
routes, software and performance model stand and software cannot tell the two
apart. The top's database is the 900 MHz part's, kept whole, and only the slice
inside is new. The integrator takes every view of both levels again (hand-off
document, The low-power build).

What differs for the chip:

===============================  =====================================  =====================================
Item                             900 MHz part                           Low-power build
===============================  =====================================  =====================================
Power at TT, workload (engine)   277.5 mW                               263.3 mW
Power at TT, workload (slice)    58.54 mW                               54.97 mW
Flat drop, worst                 as under Supply                        1.77 % VDD, 2.06 % VSS
Slice view, insertion at SS      207.8 to 352.0 ps                      232.2 to 360.3 ps
Slice view, insertion at FF      120.2 to 188.0 ps                      124.0 to 192.4 ps
Port registers, mean at SS       as under Clocks                        the same (+0.0 ps)
Budget reference at SS           as under Clocks                        553.3 ps
===============================  =====================================  =====================================

The port registers (completion, egress and register ports) are the top's, on
the 900 MHz part's tree, and ``make lp-clock-report`` holds their arrivals at
every corner within the port skew that sign-off allows (55.5 ps) of the 900 MHz
part's, so the chip's tree stays balanced to the arrivals given under Clocks.
The slices' own registers arrive on the low-power slice's tree
21.3, 12.7 and 8.4 ps later than in the 900 MHz part at SS, TT and FF),
which moves the port budgets' reference, the mean arrival of all core clock
registers, to 553.3, 389.2 and 294.5 ps. Sign-off
judges the block's port budgets from that reference. The slice's ``core_clk``
pin loads the top's tree with 3.43 fF
instead of 1.38 fF. Figures are from run
release-1.7 (the sign-off of
both levels, the flat checks and ``make lp-clock-report``).

Open items
----------

The items below are open. ``signoff/pending`` holds the first three with their
figures.

- The sign-off command's static drop check at the top loads each slice at one
  point at its centre and reads
  4.18 % on VSS at ``u_slice1`` at the 900 MHz top against
  2.5%. ``make flat-ir`` solves both levels together and passes (Supply). The
  top is therefore not signed off by the command.
- A slice releases 892 descriptors per 1,000 cycles on in-order completions over
  64 domains taken at random, against the goal of one a cycle (990 at least),
  since a completion written into the bank that the picker reads takes the
  picker's grant in that cycle (interface document, Bank conflicts).
- The low-power slice's SS timing view has a shortest clock tree path 24.8 ps
  longer than the 900 MHz slice's, against the drop-in's 10 ps; its longest
  path is within 8.5 ps and its FF view within 4.4 ps. The kept top signs off
  with it and the flat engine passes (The low-power build).
- The SRAM views are typical-only, so every timing, power and drop figure
  that rests on a macro is an estimate.
- The chip's clock tree must deliver the transmitter and cluster clocks with
  the insertion delays given under Clocks, within the port skew. This block
  cannot close that agreement.
- The slice constraints derive their input budgets from a top register beside
  each slice pin. In the layout some groups are driven through repeaters or a
  gate instead (Partition budgets). Flat timing shows every group with
  positive slack at SS and FF, but the derivation's premise does not hold.
- The DRC deck runs on a sampled draw of windows, so a sign-off run does not
  check the whole layout.
