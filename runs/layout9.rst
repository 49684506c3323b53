Layout-9 and release 1.7
========================

Release 1.7 mends four faults of the RTL, one of the constraints and one of the
flow, in every part. The parts share the units concerned, so each was laid out
again from its sources: the 900 MHz part as layout-9 (revision 0x02's sources in
``rtl/``, on layout-8's outlines, pin files and pin order), the 1 GHz grade, the
512-domain derivative and the low-power build. Layout-8 with its metal-only
change is no longer built. Its make files, change files and patches stay in
``eco/`` and ``flow/eco_metal.tcl`` and run at commit ``80a12e9``.

Development builds (4 threads) came first, then run release-1.7 (below), with 8 threads.
Every layout of the run equals its development build's, byte for byte.

Faults and mends
----------------

Each mend has a bench that fails on the RTL before it and passes after it, on
every part's RTL (``make fault-benches``). The fault patches in
``tests/cases/faults/`` put each fault back, and sign-off's fault check of the
900 MHz configurations applies them to its own copy.

==========================  ==========================================  ==============================================  ======================================
Fault                       Cause                                       Mend                                            Test, before / after
==========================  ==========================================  ==============================================  ======================================
Egress merge starves a      ``rob_merge`` gave the single free FIFO     the single free entry goes to the two slices    ``rob_top_merge_tb`` ``backlog``: 339
port's second slice         entry to slice 0 whenever it had nothing    in turn (``single_turn``)                       of slice 0 in a row while slice 1 held
                            parked; a full FIFO draining one a cycle                                                    299 / runs of 1; ``random_ready``:
                            has one free entry every cycle                                                              slice 1 got 0 of 3,010 / 1,505 of 3,010
Acknowledge after a core    ``WAIT_RELEASE`` waited for the end of the  an access that sees the core reset there goes   ``rob_top_csr_reset_tb``: 81 read and
reset with pre-reset data   core reset with the data read before it     back to idle and is served after the reset      84 write errors over 210 cases / none
Register reset reloads the  the field registers' clock gate opened in   the gate's reset input tied low, and no access  ``rob_csr_front_tb``: the core took
request fields              register reset                              starts in register reset                        the reset's lines at 24 to 44 of 112
                                                                                                                        phases with 0.9 to 1.1 ns on the
                                                                                                                        request wire / none
Sticky bit lost against a   the counters' clock gate opened on the      the enable takes ``duplicate_flag``,            ``rob_slice_sticky_tb``: the clear at
clear of its own counter    ``*_seen`` terms, which the clear drops     ``stale_flag`` and ``unimplemented_flag``       the event's edge lost the bit of each
                                                                                                                        kind / none
March select untimed        func and bist both held                     bist leaves the select free; func still holds   ``make select-paths``: no timed path
                            ``u_march.active_q`` and                    it                                              with the select held (the case) /
                            ``u_fifo_march.active_q`` constant                                                          600 slice and 316 top end points
Macro check tested nothing  ``[$box xMin] % 1`` is 0 for integer        origin tested on the manufacturing grid and     ``make check-macros-case``: the flow
                            database units                              on the site grid from the core's west edge;     fails bank 1 moved by 27 nm; the old
                                                                        banks and FIFO macros snapped to the site grid  test took it
==========================  ==========================================  ==============================================  ======================================

The snap moved slice banks 1 to 3 by 20, -14 and 6 nm and each FIFO pair's
second macro by under 54 nm. On the select paths, the 900 MHz part's layout-9
reads at SS 204.0 ps of setup in each slice and 288.4 ps at the top, and at FF
59.4 ps and 38.1 ps of hold, at each level and flat.

The low-power slice's congestion
--------------------------------

The first low-power slice of this release (lp-4a, one site of padding each
side of a cell, as lp-3) left 175 overflow after the route stage's repair and
3,982 router violations, almost all in a 30 by 30 um cluster east of the banks
where the window's gate enables meet the picker (1,906 cells, 92 of them flops,
in 500 um2). OpenROAD's global router found no overflow on the same clock
stage, and the first global route of the stage missed the slice's setup by
94 ps on detours through the cluster, so the repair upsized 1,583 cells there.
Trials, each a full slice build:

===============================================  ==========================  ==================  ==========
Placement                                        Overflow after repair       Router violations   5_eco
===============================================  ==========================  ==================  ==========
density 0.68, padding 1 and 1 (lp-4a)            175                         3,982               setup 30.9
density 0.66                                     none reported               1,878               not run
density 0.64                                     none reported               3,386               26 slew
routability on the global router, target 1.0     175 (placement unchanged)   3,982               as lp-4a
tree-stage setup margin 30 ps                    141                         not finished        not run
padding 2 west and 1 east (lp-4)                 none reported               0                   setup 21.9
===============================================  ==========================  ==================  ==========

The low-power build keeps the padding of lp-4 (``LP_PLACE_PADDING``); the
other parts keep one site each side.

The release goal on traffic with bank conflicts
-----------------------------------------------

The locked slice bench now takes ``slice_release_per_kcycle`` from in-order
completions over 64 domains taken at random. Every slice configuration gives
892 releases per 1,000 cycles on it (RTL), against the goal of 990: a write into
the bank that the picker reads in the same cycle costs the picker its grant,
about one cycle in eight. Domains in strict turn, whose writes never meet the
bank being read, give 1,000. Meeting the goal on random traffic needs a picker
that avoids the written bank or banks with a second port, which this release
does not make. The miss stands in ``signoff/pending`` for each slice
configuration.

Run release-1.7
---------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record BUDGET_RUN=release-1.7`` from a clean
checkout of ``808d58b`` into an empty build folder, 07:35 to 10:54 UTC, in two streams
(the 900 MHz part, then the low-power build; the derivative, then the grade). At 08:16 the
checkout took ``7f4dcc5`` (the derivative bench script's check for revision 0x02's benches),
before that script ran, and at 09:51 ``5a61a68`` (the merge bench's ``reset_turn`` test and
the low-power top's configuration without a frozen table), before the grade's top was signed
off. The low-power top was signed off again after the run in the same checkout (10:13 to
10:34).

=================  ==========================  ==========================  ====================
Configuration      Verdict                     Open or failed              Setup / hold (ps)
=================  ==========================  ==========================  ====================
rob_slice          OPEN, 28 passed             goals (892)                 +33.7 / +15.5
rob_top            OPEN, 28 passed             ir 4.1814 % VSS, levels     +54.0 / +12.3
rob_slice_1ghz     OPEN, 28 passed             goals (892)                 +27.3 / +13.7
rob_top_1ghz       OPEN, 28 passed             ir 4.655 % VSS, levels      +7.9 / +6.2
rob_slice_d128     OPEN, 27 passed             goals (892)                 +27.3 / +14.9
rob_top_d128       OPEN, 27 passed             ir 3.56 % VSS, levels       +49.7 / +14.5
rob_slice_lp       OPEN, 28 passed             goals (892)                 +31.7 / +14.3
rob_top_lp         FAIL, 26 passed             frozen, mutants (25 of      +29.0 / +12.3
                                               30); ir, levels
rob_top_lp again   OPEN, 27 passed             ir 3.9286 % VSS, levels     +29.0 / +12.3
=================  ==========================  ==========================  ====================

Every project check of the run passed but ``make lp-drop-in``: the low-power slice's SS view
gives a shortest clock tree path 24.8 ps longer than the 900 MHz slice's (232.2 against
207.8 ps), against 10 ps. Its longest path is within 8.5 ps and its FF view within 4.4 ps.
A trial of the low-power slice with a tree slew aim of 55 ps in place of 50 failed the
flow's read data hold margin (17.0 against 20 ps), so the miss stands in
``signoff/pending``. The flat engine of every part passes every mode at SS and FF
(the 900 MHz part +24.4 / +11.4 ps, the grade +0.3 / +12.0 ps on ``eg1_ready``, the
derivative +22.0 / +14.8 ps, the low-power build +22.3 / +11.4 ps), and so does the flat
drop (at most 2.48 % on VSS, the derivative's).

The 900 MHz and derivative tops ran the merge bench without ``reset_turn``. Their mutant
draws left the merge's turn flop among the survivors (28 of 30), which the grade's and the
low-power tops, run with the test, catch.

Not run: the release bars (``--release``), and a scan pattern generator, which is not on
this machine.
