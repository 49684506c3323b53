Gunnera-ROB plan
================

Gunnera-ROB is the egress packet reorder engine of a 64-core network
processor. Cores finish packets out of order, and every completion carries a
6-bit sequence number in one of 512 order domains. The engine holds
completions in per-domain windows of 8 slots and releases each domain's
descriptors in sequence to the two Interlaken transmitters. It is the chip's
only reorder point. doc/interface.rst specifies its ports and registers.

The design is built in ASAP7 for 900 MHz at the SS corner (0.63 V, 100 C).
It is a hierarchy of two levels with about 107,000 standard cells and 36 SRAM
macros.

Levels
------

=============  ===========  ==============================  ================  ============================
Level          Module       Instances                       Cells (estimate)  Macros
=============  ===========  ==============================  ================  ============================
``rob_slice``  rob_slice    ``u_slice0`` to ``u_slice3``    23,000 each       8 x ``fakeram7_128x64``
``rob_top``    rob_top      top                             18,600 own        4 x ``fakeram_256x64``
=============  ===========  ==============================  ================  ============================

The top was first planned at 15,000 own cells. It synthesizes to 18,578 with
the function complete, the difference being the release FIFOs' head queues
(the registers that hold the next descriptors ahead of each FIFO macro's read
latency), so the plan takes 18,600. The engine is then about 110,600 cells.

``DOMAINS``, a parameter of ``rob_slice``, is the number of domains that a
slice holds. It is set by its default in the RTL (never at the instance),
within 96 to 128. It is 104, the value whose synthesized slice comes nearest
23,000 cells (runs/slice_domains.rst). Local indices 104 to 127 are not
implemented, so domains 416 to 511 are discarded and counted in their slice's
``UNIMPL_COUNT``.

Clocks and modes
----------------

============  ============  ============  ============  ==========================================
Clock         func          bist          shift         Notes
============  ============  ============  ============  ==========================================
``core_clk``  1.111 ns      1.111 ns      10 ns         one tree; each slice builds its own below its pin
``reg_clk``   4.0 ns        4.0 ns        10 ns         asynchronous to ``core_clk``
============  ============  ============  ============  ==========================================

In ``shift`` ``scan_en`` and ``test_mode`` are 1 by case analysis, in
``func`` and ``bist`` both are 0. ``func`` holds the memory test selects (the
march engines' ``active`` flops) at 0, so that the functional memory paths are
timed alone. ``bist`` leaves them free, because a select rises at the edge
that puts the march's first write on the access lines: its own paths to every
bank and FIFO input flop are one-cycle paths, timed there beside the march and
functional paths, at each level and flat (``make select-paths``). Setup
uncertainty is 33 ps and hold uncertainty 8 ps for every clock in every mode.

Clock trees
~~~~~~~~~~~

Each level builds one tree for ``core_clk`` from its clock pin, and the top
builds one more for ``reg_clk``. The trees are buffered with BUFx4, BUFx8 and
BUFx12, routed on M4 to M6 in the slice and M4 to M7 at the top, and aim at
40 ps of slew at SS. The top's tree takes each slice's clock pin as a sink
with the insertion delay of the slice's timing view, so that a slice pin is
reached earlier than the top's own registers by about the depth of the
slice's own tree. The balance is not exact: flat timing of layout-4 puts the
slices' registers about 55 ps after the top's at SS. Paths between the levels
are therefore judged by flat timing at SS and FF, and their boundary slack is
given in doc/budgets.rst.

The macros are taken off the tree before it is built, because the tree builder
would otherwise give them a tree of their own. Each macro then gets its own
BUFx12, placed beside its clock pin. Both SRAM views hold every input for a
fixed 50 ps, while the SDFHx1 flops that drive those inputs give 37.7 ps of
clock-to-output at FF. A macro clocked level with the flop chosen as its clock
reference therefore misses hold at FF, by up to 40 ps at a slice bank with the
skew to its own input flops.

In the slice each bank is clocked ahead of its input flops. Its buffer is
first fed from the net that feeds the leaf buffer of the nearest flop. It is
then moved up the tree one level at a time (about 22 ps at FF and 45 ps at SS)
while an input of the bank misses hold by 20 ps on the placement estimate,
and it is placed beside the driver of its new net, so that the added wire
loads the bank's buffer and not the flops below that driver. The banks take
two levels. A level is a coarse step, so a bank may stop short of the 20 ps
aim when the next level breaks a limit (bank 7 stops at 16.7 ps in
layout-6), and hold repair covers the rest. The lead is limited by the paths
that it takes slack from.

=============================  ==========  ==================================================
Bank path                      Lead        Limit
=============================  ==========  ==================================================
input flop to bank, hold       gains       met by 20 ps before repair, the aim of the lead
input flop to bank, setup      loses       a step that leaves less than 20 ps is taken back
bank to capture flop, setup    gains       none
bank to capture flop, hold     loses       a step that leaves less than 40 ps is taken back
=============================  ==========  ==================================================

The read data go by wire alone to their capture flops and can take no hold
buffer. The capture registers are clocked through their own clock gate, which
puts them about 30 ps (FF) to 60 ps (SS) after the banks' input flops, so the
read hold at SS is the bank's early clock-to-output (218 ps less 10 % for
the typical-only view) less the lead, the gate and the derates on the
unshared tree. Because the lead is sized on estimates, the slice's ECO stage
checks every read path's hold on the extracted layout at both corners and
stops under 20 ps; layout-6 keeps 72.0 ps.

The FIFO macros of the top are led in the same way and with the same aim and
limits, except that each macro's buffer stays beside its clock pin while its
input moves up the tree. The FIFO channels lie far from most nodes of the
top's tree, and a buffer moved beside its new driver put up to 40 ps of wire
ahead of the pin. The wire to the buffer then loads the net one level up,
which clocks other branches too. Each FIFO macro takes two levels, after which
its inputs keep 10 to 30 ps of hold before repair, and a third level would
take its read hold under 40 ps. Hold repair covers what the trees leave, which
in the slice is about 150 port and scan paths.

Completion inputs
~~~~~~~~~~~~~~~~~

The completion inputs' minimum input delay of 0 counts from the clock
arrival at the register nearest the mean arrival of the top's registers. The
hold check takes that register's clock with the early derate and the capture
register's with the late one, and gives no credit for the tree that the two
share. With a mean arrival of about 290 ps at FF that costs 29 ps, and about
54 ps at SS. Hold uncertainty (8 ps), the flop's hold time (about 6 ps) and
the repair margin come on top, while a data bit reaches its capture register
through its port buffer and one or two cells of logic in about 35 ps at FF.
Without further measures about 1,300 capture registers miss hold by up to
25 ps at both corners before repair, and each takes two to four hold buffers.

The setup of these inputs is set by two paths. Each port's 80 data bits pass
their port buffers into a tree of seven XOR levels that ends at bit 79 of both
skid entries, which before repair keeps 20 to 70 ps at SS, depending on where
the tree builder places the capture registers. The valid input reaches the
enables of 160 registers through a buffered fanout and keeps about 100 to
150 ps before hold repair. The data bits keep over 400 ps. Hold cells placed
after an entry's multiplexer or on the valid input's fanout sit on the valid
path, and in layout-6 they took up to 158 ps from it.

Each data bit therefore drives its two capture entries through one delay cell
of its own (HB4xp67, about 35 ps at FF and 70 ps at SS), placed after the port
buffer and apart from the parity tree. The placement stage follows each load
of the port buffer through up to three cells and puts the delay cell before
every load that reaches an entry register, since synthesis builds some entries
with two cells of logic between the pin and the register. It stops unless it
has placed 632 cells that reach all 1,264 entries. The cells are held against
removal by setup repair. In addition the capture registers' branches
of the tree are led, as the banks are, while they stand less than 20 ps ahead
of the mean arrival at FF. A level there is a buffer taken out of a chain
above a branch whose sinks are nine in ten port registers at least, or such a
branch fed from the net one level up, whose driver then becomes a BUFx12. So
that the tree builder gives the port registers branches of their own, the
cluster ports' registers and their input cones are placed in a fence beside
their pins during global placement. The cones reach the crossbar's grant
logic through the skids' ready, which the fence takes in too (4,705 cells). A
fence of the ports' own logic alone left global routing congested at its
north end.

=============================  ==========  ==================================================
Port register path             Lead        Limit
=============================  ==========  ==================================================
completion input, hold         gains       the aim: capture registers 20 ps ahead of the mean at FF
completion input, setup        loses       a step that leaves less than -30 ps before repair is taken back
capture register to crossbar   loses hold  none, hold repair covers it
port register window           moves       a step that puts a port register over 45 ps from the mean
                                           at SS or FF is taken back (sign-off allows 55.5 ps)
=============================  ==========  ==================================================

The lead compares each register's late arrival at SS and early arrival at FF,
taken back to the nominal tree by their derates, with the mean of every core
clock register's arrival taken the same way. The setup limit is below zero
because the parity tree is the path near it, and the clock stage's setup
repair gained 53 ps on it in a trial (-25.8 ps before, 27.1 ps after). A
level moves the capture registers about twice as far at SS as at FF, so the
window stops the lead long before the derates at FF are paid, and the delay
cells carry the rest. In layout-8 the capture registers take one level, and
the second would have cost the completion inputs 39.9 ps of setup and put a
port register 45.6 ps from the mean. Because the lead is sized on estimates
and the FIFO lead, repair and routing come after it, the ECO stage measures the window again on the extracted layout at SS and
FF, with the mean taken over every core clock register in the same way as the
registers' arrivals, and stops over 50 ps. Sign-off checks it at TT as well.

The register port inputs (``csr_*``) count their minimum input delay from
the ``reg_clk`` register nearest the mean arrival. With both corners loaded
the flow picks one register for both, while sign-off picks its own at each
corner, and the 89 ``reg_clk`` registers spread over about 7 ps, so the two
choices can differ by several ps. For hold repair the flow therefore counts
these inputs from the earliest ``reg_clk`` register at FF, which no choice of
sign-off's can undercut. Their setup has about 2 ns to spare.

Hold repair at the top may use the delay cells HB1xp67 to HB4xp67, which the
platform otherwise bars, since one of them does the work of up to three
buffers. It pads only the ends that miss its margin of 15 ps, and it keeps
45 ps of setup on the paths that it pads, which wins over the margin: an end
that cannot be padded without taking a path under 45 ps keeps less. The margin
leaves room for sign-off's extraction, which read a FIFO input 3.8 ps under
the stage's own figure. The setup kept protects the valid inputs and the
egress ready inputs, whose setup and hold run through the same gates. Hold
holds in every mode, so the repair runs with no case analysis: the functional
constraints hold the FIFO march select constant, and a scan hop from its flop
missed hold in shift mode when the repair ran in the functional mode.

Slice
-----

Ports
~~~~~

================  =====  =====  ================================================
Port              Dir    Width  Meaning
================  =====  =====  ================================================
``core_clk``      in     1      core clock
``rst_n``         in     1      synchronous reset from the top's distribution
``in_valid``      in     1      completion from the crossbar
``in_ready``      out    1      from a flip-flop
``in_local``      in     7      local domain index (``domain[8:2]``)
``in_seq``        in     6      sequence
``in_desc``       in     64     descriptor
``out_valid``     out    1      released descriptor, from a flip-flop
``out_ready``     in     1      from a flip-flop in the top
``out_desc``      out    64     from a flip-flop
``rb_req``        in     1      register bus request, one-cycle pulse
``rb_write``      in     1      1 for a write
``rb_addr``       in     12     slice register address (``csr_addr[11:0]``)
``rb_wdata``      in     32     write data
``rb_ack``        out    1      one-cycle pulse, ends the access
``rb_rdata``      out    32     read data, valid with ``rb_ack``
``mb_start``      in     1      BIST start, level
``mb_done``       out    1      BIST done, level
``mb_fail``       out    8      bit ``b``: bank ``b`` failed, valid while ``mb_done``
``scan_en``       in     1      scan shift enable, test enable of the clock gates
``scan_in``       in     6      scan chain inputs
``scan_out``      out    6      scan chain outputs, tied low until stitched
================  =====  =====  ================================================

Every input but ``out_ready`` is registered in the slice before it reaches
logic, and every output comes from a flip-flop (``in_ready``, ``out_*``,
``rb_ack``, ``rb_rdata``, ``mb_*``), so the partition's budgets are one
register-to-pin path on each side. ``out_ready`` comes from a flip-flop in the
top and drives only the output register's select and load, because a
registered copy would break the valid and ready transfer rule.

The register bus carries one access at a time. The top raises ``rb_req`` for
one cycle with the fields and waits for ``rb_ack``, which the slice raises
for one cycle between 2 and 8 cycles later.

The BIST signals form a four-phase handshake that tolerates any delay.
``mb_start`` rises, the slice runs its march and raises ``mb_done`` with
``mb_fail``, the controller drops ``mb_start``, and the slice drops
``mb_done``. ``mb_fail`` is held from the rise of ``mb_done`` until the next
rise of ``mb_start``.

Pipeline
~~~~~~~~

A completion passes the slice input register (a 2-entry skid buffer whose
ready comes from a flip-flop) and the window check into the pending register.
The window check reads the domain's enable, expected sequence and slot-valid
bits, and compares with the completion in the pending register, so a second
completion with the same sequence is a duplicate. Bank ``(q + l) mod 8`` of
local domain ``l`` holds sequence ``q``. A completion that waits beyond the
window stays in the input register and is checked again every cycle.

The pending completion is written when it is loaded into its bank's input
flip-flops, and its slot-valid bit is set on that edge. If the registered
grant reads the same bank on that edge, the write waits one cycle and the
picker makes no grant in that cycle. If its domain is disabled while it waits
in the pending register, it is cancelled.

The lost grants set the slice's release rate. Domains served in strict turn
never write the bank being read, and the slice releases one descriptor a
cycle. On in-order completions over 64 domains taken at random the slice
releases 892 descriptors per 1,000 cycles (locked slice bench, the RTL of every
slice configuration), and ``CONFLICT_COUNT`` counts the lost grants. That is
short of the goal of one a cycle (at least 990), and the miss is listed as
pending for every slice configuration. Reaching the goal needs a picker that
passes over a domain whose read bank is being written, or banks with a second
port.

Each domain has a head bit, which is set when its expected slot is valid. A
domain is ready when its head bit and enable are set. The picker is a 128-way
round-robin arbiter over ready domains. A grant clears the head slot's
valid bit, increments the expected sequence and re-arms the head bit in one
cycle. The re-armed head bit is the next slot's valid bit OR a write that
commits to that slot of the same domain on the same edge. The grant (local
index and bank) is registered, and the read is loaded into the bank's input
flip-flops on the following edge. The picker grants only while the output
queue has a free entry for every read in flight.

Each bank's read data goes by wire alone to its own 64-bit capture register.
The 8-to-1 slot multiplexer follows the capture registers and feeds the
output queue, whose head drives ``out_desc``.

Latency
~~~~~~~

Edges count from the transfer at the cluster port, on an idle engine with
egress ready high.

====  ======  ===========================================================
Edge  Level   Stage
====  ======  ===========================================================
0     top     transferred into the port skid register
1     top     parity, slice decode, crossbar grant, register beside the slice
2     slice   slice input register
3     slice   window check, pending register
4     slice   write loaded into the bank's input flip-flops, slot-valid and head bit set
5     slice   bank written, grant register
6     slice   read loaded into the bank's input flip-flops
7     slice   bank read
8     slice   capture register
9     slice   slot multiplexer, output queue
10    top     merge grant, FIFO bypass register at the east end
11    top     egress output register, ``eg<p>_valid`` high
12    top     transferred at the egress port
====  ======  ===========================================================

The requirement of 14 cycles leaves 2 cycles for repeater registers.

Top
---

Completions enter through a 2-entry skid register per cluster port, where
parity is checked. One 8-way round-robin arbiter per slice picks among the
cluster heads that target it, into a 2-entry skid register beside the slice's
input pins. A cluster's head blocks that cluster's later completions.

One 2-way round-robin arbiter per egress port merges its two slices. When the
port's release FIFO has exactly one free entry, the entry goes to the two
slices in turn, so a FIFO that drains one descriptor a cycle serves both. The
release FIFO of each port holds 512 descriptors in two ``fakeram_256x64``
macros with alternate entries, keeps its head in flip-flops, and passes
descriptors around the macros while it is nearly empty. The egress output is
a 2-entry skid at the east edge. The live ``eg<p>_ready`` drives only the
output register's select and the spare entry's load.

The register front end on ``reg_clk`` passes each access to the core clock by
a four-phase handshake of synchronised levels, with the request fields and the
read data held in registers that the handshake qualifies. The read-data
register is loaded only in the core domain, outside every gated group and
without reset, and its load enable is low during core reset. The request-field
registers have no reset, and their clock gate opens only when an access
starts, never in register reset, because a request cut short by that reset
may still be crossing with them. An access whose acknowledge has been seen
when the front end sees a core reset starts again from the held request and is
served after the reset. The core side serves the top's registers and the
slices through the register bus.

The BIST controller starts one engine in each slice and one for the four FIFO
macros through the four-phase ``mb_*`` handshake, collects their fail bits and
counts cycles. Each engine runs March C- (10 accesses per word) on all its
macros at once at ``core_clk`` and compares read data after the capture
registers. The BIST multiplexers sit on the D side of the macro input
flip-flops.

Resets
------

ASAP7 scan flip-flops have no asynchronous reset, so every flip-flop has a
synchronous reset or none. ``core_rst_n`` and ``reg_rst_n`` are each
synchronised by two flip-flops. The core reset passes one distribution
register in the top and the slice's own input register (``rst_n`` is
registered in the slice), and the top's port logic uses a reset of the same
depth, so no port accepts while a slice is in reset. Each clock-gate wrapper
ORs the synchronised reset into its enable, and only the gate of the register
front end's request fields ties that input low.

Scan
----

Every flip-flop is scanned, at most 700 per chain, with separate chains for
``core_clk`` and ``reg_clk``. Each slice has 6 chains on its own scan ports,
and the top has 7 ``core_clk`` chains and one ``reg_clk`` chain, 32 chains in
all, each on its own pin pair. Scan shift runs at 100 MHz.

Spare cells
-----------

Both levels carry spare cells, so that a change of function after the masks
are made (a counter that saturates, a status bit more, the ID's revision) can
be made in the metal layers alone. The spares serve changes of a few dozen
gates and a few registers per level. They are placed in clusters, and every
cluster holds every kind:

=====================  =======  ==================================================
Cell                   Count    Use
=====================  =======  ==================================================
``INVx2``              2        inversion, local buffering
``NAND2x1``            2        AND and OR terms with either polarity
``NOR2x1``             2
``AO21x1``             1        AND-OR term, two-way multiplexer with an inverter
``OA21x2``             1        OR-AND term, set and hold of a flag
``XOR2x1``             1        parity, compare
``BUFx2``              1        a local net's buffer
``SDFHx1``             1        register, the design's scan flop
``ICGx1``              1        clock gate with its test enable
``TIEHIx1``            1        a new constant 1
``TIELOx1``            1        a new constant 0
=====================  =======  ==================================================

A cluster's 14 spares take 1.66 um2. Each cluster has one more ``TIELOx1``
of its own, which ties every input of its gates, the clock gate's three
inputs and the flop's data input. The outputs stay open. The flop is a
working scan flop on ``core_clk``: its scan enable comes from the nearest
flop's leaf of the enable tree, and it sits on a scan chain, so that every
flop stays scanned and a change that uses it needs no new scan connection.
It captures 0 in functional mode. At the top the spare flops are sinks of
the tree. In the slice they are not: as sinks in the corners of the logic
area they made the tree 35 ps longer in a trial, which moved every port
budget and the slice's views. Their clock pins are taken off before the tree
is built, and each then joins the leaf net of the nearest flop.

The clusters are spread so that every standard-cell row position of a level
lies within 25 um (Manhattan) of a cluster, measured to the farthest cell of
that cluster, in the slice's logic area and in the top's spine and channels
alike. A change then reaches all kinds within a short wire of any gate. The
cluster places lie on a staggered grid with a pitch of 20 um (the radius
less 5 um for the cluster's own size after legalisation), each moved to the
nearest row position. A place whose row positions all lie near another
cluster is dropped, and a row position still uncovered gets the nearby place
that covers the most of the rest. On the release-1.1 placements that gives
28 clusters in the slice (8,129 um2 of rows) and 54 at the top (17,302 um2 of
rows, the spine and the channels between and around the slices).

===============================  =============  ===========
Figure                           ``rob_slice``  ``rob_top``
===============================  =============  ===========
clusters                         28             54
spare cells, ties included       420            810
spare flops                      28             54
share of placed cells (about)    1.6 %          3.2 %
===============================  =============  ===========

The target is at least 1 % of each level's placed standard cells and at
least 16 spare flops a level. The top's share is larger because its rows
form long, narrow channels.

The spares are created right after global placement, before the scan chains
are stitched, so that the chains take the spare flops in by location. The
top's seven ``core_clk`` chains share its 54 spare flops, which brings them
from 691 to at most 699 flops. The short chain is the ``reg_clk`` chain and a
chain holds one clock, so the spares cannot go there. Once the placement
stage has legalised the spares, they are fixed where they stand, and their
places are written to the level's spare plan (``reports/spares.plan``). The
gates and ties are set dont_touch, and so is each cluster's tie net, so that
no repair sizes, buffers or removes them. The flops are not, because the
tree builder refuses dont_touch sinks. Their master is a scan flop that the
flow does not use for repair, and their outputs drive the chain, so repair
cannot remove or resize them.

The ID register's low byte is its revision. Each of its bits comes from a
kept tie cell of its own (``rob_tie_bit``), so that a bit is changed in
metal by moving its loads to a spare tie cell of the other value. This is a
change of the RTL after the freeze, made for this purpose.

``make check-spares`` reads each level's final layout and its spare plan and
fails unless every planned spare is present, unmoved, tied and unloaded, the
amount is met and the spread rule holds. The spare cells document maps the
clusters of the final layouts, and the metal-only changes document describes
the clusters and the revision's tie cells.

Sizes and margins
-----------------

The figures below are derived from the cell estimates and the macro views.
Cell areas, flip-flop counts and powers are estimates, to be recomputed from
the first synthesis.

Areas and outlines
~~~~~~~~~~~~~~~~~~

A cell is taken at 0.19 um2 on average, about two thirds of a scan
flip-flop, which reproduces the outline first planned. The standard cells
fill 54% of the area that the macros leave free.

==========================  ==================  ==================
Item                        ``rob_slice``       ``rob_top`` (own)
==========================  ==================  ==================
cells (estimate)            23,000              15,000
cell area                   4,370 um2           2,850 um2
at 54% utilization          8,093 um2           5,278 um2
macros                      8 x 361.2 um2       4 x 702.2 um2
macro area                  2,889 um2           2,809 um2
total                       10,982 um2          8,087 um2
==========================  ==================  ==================

A ``fakeram7_128x64`` is 16.72 x 21.6 um and a ``fakeram_256x64`` is
16.72 x 42.0 um. The slice at 2:1 is therefore about 148 x 74 um. Its eight
banks in two rows of four take about 67 x 43 um at the end away from the
pins. Every macro's origin lies on the manufacturing grid and, counted from
the core's west edge, on the placement site grid (0.054 um), so that the rows
cut around it keep whole sites. The flow's macro check tests both in database
units.

The top is set by the slices. Two slices side by side with the 12 um channel
and 2 um at each edge give a width of 312 um, and the 3:2 ratio gives a
height of 208 um. The two slice rows take 148 um of that height, so the spine
is about 58 um tall and 312 um long (18,100 um2). It holds the top's 8,087
um2 of logic and FIFO macros at about 45%. An unrotated ``fakeram_256x64``
(42.0 um tall) fits the spine's height with 16 um to spare. The die is about
0.065 mm2.

Pins
~~~~

Pins on an east or west edge use the horizontal layers M4 (48 nm pitch) and
M6 (64 nm), and pins on a north or south edge the vertical layers M5 (48 nm)
and M7 (64 nm).

=================================================  =====  =====  ==================================
Group                                              Pins   Edge   Room
=================================================  =====  =====  ==================================
completions, 8 x (80 + valid + ready)              656    west   58 um at the spine's west end
egress, 2 x (64 + valid + ready)                   132    east   58 um at the spine's east end
register port (req, ack, write, 16, 32, 32)        83     south  312 um
scan (32 in, 32 out, enable, test mode)            66     south
clocks and resets                                  4      south
slice ports                                        249    slice  148 um long edge, facing the spine
=================================================  =====  =====  ==================================

The 656 completion pins split into 328 on each of M4 and M6 over 58 um,
which uses 27% of the M4 tracks and 36% of the M6 tracks there. The 249
slice pins at four M5 tracks each take 48 um at one end of the slice's long
edge.

Latency
~~~~~~~

The latency table reaches 12 cycles from transfer to transfer. The
requirement is 14, so two repeater stages can be added on the long top paths
(crossbar to a slice, slice to the merge) without a change of specification.

Port budgets
~~~~~~~~~~~~

The core clock period is 1,111 ps and setup uncertainty is 33 ps.

================  ==========  ================  ===========================
Ports             Outside     Inside            Path inside the block
================  ==========  ================  ===========================
completions       500 ps      578 ps            pin to skid register, flop to ``cpl<i>_ready``
egress            722 ps      356 ps            pin to output register, flop to ``eg<p>_*``
register port     1,600 ps    2,367 ps          on ``reg_clk`` (4,000 ps)
scan              4,000 ps    5,967 ps          on the 10 ns shift clock
================  ==========  ================  ===========================

For egress, 1,111 - 722 = 389 ps remain between the clock at the port
registers and the east edge, 356 ps after uncertainty. The egress skid
registers therefore sit at the east edge, and the live ``eg<p>_ready`` drives
only the output register's select and the spare entry's load. Budgets count
from the mean clock arrival at the port registers.

Power and IR drop
~~~~~~~~~~~~~~~~~

The static IR-drop limit of 3% is split into 0.5% in the slice and 2.5% in
the top, because the two drops add along a path from a bump to a slice
cell. At the SS supply of 0.63 V this is 3.2 mV in the slice and 15.8 mV in
the top.

==========================  ==============  ==========================
Consumer                    Power (TT)      Basis
==========================  ==============  ==========================
32 slice banks              128 mW          4 mW per macro (estimate)
4 FIFO macros               24 mW           6 mW per macro (estimate)
standard cells              38 mW           estimate
total                       190 mW          estimate
==========================  ==============  ==========================

Over 0.065 mm2 this is about 2.9 W/mm2 on average. Over the footprint of a
FIFO macro alone it is 6 mW / 702 um2, about 8.5 W/mm2, the densest spot of
the die, so the two ports' FIFO pairs are placed apart. A slice draws about
40 mW (32 mW in its banks), about 3.7 W/mm2.

Memory BIST
~~~~~~~~~~~

March C- makes 10 accesses per word, one per cycle. All engines run at once,
so the longest memory sets the time.

=====================  =====  ==============
Macro                  Words  Cycles
=====================  =====  ==============
``fakeram7_128x64``    128    1,280
``fakeram_256x64``     256    2,560
=====================  =====  ==============

With the start and done handshakes (a few tens of cycles) the march ends
after about 2,600 cycles against the limit of 4,000.

Scan chains
~~~~~~~~~~~

A chain holds at most 700 flip-flops. The slice is estimated at about 4,300
flip-flops at 128 domains: 2,048 per-domain bits (expected sequence, slot
valid, enable and head), 584 bank input flip-flops, 512 in the capture
registers, about 450 in the output queue, and about 700 in the input, pending
and grant registers, counters, register bus and BIST engine. Six chains hold
4,200, so the slice is at the limit and the count must be checked after the
first synthesis. The top's own logic (port skids, crossbar and merge
registers, FIFO heads and macro flops, counters and BIST controller) is
estimated at about 4,100 core-clock flip-flops, which fills 7 chains to
about 85%, and the ``reg_clk`` logic takes one more chain.

=========  ======  ======
Level      Chains  Pins
=========  ======  ======
slice      6       4 x 12
top        8       16
total      32      64
=========  ======  ======

The 1 GHz grade
---------------

The 1 GHz grade is revision 0x02 timed with ``core_clk`` at 1.000 ns in
``func`` and ``bist``, with the same uncertainty, ports, registers, function
and cycle behaviour. It is a drop-in for the 900 MHz part: both levels keep
layout-8's outlines, pins and pin order, so the chip's floorplan, software
and performance model stay as they are. The completion ports keep their
500 ps and the egress ports their 722 ps outside the block, which leaves
278 ps of each cycle inside the top on the egress ready, valid and data
paths. The grade is its own build of both levels (``make grade-slice``,
``make grade-top``, in ``build/1ghz``) from the same sources in ``rtl/``, with
the grade's constraints ``constraints/rob_slice_1ghz.sdc`` and
``constraints/rob_top_1ghz.sdc``.

Paths at 1.000 ns
~~~~~~~~~~~~~~~~~

Revision 0x02 on layout-8, timed flat under the grade's constraints before
any change, fails 8,860 end points at SS in ``func`` and ``bist``
(``make grade-baseline`` makes the same timing on the 900 MHz part's
layouts). No end point fails at FF, and none in ``shift``.
The failing end points fall into these classes (worst at SS in ``func``,
four slices counted together).

======================  ======================================  =====  ===========  ===========
Class                   Start and end                           Ends   Worst (ps)   TNS (ps)
======================  ======================================  =====  ===========  ===========
pick loop               ``u_picker`` to ``u_window``            1,952  -87.4        -56,682
                        ``u_picker`` to ``u_picker``            16     -78.9        -931
                        ``u_window`` to ``u_picker``            12     -74.3        -815
                        ``u_window`` to ``u_window``            176    -61.7        -4,518
window check            ``u_input`` to ``u_input``              512    -85.2        -27,849
                        ``u_window`` to ``u_input``             108    -69.0        -4,781
                        ``u_input`` to ``u_window``             256    -47.6        -9,393
register writes         ``u_regs`` to the banks                 2,284  -78.8        -145,288
                        ``u_regs`` to ``u_window``              3,072  -77.9        -69,994
                        ``u_window`` and ``u_input`` to
                        ``u_regs``                              56     -48.3        -2,288
event counters          ``u_regs`` to ``u_regs``                48     -83.1        -1,764
egress ready            ``eg0_ready`` to ``u_egress0``          131    -72.7        -7,817
                        ``eg1_ready`` to ``u_egress1``          131    -66.3        -6,358
completion parity       ``cpl*_data`` to the port skids         16     -58.3        -621
                        ``cpl*_valid`` to the port skids        41     -11.1        -149
crossbar                port skids to ``u_crossbar``            39     -27.0        -650
top registers           parity counter to its clock gate        4      -25.9        -45
queue to FIFO           slice ``u_outq`` to ``u_fifo1`` fill    2      -24.6        -26
queue input             ``u_window`` to ``u_outq``              4      -4.6         -18
======================  ======================================  =====  ===========  ===========

At the slice alone the output queue's ``out_ready`` input also fails
(-48.0 ps) against its 500 ps budget. The top's register reply path
(slice ``rb_rdata`` into ``u_top_regs``) does not fail: it keeps more than
500 ps.

Causes and fixes
~~~~~~~~~~~~~~~~

Every failing class of the slice has the same cause. Its logic was mapped
for 1111 ps, and the synthesis stops once a path meets, so the pick loop,
the window check and the register write paths were built from regular
threshold gates (926 ps of cells on the worst pick path, 98.8 % of the
cells outside SLVT) and 20 to 24 levels deep. The slice's tree of BUFx12,
BUFx8 and BUFx4 in the regular threshold reaches its registers after 369 ps
at SS, and the 5 % derates on each side of it cost 25 to 45 ps on paths
between branches. The fix is to synthesize the same RTL for 1000 ps and to
build the clock tree and the flip-flops in the low threshold: the tree's
insertion falls to 279 ps, and the flip-flops' clock-to-output and setup fall
by about 25 ps together. Repair then takes SLVT cells where a path still
needs them. In development run grade-3 every slice class met at placement,
so no slice unit was restructured.

The egress ready class has a different cause. The 722 ps outside leave 278 ps,
from which the uncertainty takes 33 ps. The input delay counts from the
register nearest the mean arrival, and that register gets no common-path
credit against the capturing skid register, so the derates on the top's
tree (585 ps at SS in layout-8) take about 60 ps more. The ready then fans
out to the 130 flip-flops of the skid. The fix is the shorter tree. The top
balances its registers against the slices' own trees, so the slice's lower
insertion pulls the top's mean arrival down with it (about 420 ps at SS in
grade-3). Hold at FF needs a delay cell on the same path, so its setup at SS
and its hold at FF are the closest pair of the grade. A restructured skid
would shorten the path at SS but not the hold that it must keep at FF.

The completion parity class (the 64-bit parity tree ahead of each port
skid) and the crossbar, queue-to-FIFO and top register classes are met by
the same resynthesis and thresholds. None of them needed a change of
placement: the macros, the slices and the port skids keep layout-8's
places inside the same outlines.

Budgets
~~~~~~~

The worst path of each class in development run grade-3, flat at SS
(``make grade-path-budget``, classes in ``grade/path_classes.txt``), in ps.
The clock column is the capture less the launch arrival with the common-path
credit. The flop column is the clock-to-output and the setup, logic is the
cells' delay and wire the nets' own delay. An input port's path counts from
the reference register plus its external delay.

=================  =====  ====  =====  ====  ====  =======  =====  =============
Class              Clock  Flop  Logic  Wire  Unc.  Outside  Slack  Start
=================  =====  ====  =====  ====  ====  =======  =====  =============
pick loop          -32    91    796    24    33    0        24     picker
window check       -23    86    805    30    33    0        23     input skid
register writes    -29    91    776    33    33    0        38     ``u_regs``
event counters     0      114   818    4     33    0        30     ``u_regs``
egress ready       -55    27    149    4     33    722      10     ``eg0_ready``
completion parity  -57    17    371    5     33    500      17     ``cpl0_data``
crossbar           -35    86    734    22    33    0        89     port skid
queue to FIFO      -27    143   740    21    33    0        37     slice queue
top registers      -5     96    761    4     33    0        101    counter
=================  =====  ====  =====  ====  ====  =======  =====  =============

Port registers
~~~~~~~~~~~~~~

Sign-off holds the registers on the completion and egress paths within 5 %
of the period of the mean clock arrival, which is 50 ps at 1.000 ns (55.5 ps
at 900 MHz). The flow derives its limits from that window and the period in
the constraints: the leads of the completion capture registers stop 10.5 ps
inside it (39.5 ps), the routed top is checked 5.5 ps inside it (44.5 ps),
and the top's repair on the routed layout aims at a setup slack of the same
44.5 ps. At 900 MHz these give the released 45, 50 and 50 ps.

Cells
~~~~~

The grade's flip-flops and clock buffers are LVT, its logic mixes RVT, LVT
and SLVT as synthesis and repair choose, and SLVT stays far under the 28 %
that the specification allows (1.1 % of the slice's and 4.5 % of the top's
placed cells in grade-3). The outlines are layout-8's, so the slice's
utilization rises with the grade's hold buffers, to 56.8 % of its core in
grade-3 against 56.4 % in layout-8.

The 512-domain derivative
-------------------------

The derivative implements every one of the 512 order domains: ``DOMAINS`` is
128 in each slice, the top of its range, so local indices 104 to 127 are
live and no completion is discarded as unimplemented. Everything else is
revision 0x02, with the same functional ports, registers, ``ID``
(0x524F_4202), cycle behaviour and 900 MHz constraints. Each slice's eight
128x64 banks then use all 128 words, and the picker searches 128 domains.
The derivative is laid out on outlines of its own under the released
floorplan rules. It is its own build of both levels (``make d128-slice``,
``make d128-top``, in ``build/d128``). Its sources are ``d128/rtl/rob_slice.v``
(``DOMAINS`` 128, seven scan chains) and ``d128/rtl/rob_top.v`` (36 scan pin
pairs), and every other unit from ``rtl/``. The slice is instantiated
without overrides.

Software tells the two parts apart by a slice's ``DOMAIN_ENABLE[3]`` (local
indices 96 to 127) read after reset and before any write: it reads
0x0000_00FF in the released parts and 0xFFFF_FFFF in the derivative. Both
read the same ``ID``. A probing write is no substitute, since enabling a
domain restarts it.

Sizes
~~~~~

The first synthesis of each level (run d128-1), beside revision 0x02 at 104
domains. The slice adds 384 flip-flops, 16 for each of the 24 domains
(enable, expected sequence, slot-valid and head bits). Cell area leaves out
the macros.

======================  ===========  ===========  ==============  ==============
Level                   Cells        Flip-flops   Cell area       Macros
======================  ===========  ===========  ==============  ==============
slice, 0x02, 104        23,282       3,999        3,020.1 um2     8 x 128x64
slice, derivative       26,911       4,383        3,452.8 um2     8 x 128x64
top, 0x02               18,572       4,934        2,821.1 um2     4 x 256x64
top, derivative         18,613       4,934        2,821.2 um2     4 x 256x64
======================  ===========  ===========  ==============  ==============

The top's own logic does not depend on the number of domains. Its 41 more
cells come from a different mapping against the derivative's slice views.
With every flip-flop counted as its scan twin, as the floorplan counts them,
the derivative's slice holds 3,772.3 um2 of cells (3,299.7 um2 in layout-8).

Each slice keeps the unimplemented-domain counter and its sticky bit, which at
128 domains never count: 34 flip-flops a slice that hold their reset value.
They stay, because the units are revision 0x02's and ``UNIMPL_COUNT`` stays in
the register map with its reset and write behaviour.

Outlines
~~~~~~~~

The slice's outline and the top's spine are chosen together. The top's
height is twice the slice's height plus the spine and the margins, and the
spine is the smallest one of at least 58 um that puts the north slices'
M6 straps on the 10.8 um pitch of the south ones, so it steps by 10.8 um as
the slice grows. The width is four slice heights plus the channel (the
narrowest of at least 10 um on the M5 pin grid) and the margins. A slice
height is taken on the 0.54 um row pair grid, and among the heights that
start the slice within a point of 54 % the one whose top is nearest 3:2 is
chosen.

=============  ===============  ===========  ========  =====================  ============
Slice height   Slice            Start util.  Spine     Top                    Top aspect
=============  ===============  ===========  ========  =====================  ============
81.00 um       162.00 x 81.00   55.1 %       59.40     338.688 x 225.720      1.5005
81.54 um       163.08 x 81.54   54.3 %       58.86     340.632 x 226.260      1.5055
82.08 um       164.16 x 82.08   53.6 %       58.32     343.008 x 226.800      1.5124
82.62 um       165.24 x 82.62   52.9 %       68.58     344.952 x 238.140      1.4485
84.24 um       168.48 x 84.24   50.8 %       66.96     351.648 x 239.760      1.4667
=============  ===============  ===========  ========  =====================  ============

The slice is 163.08 x 81.54 um (13,297.5 um2, 54.3 % of its core at the
start) and the top 340.632 x 226.260 um (77,071 um2), with a 10.152 um
channel and a 58.86 um spine. The released parts are 158.76 x 79.38 um and
331.992 x 224.100 um. The slice's utilization formula alone (82.08 um) would
also pass, but one row pair more (82.62 um) adds a strap pitch to the spine
and takes the top to 1.45:1, outside the floorplan check's 2 % of 3:2.

Floorplan
~~~~~~~~~

The floorplan scripts are the released ones, with the derivative's outline,
pin file and bump origin given as settings. The slice keeps its banks in two
rows of four at the west end as facing pairs, its pins at the east end of the
north edge, and its M6 straps symmetric about the middle of the die. The
top keeps the slices 2x2 around the spine with the north pair mirrored, the
FIFO pairs at the east end of the spine and the cluster port fence at its
west end.

The top's pins follow the released rules: completions on the west edge
within the spine, ``eg0`` on the upper and ``eg1`` on the lower half of the
spine's east edge, and the register port, scan, test mode, clocks and resets
on the south edge within 40 um of the channel's centre. The pin placer
places them under those rules once on the derivative's floorplan
(``make d128-pin-file``), and ``d128/rob_top_pins.txt`` keeps those places,
since the placer moves nearly every pin when the netlist changes. The
slice's pins were placed by the pin placer in the first pass, and
``d128/rob_slice_pins.txt`` keeps them from closure on, so that the top's
routes to them stay put.

The supply bumps keep the released pattern: each rail on a 40 um grid, VSS
20 um from VDD in both directions, on every fifth M9 column of the rail, fed
at three points along the strap under a 16 um pad. The VDD columns keep the
released phase (8.16 um from the west edge), the best fit to the M9 columns
on the wider die, and the first VDD row is 33.08 um from the south edge, so
that the VSS rows stand 13.08 um from the south edge and 13.18 um from the
north edge. The list is written to ``signoff/rob_top_d128.bumps.toml``.
The released rule's edge distances cannot all hold on the wider die: nine VDD
columns span 320 um of 340.632 um and may stand only at 8.16 um plus
multiples of 8 um, so the VDD columns leave 12.47 um to the east edge (8 um in
the rule), and six VSS rows span 200 um of 226.26 um, so they leave about
13.1 um to each edge (12 um). The last VSS column stands 32.47 um from the
east edge, over the banks of ``u_slice1`` and ``u_slice3``. No VSS column
can stand nearer to it: every VSS M9 column lies 4 um from a VDD column, so a
bump east of 308.16 um would stand 20.4 um from a VDD bump, against 28.3 um in
the pattern, and 24 um from its own rail's last column, off its 40 um grid.
The flat drop judges the result (Budgets).

Scan
~~~~

A slice has 4,383 flip-flops and 29 spare flip-flops, 4,412 in all, which do
not fit six chains of 700. The derivative's slice has seven chains of 630 or
631, and the top 36 scan pin pairs: slice k on bits 7k to 7k+6, the top's
own seven ``core_clk`` chains on bits 28 to 34 and its ``reg_clk`` chain on
bit 35. The slice's and the top's scan plans and the top's constraints count
the chains from the scan ports.

Spares
~~~~~~

The spares follow release 1.2's plan unchanged. The larger dies take 29
clusters in a slice (28 in the released slice) and 55 at the top (54).

Pick loop
~~~~~~~~~

The released RTL already builds the picker at 128 ways and pads the missing
requests, so the derivative's picker is the same search (two levels, 16
groups of 8, from the domain after the last grant) with no padding left.
On the first placement of the derivative's slice at SS, with scan flops,
clock gates, derates and uncertainty in, the pick loop's worst end
(``u_picker.grant_bank[1]``, the head bank of the winner) keeps 61.9 ps and
the loop from the grant register back to the window's ``expected`` and
``head`` bits 78.7 ps. The slice as a whole keeps 52.9 ps, on the event
counters as in the released slice. Both are above the 50 ps that the plan
asks at placement, so the picker is not restructured.

After routing, flat at SS (``make d128-path-budget``, the classes of the 1 GHz
grade at 1.111 ns), the pick loop's worst path runs from a window ``head``
bit through the search into ``u_picker.last_group[0]`` and keeps 60 ps, so it
lost about 2 ps from placement. Its budget in ps:

=========  ======  =====  =====  ====  ====  =====
Period     Clock   Flop   Logic  Wire  Unc.  Slack
=========  ======  =====  =====  ====  ====  =====
1,111      -18     148    835    16    33    60
=========  ======  =====  =====  ====  ====  =====

Budgets
~~~~~~~

The slice's port budgets are those of the released slice, 500 ps outside on
every functional port, since the top floorplan keeps the same arrangement
around the spine. Flat timing of the first full pass confirms them: the worst
slack through any slice port group is 84.8 ps of setup at SS (the release
outputs of ``u_slice2``) and 52.9 ps of hold at FF (``scan_in`` of
``u_slice2``). The worst paths of the other classes after routing, flat at SS:

==================  ======  =====  =====  ====  ====  =======  =====
Class               Clock   Flop   Logic  Wire  Unc.  Outside  Slack
==================  ======  =====  =====  ====  ====  =======  =====
event counters      -12     151    870    3     33    0        42
register writes     -30     107    848    32    33    0        60
pick loop           -18     148    835    16    33    0        60
window check        -28     173    794    21    33    0        63
crossbar            -29     132    838    17    33    0        63
top registers       -5      146    854    3     33    0        70
completion parity   -78     21     404    4     33    500      71
egress ready        -71     33     169    4     33    722      80
queue to FIFO       -47     166    764    16    33    0        85
==================  ======  =====  =====  ====  ====  =======  =====

The static drop of both levels together, with the macros at 4 and 6 mW,
reads 1.78 % on VDD and 2.48 % on VSS at worst (a bank of ``u_slice1`` at
the east edge), 2.18 % at the slices' pins against the top's share of 2.5 %,
and 0.46 % inside a slice against its 0.5 %. The east edge, with the VSS grid
32.47 um short of it, is the tightest point of the grid, and the bump pitches
allow no column there (Floorplan).

Clock trees
~~~~~~~~~~~

The trees are built as in the released parts. The larger slice's tree is
deeper: the mean arrival at the registers, with the constraints' derates, is
549.6 ps at SS, 389.1 ps at TT and 295.9 ps at FF (505.2, 357.4 and 271.7 ps
in layout-8), and the chip's tree is balanced to these figures. The top's completion capture
registers take no lead. In the first pass one level would have put a port
register 61.1 ps from the mean against the 45 ps that the lead allows, because
the lead procedure also led leaves that hang below buffers it led, so 193
registers took two levels at once. Led from the highest buffer of each path
alone, one or two levels fit the window but cost the egress ready inputs
their hold margin (7.8 and 6.2 ps at the flow), so their hold rests on the
delay cells and hold repair, as in the first pass.

The port budgets count from the register nearest the mean arrival. The
derivative's route and ECO stages pick it again once their wires are
estimated or extracted, since the pick on an unextracted tree stood 18.6 ps
late at SS and left ``eg0_ready``'s hold unrepaired (7.9 ps in the first
pass).

Freeze
~~~~~~

After the first full pass (run d128-1) the derivative's RTL and outlines are
frozen. Later changes need a reason from a report, a review or a failing
test.

=========  ====================  ==============  ==================  =================
Level      Outline (um)          Area (um2)      Start utilization   Final utilization
=========  ====================  ==============  ==================  =================
slice      163.080 x 81.540      13,297.5        54.3 %              57.7 %
top        340.632 x 226.260     77,071.4        80.4 % (placed)     80.3 %
=========  ====================  ==============  ==================  =================

The slice's utilization counts its cells and banks over its core, the top's
its cells, FIFO macros and slices over its core. These areas are the
derivative's ``die_area_um2`` goals.

The low-power build
-------------------

The low-power build is the 900 MHz part of revision 0x02 with its slice's
window state clock-gated by domain. Function, registers (``ID``
0x524F_4202), outlines, pins, bumps, clocks, modes and port budgets are
those of the 900 MHz part, so the chip takes it as a drop-in and software
cannot tell the two apart. It is its own build in ``build/lp``
(``make lp-slice``, ``make lp-top``). Its sources are the four changed slice
units in ``lp/rtl`` (``rob_slice``, ``rob_slice_window``, ``rob_slice_outq``,
``rob_slice_bank``) and every other unit from ``rtl/``. Its sign-off
configurations are ``rob_slice_lp`` and ``rob_top_lp``, which include the
900 MHz limits and add a goal on ``power_mw``. The 1 GHz grade and the 512-domain derivative stay
ungated.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The gating was planned on layout-8's slice of revision 0x02. At TT on the
workload it draws 58.57 mW, of which 52.41 mW are its banks (20.41 mW of
their models and 8 x 4 mW of estimates). Its cells draw 6.16 mW: 2.06 mW in
the clock tree, 3.64 mW in the flip-flops and 0.46 mW in the logic. A
flip-flop clocked every cycle draws about 1.09 uW and one behind a closed gate
about 0.08 uW. The 1,664 flip-flops of window state, clocked every cycle
behind load enables, draw 2.71 mW with their share of the tree, while at most
two domains of a slice change state in a cycle. Layout-8's engine draws
277.86 mW: the four slices at their own figure, the FIFO macros (10.19 mW of
models, 4 x 6 mW of estimates) and 9.39 mW of the top's own cells. The run
record (The low-power build) gives the tables and the activity on the locked
workloads.

Gates
~~~~~

Every gate is the existing wrapper (``rob_clock_gate``: ``ICGx1``, reset ORed
into the enable, test enable from ``scan_en``). The registers behind a gate
keep their load enables, so an enable that opens more often than the
registers load is safe, and one that misses a load is a functional error.
No port input, window check result or bank conflict term reaches an enable,
and every enable is built from flip-flops through a few gates.

===========================  =====  ========  =============================================
Group                        Gates  Flops     Enable
===========================  =====  ========  =============================================
window state, a domain       104    16 each   ``ready[d]``, a completion pending for ``d``
                                              (``pending_valid`` and ``pending_local == d``),
                                              a register write to ``d`` (``DOMAIN_CTRL`` or
                                              its ``DOMAIN_ENABLE`` word), the window clear
pending register             1      77        a check (``check_valid`` and not
                                              ``check_hold``)
output queue spare entry     7      64 each   a push at the entry's write pointer
bank data register           8      64 each   the march, or a completion pending for the bank
===========================  =====  ========  =============================================

A domain's state changes only on a grant, a commit, a register write, the
window clear or reset. The picker grants only a ready domain, so ``ready[d]``
(the head bit and the enable, both flip-flops) covers the grant, and the
window asserts every cycle out of reset that no grant falls on a domain
that is not ready. The pending register's load needs a check, the spare
entries load only on a push at their pointer, and a bank's data register
loads only on the march or on a commit to the bank, which needs a
completion pending for it. In shift every gate is open through its test
enable, and in ``bist`` the window clear opens every window gate for its
cycle. Skid spares and every top unit stay ungated, since their loads depend
on ``out_ready``, ``eg_ready`` or the window check. The gates are not scanned.
The slice keeps its six chains on the same scan pins, stitched again by
placement (4,027 flip-flops with the spares, five chains of 671 and one of 672 in
run release-1.7).

Variants
~~~~~~~~

Three enables of the window gates were open: the picker's ``grant[d]`` in
place of ``ready[d]`` (grant), ``ready[d]`` (ready), and a split that leaves
the head bit and the expected sequence ungated and takes the head slot's
clear one cycle later (split). The activity on the slice's workload (4.0
ready domains a cycle of 104) leaves the ready variant all but 0.09 mW a
slice of the grant variant's saving, and the split variant saves least, so
the ready variant and the grant variant were built and the split variant was
not. A variant is kept only if, on the built tree at the clock stage with
propagated clocks at SS, every gate enable and every register of
``u_picker`` and ``u_window`` keeps 50 ps (``make lp-gate-slack``), since
placement times ideal clocks and cannot show a gate's clock arriving ahead
of its registers. The record gives both variants' slack and power and the
reason for the one kept.

Clock tree and drop-in
~~~~~~~~~~~~~~~~~~~~~~

The slice keeps the 900 MHz slice's outline, pin file, macro places and grid
(layout-8's), and gets a placement and tree of its own. The chip's tree and the
top's are balanced to the slice's insertion delay, so the slice's timing views
must keep the 900 MHz slice's ``min_clock_tree_path`` and
``max_clock_tree_path`` within 10 ps at SS and FF (``make lp-drop-in``), and
the engine's port-register arrivals must stay within the port skew that
sign-off allows (55.5 ps, ``make lp-clock-report``).
Otherwise the top is rebuilt and closed again and the integration notes give
the new arrivals. The tree builder balances the registers behind the gates
against the rest; at the released slew aim of 40 ps each window gate drove
its 16 registers through a buffer, and the views came 31 to 49 ps late at
SS. The low-power slice's tree aims at 50 ps, and its tree stage repairs
setup to 50 ps. Sign-off's bar on the clock pins (60 ps at TT) stands, and
``make lp-clock-slew`` measures every register and gate clock pin at every
corner and mode.

The top is the 900 MHz part's database, kept whole as a copy (``make
lp-top-kept``, which compares the database, DEF and netlist byte for byte),
if it signs off with the low-power slice's views. Its stream is merged again with the low-power slice's, and its views
are written again with the slice's views.

Aim
~~~

The aim is a slice at most 56.0 mW and an engine at most 267.5 mW at TT on
the workload. The estimate from layout-8's instance table and the
activity, 3.8 mW a slice, holds it, so it was not corrected.
