Revision 0x02: a metal-only change at both levels
=================================================

Release 1.3 is revision 0x02 of the engine, made on the base layers of layout-8 (release
1.2) by a change of metal alone. It answers two reports from software bring-up: a parity
counter that wraps under-reports a bad cluster link, and a slice gives no status bit for
bank conflicts, only a counter that software must poll and clear. The change is specified
in the interface document (section Revisions): ``ID`` reads 0x524F_4202, each
``PARITY_COUNT[i]`` holds at 0xFFFF, and each slice's ``STICKY`` gains bit 4 ``CONFLICT``.

Every figure below is from run release-1.3, one ``make signoff THREADS=8
SIGNOFF_FLAGS=--record BUDGET_RUN=release-1.3`` from a clean checkout of commit
``2e3141e`` into an empty build folder, unless a line names another run. That run rebuilt
layout-8 at both levels to the byte (its ``5_eco.def`` files equal run release-1.2's),
signed it off as before, and then made the change and signed it off whole. The change's
DEFs also equal those of the development build on which the change was written.

RTL, model and benches
----------------------

The RTL patches (``eco/rob_slice.patch``, ``eco/rob_top.patch``) keep the RTL's style. At
the top, each parity counter's clock gate takes ``(parity_error & ~count_full) |
parity_clear``, with ``count_full = &count``, so a full counter takes no count and a
write still clears it. In the slice, ``conflict_sticky`` is a register on ``clk`` set by
``event_conflict`` (a write waiting for a read, not dropped by a counter clear), cleared
by a write of 1 to bit 4 of ``STICKY`` and by reset, and read at bit 4 of status word 0.
``ID_REVISION`` becomes 0x02.

``eco/model.patch`` and ``eco/bench.patch`` change the model and the released benches
where revision 0x02 differs, and ``eco/tb`` adds two benches of the change. They run as
extra benches of the change's configurations, and ``make eco-bench`` runs them on both
RTL folders.

===================================  =========================================================
Run                                  Checks
===================================  =========================================================
``rob_slice_revision_tb`` edges      one forced bank conflict from reset, with a register
                                     access swept over its cycles: ``CONFLICT`` reads 1 from
                                     the edge ending the conflict cycle and ``CONFLICT_COUNT``
                                     one edge later; a write of 1 on or before that edge loses
                                     to the conflict; a write of 0 keeps the bit; a counter
                                     clear on every edge around it leaves the bit set
``rob_slice_revision_tb`` traffic    colliding traffic with clears of bit 4 and of the counter,
                                     and a core reset in mid-traffic
``rob_top_revision_tb`` id           ``ID`` 0x524F_4202, also after a write
``rob_top_revision_tb`` conflict     ``CONFLICT`` set in each slice alone by forced conflicts,
                                     kept by writes of 0x0F and 0xFFFF_FFEF, cleared by 0x10,
                                     set while ``CONFLICT_COUNT`` is cleared back to back, and
                                     cleared by core reset in all four slices
``rob_top_revision_tb`` parity       65,534 errors on all eight ports, then writes at 0xFFFE
                                     and at 0xFFFF on the edge of a count (and one edge either
                                     side), errors at 0xFFFF that leave the counter and set
                                     ``PARITY_STICKY``, and core reset
===================================  =========================================================

``make eco-bench`` in run release-1.3: all five runs pass on the patched RTL, and each
fails on the released RTL (slice edges 4 errors, traffic 16; top id 6, conflict 40,
parity 70).

The released benches, unpatched, were run on the patched RTL (simulator, seed 1, on the
development build). They fail exactly where revision 0x02 differs. Every failure reads the
``ID`` or bit 4 of ``STICKY``, and no released run comes near a count of 0xFFFF.

==================================  ==========  ==================================================
Released run on the patched RTL     Result      Failing checks
==================================  ==========  ==================================================
slice stream, window, conflict,     fail        ``STICKY`` read with bit 4 set (0x10, 0x13, 0x1F,
restart, bist                                   0x1A) where the model of 0x01 expects it clear,
                                                after traffic with bank conflicts
slice regs, bist_stuck,             pass        (regs ends with a write of all ones to ``STICKY``)
throughput
top workload, aligned, bist, flow,  fail        ``STICKY`` of slices 0 to 3 with bit 4 set
conflict, restart
top errors, resets (both seeds)     fail        ``ID`` read 0x524F_4202, expected 0x524F_4201; and
                                                ``STICKY`` bit 4
march_twice (three runs)            fail        ``ID`` read 0x524F_4202
top latency, bist_stuck (both)      pass
==================================  ==========  ==================================================

Mutants of the changed RTL (sign-off draws): the slice leaves its one known survivor (97,
the march clock gate held open) and the top its two (2, slice 1's done flag a cycle early;
106, a bank's capture gate held open), as in release 1.2; no drawn mutant that touches the
changed lines survived. Each point of the change was also mutated by hand on a copy of the
patched RTL (bit 4 from ``conflict_seen``, clear winning over a conflict, clear from
``data[3]``, clear on any write, no reset, ``count_full`` stuck at 0, full at 0xFFFE, hold
winning over a write at 0xFFFF, a gate enable that a full counter's write cannot open, ID
0x01), and each was killed by the change's benches.

Change files
------------

``eco/rob_top.eco`` and ``eco/rob_slice.eco`` are written against layout-8 as released.
They take their terms from the netlist by pin paths from registers (doc/eco.rst, Change
file).

=========  ===========================  ====================================  =================
Level      Function                     Terms of the netlist                  Spares, distance
=========  ===========================  ====================================  =================
rob_slice  ``conflict_sticky``, next    ``conflict`` and ``~cancel``: inputs  c18: ``nand0``,
           state ``(~cancel & conflict  A and C of ``conflict_seen``'s AND3;  ``nand1``,
           & ~reset) | (sticky &        ``reset``: the AO21 behind its B;     ``nor0``,
           ~(clear | reset))``          ``sticky_write``: B2 of the AO331 of  ``nor1``,
                                        ``sticky[0]``; ``data[4]``: the       ``inv1``,
                                        inverter of ``data[4]/QN``;           ``ao21``,
                                        ``~reset``: ``reset/QN``              ``flop0``; 3 to
                                                                              5 um from
                                                                              ``conflict_seen``
                                                                              and the sticky
                                                                              flops, 25 um
                                                                              from the write
                                                                              decode, 31 um
                                                                              from
                                                                              ``data[4]``
rob_slice  bit 4 of status word 0       the status product of bit 4 (A3 of    c18: ``oa21``,
                                        the AO32 behind ``reply_data[4]/D``)  3 to 5 um
                                        and the select of ``sticky[0]``'s
                                        read term
rob_top    each counter's gate enable   A of the NAND2 that drives the        counters 0 and 2
           takes ``~error |             gate's ``ENA`` (``~error``); A2 of    c42 (12 to 14
           count_full``                 the AO33 behind ``count[15]/D``,      um), 1 and 6 c49
                                        the carry into bit 15 (``~&count      (6 to 16 um), 3
                                        [14:0]``), with ``count[15]/QN``      c51 (15 to 19
                                                                              um), 4 c47 (13
                                                                              and 18 um), 5
                                                                              and 7 c35 (9 to
                                                                              18 um): a NOR2
                                                                              for
                                                                              ``count_full``
                                                                              and an AO21 (or
                                                                              an OA21 with B
                                                                              tied high)
rob_top    ID revision 0x01 to 0x02     the kept ties of revision bits 0      ``c49_tielo``
                                        and 1                                 (14 um),
                                                                              ``c43_tiehi``
                                                                              (24 um)
=========  ===========================  ====================================  =================

Counter 2 takes its gate's new enable from a spare NAND2 of the same inputs (c42
``nand0``) instead of moving the old gate's input (see below). The slice change is made
once in the hardened slice and serves all four instances. No kind of spare ran out within
reach.

Stage
-----

==============================  ==========================================  ====================================
Figure                          rob_slice                                   rob_top
==============================  ==========================================  ====================================
spares used                     8 in c18                                    22 in c35, c42, c43, c47, c49, c51
new nets                        7                                           22
nets routed again whole         4                                           19
nets cut back and kept          0                                           8
nets left without wire          0                                           3 (the kept revision ties' nets, the
                                                                            old enable of counter 2)
taps                            6 (3 at pins written in the change file)    10 (1 written)
held as fixed shapes            26,227                                      26,709
router markers                  0                                           0
stage's own timing (SS)         setup 21.2 ps, hold 16.2 ps (as released)   setup 48.0 ps, hold 15.2 ps (as
                                                                            released)
edit, route, splice             0.4, 2.4, 2.6 s                             0.5, 3.4, 3.0 s
==============================  ==========================================  ====================================

What failed on the way, on the development build:

- The slice's first taps started at the old pin nearest the cluster. The AO331 of
  ``sticky[3]`` had no access point beside the held wires, and the taps of ``data[4]`` and
  of the read select ended with end-of-line spacing markers against held wires. The change
  file now names the tap pins (``tap`` lines), at the AO331 of ``sticky[0]``, the hold mux
  of ``data[4]`` and the read term of ``sticky[0]``.
- The slice's first next-state logic put five gates after ``~cancel``, which arrives at
  1,236 ps at SS, and the stage's own timing fell from 21.2 to 16.5 ps on the new flop. The
  logic was rewritten with ``~cancel`` on the last gate (an AO21), and the stage reads
  21.2 ps again, on another path.
- At the top, the error net of counter 4 had no access point at its other load, so its
  tap starts at the buffer that drives it. c47's OA21 could not reach both of its inputs
  beside the held wires in either assignment of counters 3 and 4, so counter 3 uses c51.
  Cutting back counter 2's error net from the gate left the M3 landing of a held V3 via
  below the minimum area (the wire climbs to M4 right at the pin). That net keeps its
  loads, and the gate takes a new enable from a spare NAND2 instead.

Frozen check
------------

``make eco-nets`` names every count of the frozen check from the released and changed
DEFs, and fails unless the counts agree (``build/eco/<level>/reports/eco_nets.txt``).

=================  ===============================  =========================================
Item               rob_slice                        rob_top
=================  ===============================  =========================================
cells added        0                                5: ``spare_c35_tiehi``, ``spare_c42_tiehi``,
                                                    ``spare_c43_tiehi``, ``spare_c49_tiehi``,
                                                    ``spare_c49_tielo``
cells removed      0                                0
cells resized      0                                0
cells moved        0                                0
nets rerouted      17                               55
=================  ===============================  =========================================

No cell was added to either DEF. The five cells that the frozen check counts as added at
the top are the spare ties that the change connects for the first time: a tie has no
input, so in the release it had no connection at all, and the check's netlist of the
release lists it with no pins. The rehearsal's two were of the same kind. The 17 nets of
the slice are the 7 new nets, the cluster's tie net (which loses the spares' inputs), the
flop's ``QN`` net, the read product net (which loses the AO32 and gains the OA21), and 7
existing nets that gain spare inputs. The top's 55 are the 22 new nets, the 8 ``count[15]/QN`` nets and the 8 carry
nets that gain the NOR2s' inputs, the 8 error nets (7 lose the gate's input and gain the
spare's, counter 2's only gains the OA21), the 5 tie nets of the clusters used, the old
enable net of counter 2 (which loses the gate), the other input net of that gate (which
gains the new NAND2) and the nets of the two kept revision ties (which lose their loads).
``build/eco/<level>/reports/eco_nets.txt`` lists each with the pins it gains and loses.

Changed paths
-------------

``make eco-changed-paths`` reads the slack of every changed path in the flat changed
engine (both levels' views and parasitics) in every mode at SS and FF: the eight
counters' gate enables at the top, and in each of the four slices the new flop's input and
the read data of bit 4. Worst of each group, in ps:

=====  ======  ===================  ===================  ===================
Mode   Corner  Gate enables (8)     New flop ``D`` (4)   Read data bit 4 (4)
                setup / hold          setup / hold          setup / hold
=====  ======  ===================  ===================  ===================
func   SS      85.1 / 219.9         121.1 / 119.6        350.7 / 122.9
func   FF      607.1 / 99.7         587.1 / 50.3         696.7 / 51.3
bist   SS      85.1 / 219.9         121.1 / 119.6        350.7 / 122.9
bist   FF      607.1 / 99.7         587.1 / 50.3         696.7 / 51.3
shift  SS      9,444.1 / 219.9      9,010.1 / 119.6      9,239.7 / 122.9
shift  FF      9,714.0 / 99.7       9,476.1 / 50.3       9,585.7 / 51.3
=====  ======  ===================  ===================  ===================

The gate enables now start at the counter's low bits (the carry chain) instead of the
parity error register. Their setup at SS in func fell from 555 to 672 ps before the change
(released views, same script) to 85.1 to 175.3 ps (counter 5 85.1, 0 94.7, 6 109.1, 7
110.4, 4 149.8, 3 158.9, 1 166.4, 2 175.3), and their hold at FF stayed about 100 ps. The
read data of bit 4 keeps its worst path, through the address decode (350.7 / 122.9 ps at
SS and 696.7 / 51.3 ps at FF before and after). The new flop's worst setup comes through
the write decode; its hold path is its own ``QN`` through ``nor0`` and ``ao21``.

Sign-off
--------

Both levels of the change were signed off whole with their change configurations
(``signoff/rob_slice_eco.toml``, ``signoff/rob_top_eco.toml``), every check and not
``--only``, beside the base layout-8's own sign-off in the same run. The change's design
files name the patched RTL, model and benches, so the rtl, bench, coverage, mutants and
gatesim checks judge revision 0x02, and the top's ``rob_slice`` is the changed slice.

==================  ====================================  ====================================
Check               rob_slice_eco                         rob_top_eco
==================  ====================================  ====================================
verdict             SIGNOFF PASS, 29 passed               SIGNOFF OPEN, 29 passed, open: ir
                                                          (its ``tool:`` row alone)
run time            about 11 min (8 cores)                about 25 min (8 cores)
frozen              13 of 13 (V3 to M6 held)              19 of 19 (V3 to M9 held)
equiv               6 of 6, against the patched RTL's     6 of 6 (4,976 registers' next
                    synthesis                             states, 171 outputs)
bench, gatesim      11 runs; 4 seeds each at synthesis    16 runs; 4 seeds each
                    and layout
coverage            lines 100 %, branches 99.5 %          lines 100 %, branches 99.7 %
mutants             30 of 30, control 19 of 20            29 of 30 and 19 of 20, one more of
                    (survivor 97)                         each proved equivalent (survivors
                                                          2 and 106)
drc                 0 judged markers, 36 of 128 windows   0 judged markers, 157 of 782 windows
lvs, routing        pass                                  pass
ir                  0.40 % VDD, 0.33 % VSS                VDD passes; VSS 4.18 % at the
                                                          point load of ``u_slice1`` (pending)
levels              not applicable                        ``rob_slice_eco`` says PASS
==================  ====================================  ====================================

Margins, in ps, of the change against the base layout-8 signed off in the same run (and
in run release-1.2):

==========================  =============  ==============  ==============
Figure                      Revision 0x02  Base, layout-8  Lowest allowed
==========================  =============  ==============  ==============
slice setup (func, SS)      33.9           34.0            29.0
slice hold (FF)             15.6           15.6            10.6
top setup (func, SS)        51.4           51.2            46.2
top hold (FF)               14.3           14.3            10.0
flat setup (func, SS)       23.6           23.6            18.6
flat hold (FF)              15.2           15.2            10.2
==========================  =============  ==============  ==============

Flat timing of the changed engine (``make eco-flat-timing``) passes in every mode at SS and
FF with the base's figures (setup 23.6 ps at SS in func and bist, 904.8 ps in shift; hold
36.9 ps at SS and 15.2 ps at FF), but for FF setup in func, 178.4 ps in both, and in bist,
178.6 ps against the base's 178.4 ps. The flat drop of the changed engine (``make
eco-flat-ir``, at the power of the change's own sign-offs) reads 1.85 % on VDD and 2.07 %
on VSS at the worst instance, 1.75 % at most in the top's grid at the slices' pins and
0.40 % at most inside a slice. ``make eco-engine`` on the changed netlists: the march took
2,572 cycles, clean and with a stuck bit in ``u_slice2.g_bank[5]`` and in
``u_fifo1.u_sram0``; all 32 chains shifted (slice 671, top 698 to 699 and 97); the reset
run saw no unknown control output; and the reset watch saw none of the 132 registers that
the change gave new logic (the four slices' ``spare_c18_flop0`` and the 128 parity counter
registers) unknown after the first reset release, in 31,548 samples. Each bad case failed.

Power at TT on the workload of the top bench, from the sign-off reports (``make
eco-power``):

=========================  ==========  ==========
Figure                     Base        Revision 0x02
=========================  ==========  ==========
engine                     278.0 mW    277.9 mW
macros and slices          268.5 mW    268.5 mW
top's own cells            9.5 mW      9.4 mW
one slice (its own run)    58.57 mW    58.57 mW
=========================  ==========  ==========

The top's own cells read 0.14 mW less after the change. The workload run of the change is
the patched top bench, whose ``STICKY`` checks read ``CONFLICT_COUNT`` around each read, and
the change adds gates on the counters' enables; the two effects were not separated.

The release bars were applied on the same build:

.. code-block:: text

   signoff run signoff/rob_slice_eco.toml --release -j 7 --out build/signoff/release_rob_slice_eco
   SIGNOFF PASS rob_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/rob_top_eco.toml --release -j 7 --out build/signoff/release_rob_top_eco
   SIGNOFF FAIL rob_top_eco (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

The changed top fails the release bars on its one open item alone, the ir check's point
load, as the released top does.

Not done
--------

- The change's layouts are judged by the sign-off command's sampled DRC windows only, as
  the release's are.
- Scan patterns are not generated in this project; those of revision 0x01 do not apply to
  0x02 (interface document, Revisions).
- The released benches can only bound ``CONFLICT`` between two reads of
  ``CONFLICT_COUNT`` under live traffic; the change's own benches check its edges exactly.
- The spare check of a changed layout checks the exact net of a spare's input only where
  the change file names it by an output pin that no later line moves; elsewhere the input
  need only be off its tie net, and an output need only have a load. Its bad cases are
  derived from the changed slice only. Equivalence is the proof of the connections.
- The bench checks of the change take 75 s (slice) and about 100 s (top) for all runs,
  mostly in the released benches, over the 40 s that the sign-off command's help asks for;
  they pass within the command's time-outs.
- The same-edge cases of the change's benches are found by sweeps and by a calibration of
  the write's edge against an error's, not from a cycle model; a shift of the read path
  would move reads and writes together.
