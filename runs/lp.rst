The low-power build
===================

Release 1.6 adds a low-power build of the 900 MHz part (revision 0x02 on layout-8). It
clock-gates the slice's window state by domain, and three other slice register groups
whose loads have an early superset built from flops, with function, registers (``ID``
0x524F_4202), outlines, pins, bumps, clocks, modes and budgets as released. The plan is in
the plan document (The low-power build). This record gives the measurements and runs in
order.

Where the power goes
--------------------

The released part's figures are those of run release-1.5 (the sign-off runs
``rob_slice_eco`` and ``rob_top_eco`` on the changed databases), at TT on each level's
workload: the slice bench's first run (``+test=stream``, 13,794 cycles) for the slice, and
the engine bench's sustained workload (``+test=workload``) for the top, which counts each
hardened slice at the slice run's own figure. ``make lp-power-groups POWER_RUN=...
POWER_DEF=...`` (``scripts/power_groups.py``) splits the instance table by register
group. It shares every clock buffer among the register groups of its sinks, traced through
the final DEF's clock nets.

.. list-table:: Power by part, run release-1.5 (mW)
   :header-rows: 1

   * - part
     - slice
     - top
   * - clock (tree buffers and gates)
     - 2.061
     - 2.787
   * - sequential
     - 3.643
     - 4.995
   * - combinational
     - 0.456
     - 1.607
   * - macro
     - 52.410
     - 268.468
   * - total (``power_mw``)
     - 58.569
     - 277.858

The slice's macro part is the eight banks' own models (20.41 mW) and their estimates
(8 x 4 mW). The top's macro part is the four slices at their own run's figure
(4 x 58.57 mW), the four FIFO macros' models (10.19 mW) and their estimates (4 x 6 mW). The
cells that can be gated draw 6.16 mW in a slice (clock, sequential and combinational), and
9.39 mW in the top's own cells.

.. list-table:: The slice's largest register groups, run release-1.5 (mW)
   :header-rows: 1

   * - register group
     - flops
     - flops
     - clock tree share
     - total
   * - ``u_window.slot_valid``
     - 832
     - 0.904
     - 0.466
     - 1.370
   * - ``u_window.expected``
     - 624
     - 0.646
     - 0.350
     - 0.996
   * - ``g_bank.u_bank.data`` (8 banks)
     - 512
     - 0.521
     - 0.298
     - 0.819
   * - ``u_outq.spare``
     - 448
     - 0.474
     - 0.236
     - 0.710
   * - ``u_window.enable``
     - 104
     - 0.113
     - 0.063
     - 0.176
   * - ``u_window.head``
     - 104
     - 0.112
     - 0.059
     - 0.171
   * - ``u_input.main_data``
     - 77
     - 0.091
     - 0.042
     - 0.133
   * - ``u_input.spare_data``
     - 77
     - 0.082
     - 0.041
     - 0.123
   * - ``u_outq.head_desc``
     - 64
     - 0.082
     - 0.034
     - 0.116
   * - ``u_window.pending_*`` (local, slot, bank, descriptor)
     - 77
     - 0.092
     - 0.040
     - 0.132
   * - ``g_bank.u_bank.capture_data`` (gated)
     - 512
     - 0.042
     - 0.011
     - 0.053

A flop clocked every cycle draws about 1.09 uW at TT (``SDFHx1``), and one behind a
closed gate about 0.08 uW (the banks' capture registers, which are gated already). An
``ICGx1`` draws 0.3 to 0.4 uW at a low enable rate and 1.0 uW at a high one. The window
state (1,664 flops) draws 2.71 mW with its share of the tree, 46 % of the slice's cells.
In the top, the largest groups are the completion ports' skids (2.13 mW), the FIFOs'
output registers (1.74 mW) and the crossbar's skids (1.07 mW), which stay ungated.

Activity on the workloads
-------------------------

``make lp-activity`` binds a counter module (``lp/tb/lp_activity.sv``) into every
``rob_slice`` of the locked benches on revision 0x02's RTL and reads each slice's nets
every cycle after reset. "Open" counts the cycles in which a candidate gate's enable
would be high.

.. list-table:: Activity a slice and cycle, revision 0x02's RTL
   :header-rows: 1

   * - figure
     - slice bench, ``stream``
     - engine bench, ``workload`` (each of four slices)
   * - cycles
     - 13,794
     - 4,887
   * - ready domains, mean (max)
     - 4.03 (41)
     - 11.99 to 12.10 (24)
   * - domains whose state changes, mean (max)
     - 0.42 (2)
     - 0.54 to 0.55 (2)
   * - cycles with a grant
     - 0.281
     - 0.268 to 0.276
   * - open window gates, ``grant`` variant
     - 0.43 of 104
     - 0.58 to 0.59
   * - open window gates, ``ready`` variant
     - 4.15 of 104
     - 12.05 to 12.15
   * - open window gates, ``split`` variant (gated part)
     - 0.45 of 104
     - 0.58 to 0.59
   * - pending register, loads / superset open
     - 0.284 / 0.290
     - 0.268 to 0.276 / 0.272 to 0.280
   * - output queue spares, loads / superset open (all seven entries)
     - 0.073 / 0.281
     - 0.263 to 0.268 / 0.268 to 0.276
   * - bank data registers, loads / superset open (of eight)
     - 0.284 / 0.291
     - 0.268 to 0.276 / 0.304 to 0.321

Variants and the aim
--------------------

A closed gate keeps about 7 % of a flop's power (0.08 of 1.09 uW), and the tree's share
falls with the flops that it no longer reaches. Each group's saving on the slice's
workload is estimated as its total above times its closed share times 0.93:

.. list-table:: Estimated saving a slice, slice workload (mW)
   :header-rows: 1

   * - group
     - closed share
     - estimate
   * - window, ``ready`` variant (104 gates)
     - 96.0 %
     - 2.43
   * - window, ``grant`` variant
     - 99.6 %
     - 2.52
   * - window, ``split`` variant (9 of 16 flops a domain gated)
     - 99.6 % of 9/16
     - 1.43
   * - bank data registers (8 gates)
     - 96.4 %
     - 0.73
   * - output queue spares (7 gates)
     - 96.0 %
     - 0.63
   * - pending register (1 gate)
     - 71.0 %
     - 0.09

The ``ready`` variant keeps all but 0.09 mW of the ``grant`` variant's saving on the
slice's workload (about 0.26 mW a slice on the engine's, where 12 domains stand ready),
with the released loop, so it is built first. The ``split`` variant leaves 728 flops a
slice clocked and saves less than either, so it is not built. The ``grant`` variant is
built to the clock stage beside it, to time its gate enables on the tree.

Less 0.1 mW for the 120 gates and the tree that reaches them, the ``ready`` variant with
the three other groups is estimated at 3.8 mW a slice (slice 54.8 mW, engine 262.7 mW),
and the window alone at 2.3 mW (slice 56.2 mW). The
aim (slice at most 56.0 mW, engine at most 267.5 mW) is within the estimate with the
other groups, so it stands as the goal of ``rob_slice_lp`` and ``rob_top_lp`` and is not
corrected.

RTL and function
----------------

``lp/rtl`` holds the four changed slice units (``rob_slice``, ``rob_slice_window``,
``rob_slice_outq``, ``rob_slice_bank``); the build takes revision 0x02's register blocks
from ``grade/rtl`` and every other unit from ``rtl/``. The slice gains 120 gates (104 window,
one pending, seven spare entries, eight bank data), 130 with the released ten, and keeps its
3,999 flip-flops and six chains. Synthesis gives 23,135 cells (23,282 for revision 0x02).

Every locked bench and revision 0x02's change benches pass unchanged on the low-power RTL at
both levels (``signoff run ... --only lock,design,bench``: slice 11 of 11, top 16 of 16,
egress 2000 a kcycle, latency 12, march 2,572 cycles), and on both netlists: the locked benches in
the sign-off's gate-level runs below, and revision 0x02's own benches (the slice's STICKY
bench, the ID, CONFLICT and parity bench and both marches) by ``make lp-change-benches`` on
the synthesized and the final netlists of both levels, all passing, where the base layout-8
netlists of revision 0x01 fail them (``make lp-change-benches-case``). The window asserts every cycle out of reset that no grant falls on a domain that
is not ready.

``make lp-lockstep`` runs the low-power slice beside the released slice (renamed copies of
the released units) on the same ports and compares every window, pending, spare entry and
bank data bit and every output every cycle: a sustained workload like the slice bench's
stream (14,623 cycles), a corner run aimed at each enable term (commit and grant to one
domain in a cycle, cancels by both register kinds, a write beside a grant, bank conflicts,
all seven spares full under ``out_ready`` low, 11,443 cycles) and eight random runs of
register writes, window clears, resets and traffic (30,266 to 35,312 cycles each). All ten
pass in the simulator and in Verilator. Summed over the ten, each window term was the only
one open in 485 (clear) to 61,770 (ready) domain updates, and each spare entry took over
4,200 writes and each bank over 10,300 commits.

``make lp-lockstep-cases`` applies 14 hand mutants (``tests/cases/lp_mutants``). Each of the
ten that takes an event from an enable fails: the window gate without ``ready`` (cycle 16),
without the pending term (15), without the ``DOMAIN_CTRL`` term (439), without the
``DOMAIN_ENABLE`` term (675), without the clear (8,119); the pending gate closed, or open on a
held check (14 to 19); a spare entry's gate closed (1,043); a bank gate without the march
(6,834) or without its pending completion (15). A picker that grants a domain that is not
ready stops on the window's assertion at cycle 10. Three mutants only widen an enable (the
pending gate without ``check_hold``, a spare gate without the push or without the pointer)
and must pass, since every load still needs ``to_spare`` at the pointer or a check.

Layout runs
-----------

Each run builds the slice on layout-8's outline (158.76 x 79.38 um), pin file, macro places
and grid, with 8 threads unless named. Figures are the flow's own.

.. list-table::
   :header-rows: 1

   * - run
     - tree aim / tree-stage margin (ps)
     - 5_eco setup / hold (ps)
     - cells
     - view insertion against layout-8, SS (min / max)
     - window and picker registers at the tree (ps)
   * - layout-8 with 0x02
     - 40 / 10
     - 21.2 / 16.2
     - 25,943
     - reference (203.3 / 354.8)
     - 53.7 / 75.3
   * - lp-1
     - 40 / 10
     - 20.5 / 14.0
     - 27,441
     - +31.6 / +49.1
     - 33.5 / 63.4
   * - lp-2
     - 60 / 50
     - 27.4 / 14.1
     - 26,693
     - -6.9 / -23.2
     - 77.6 / 77.4 (trial e60m50)
   * - s55 (4 threads)
     - 55 / 50
     - 38.7 / 14.1
     - 26,730
     - +10.5 / -21.2 (fall)
     - not run
   * - lp-3 (kept; s50 at 4 threads the same)
     - 50 / 50
     - 30.9 / 14.8
     - 26,737
     - +6.7 / +3.6
     - 72.8 / 72.0

lp-1 took the released tree settings. The tree builder balances the registers behind each
gate against the rest, and each window gate drove its 16 registers through a buffer
(``clkbuf_0__04517_`` after ``u_window.g_domain[5].u_gate``), so the builder's latency rose
from 343.4 to 367.9 ps (layout-8) to 375.1 to 403.6 ps, and the timing views came 31.6 to 49.1
ps late at SS. A window register missed the plan's 50 ps at the tree: ``u_window.head[100]``
at 33.5 ps, on a register write path from ``u_regs.address[6]`` launched at 414.9 ps and
captured behind its gate at 357.7 ps. lp-1 drew 55.05 mW on the slice workload (the power
check alone).

Trials at the clock stage on lp-1's placement, 4 threads each: a slew aim of 60 ps left the
builder 349 clock buffers instead of 414, and its latency fell to 334.0 to 359.2 ps
(window registers 40.4 ps, picker 53.2 ps); a tree-stage repair margin of 50 ps alone took
the window and picker registers to 77.0 and 97.8 ps with the late tree; both together gave
77.6 and 77.4 ps. ``-no_insertion_delay`` left the tree unbalanced (222.5 to 403.6 ps, the
gated registers 100 to 190 ps behind their gates) and was not taken further.

lp-2 (60 ps) came 7 to 23 ps early in the views at SS and 10 ps at FF, s55 still 21 ps early
on the falling max path, and s50 within 8.1 ps at SS and FF. lp-3 rebuilt s50 at 8 threads
with the same result to the byte of every summary. Clock-pin slew of lp-3 at TT (``make
lp-clock-slew``): flops 49.0 ps (a spare flop; layout-8 28.2 ps), gate clock pins 34.5 ps,
gate outputs 24.1 ps, the same in every mode; at SS 69.2 / 47.1 / 37.3 ps, at FF 41.4 / 28.8
/ 17.3 ps. The banks' clock pins read 108.7 ps at TT (layout-8 59.4 ps), where the macro clock
lead moved ``g_bank[0]``'s buffer three levels up; their Liberty limit is 227 ps, and sign-off
passes its clocks and electrical checks.

.. figure:: rob_slice_lp.png

   The routed low-power slice, run lp-3.

Variants on the tree
--------------------

Both built variants on lp-3's settings, at the clock stage with propagated clocks at SS
(``make lp-gate-slack``, ``make lp-grant-trial``), and on the slice workload (the power
check on each final layout):

.. list-table::
   :header-rows: 1

   * - variant
     - window enables
     - pending / spares / bank data enables
     - window registers
     - picker registers
     - slice power
   * - ready (kept)
     - 127.7 ps
     - 510.9 / 356.0 / 239.8 ps
     - 72.8 ps
     - 72.0 ps
     - 54.913 mW
   * - grant
     - 133.6 ps
     - 412.1 / 164.8 / 234.1 ps
     - 82.3 ps
     - 74.1 ps
     - 54.883 mW

The grant variant's enables keep 133.6 ps on the tree. On lp-3's tree (placement estimate)
window gate 5 is clocked at 315 ps and its registers at 394 ps, an ungated register at 377 ps,
so the gate's clock does lead its registers by a gate and a buffer (79 ps), as the plan
feared. The grant's path ends at the gate's latch, short of the next-state logic of the state
registers that the released loop's 60 ps was measured to, and it keeps the margin, so the
grant variant passes the plan's test. It saves 0.03 mW more a slice on the
slice workload (estimated 0.09 mW). The ready variant is kept: the margin it gives up is 0.05 %
of the slice's power, and it keeps the picker's grant out of the 104 gate enables, so the
release loop and its timing stay as released. The split variant was not built (``Variants and
the aim`` above).

Development sign-off
--------------------

The development build was signed off before the release run, with 8 threads for the layout
and 4 or 8 for the command.

* slice-lp-1, ``rob_slice_lp``: every check passed but ``record``, which needs a first run
  with ``--record``; slice-lp-2 with ``--record``: SIGNOFF PASS, 29 passed. Setup 41.3 ps,
  hold 14.7 ps, power 54.913 mW (goal at most 56.0 mW), 23,127 synthesized cells, die 12,602
  um2 (goal at most 12,610 um2), coverage 100.0 % of lines and 99.5 % of branches by the
  design's own bench, equivalence of both netlists with the RTL.
* top-lp-1, ``rob_top_lp`` with ``--record``: SIGNOFF FAIL, 27 passed. ``ir`` failed as in
  every top (3.9251 % on VSS at ``u_slice1``, the command's point load; pending row), and two
  checks that the review found (L1): ``frozen`` stopped because its start was the kept
  database itself, and ``levels`` read slice-lp-1's report. Setup 51.4 ps, hold 14.3 ps
  (the released top's 51.45/14.31 ps), power 263.24 mW (goal at most 267.5 mW). The top is
  now held to revision 0x02's frozen table against the base top (19 of 19 in a development
  run) and compared with the changed top's database by ``make lp-top-kept``.

The project's own checks on the development build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, every mode at SS and FF (``make lp-flat-timing``)
     - passes; ``func`` setup 26.2 ps, hold 14.8 ps at FF (release 1.3: 23.6 / 15.2 ps)
   * - flat drop, macros at 4 and 6 mW (``make lp-flat-ir``)
     - passes; 1.84 % VDD, 2.06 % VSS worst, 1.73 % at the slices' pins, 0.34 % inside
   * - engine (``make lp-engine``)
     - march 2,572 cycles clean and with stuck macros, 32 chains shifted (16,108 slice and
       4,988 top flip-flops), reset; every bad case fails
   * - revision 0x02's benches on both netlists (``make lp-change-benches``)
     - 8 of 8 on each pair
   * - scan shift and four-state (``make lp-scan-shift``, ``make lp-fourstate``)
     - pass; the four-state runs of both levels on the low-power RTL find no unknown
   * - drop-in (``make lp-drop-in``)
     - views within 6.7 ps at SS and 8.1 ps at FF; both LEFs' outline and pins equal
   * - engine clock arrivals (``make lp-clock-report``)
     - port groups +0.0 ps at every corner; the slices' registers +14.6 to +15.0 ps at SS
   * - clock-pin slew (``make lp-clock-slew``)
     - 49.0 ps at TT at the flops, 34.5 ps at the gates (limit 60 ps)
   * - hand-off views read back (``make lp-read-views``)
     - 42 of 42 once both streams were merged again without the placement blockages; 40 of
       42 before, the two misses being layer 31/0 in both streams

Figures beside the released part
--------------------------------

Released part: revision 0x02 on layout-8, run release-1.5. Low-power build: the development
runs above.

.. list-table::
   :header-rows: 1

   * - figure
     - 900 MHz part (0x02)
     - low-power build
   * - slice power: clock / sequential / logic / macro (mW)
     - 2.061 / 3.643 / 0.456 / 52.410
     - 1.066 / 0.954 / 0.483 / 52.409
   * - slice power (mW)
     - 58.57
     - 54.91
   * - engine power (mW): top's cells / FIFO macros / slices
     - 9.39 / 34.19 / 234.28
     - 9.39 / 34.19 / 219.65
   * - engine power (mW)
     - 277.86
     - 263.24
   * - window state with its tree share (mW)
     - 2.713
     - 0.113 (slot 0.057, expected 0.042, head and enable 0.007 each)
   * - slice cells: all / hold / clock / repair, SLVT
     - 25,943 / 740 / 245 / 1,577, 0.7 %
     - 26,737 / 982 / 492 / 1,854, 0.5 %
   * - slice setup / hold (sign-off, ps)
     - 33.93 / 15.58
     - 41.30 / 14.70
   * - top setup / hold (sign-off, ps)
     - 51.45 / 14.31
     - 51.45 / 14.31
   * - flat setup / hold, ``func`` (ps)
     - 23.6 / 15.2 (release 1.3)
     - 26.2 / 14.8
   * - slice view insertion, SS min / max (ps)
     - 203.3 / 354.8
     - 210.0 / 358.3
   * - flat drop, VDD / VSS
     - 1.86 % / 2.07 %
     - 1.84 % / 2.06 %

No margin falls by more than 5 ps. The slice's hold falls 0.9 ps and it gains 242 hold
cells: in the slice's SS view the registers behind the new gates arrive 8 to 13 ps later on
average than the ungated ones (362.0 to 364.3 ps against 351.7 ps), and the tree stage's
50 ps setup margin adds repair cells (1,854 against 1,577).

Run release-1.6
---------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record BUDGET_RUN=release-1.6`` from a clean checkout
of commit ``7d39212`` into an empty build folder, 17:55 to 21:20 UTC (3 h 25 min), then
``make lp-release-signoff THREADS=8`` in the same checkout. The low-power build ran in the
release stream after revision 0x02's change, and its layouts came out as in the development
build: the slice's ``5_eco.def`` is byte for byte lp-3's (``b6f815e4``), the top's is the
released changed top's (``b1c4d880``).

* ``rob_slice_lp``: SIGNOFF PASS, 29 passed; setup 41.3 ps, hold 14.7 ps, power 54.913 mW,
  die 12,602 um2, clock-pin slew 48.2 ps by the command.
* ``rob_top_lp``: SIGNOFF OPEN, 29 passed, on ``ir`` alone (3.9251 % on VSS at ``u_slice1``,
  its pending row); frozen passes against the base top, levels reads the slice's PASS;
  setup 51.4 ps, hold 14.3 ps, port skew 34.4 ps, power 263.235 mW.
* Own checks, each as in the development build: kept top and its case; drop-in (6.7 ps at SS,
  8.1 ps at FF, both LEFs equal) and its cases; clock-pin slew and its case; gate and loop
  timing on the tree (ready 127.7 / 72.8 / 72.0 ps, grant 133.6 / 82.3 / 74.1 ps) and its
  case; the engine's port registers +0.0 ps at every corner, the slices' registers +14.6 to
  +15.0 ps at SS, +7.6 to +7.8 ps at TT and +4.5 to +4.7 ps at FF, and its case; revision
  0x02's benches on both netlists of both levels and their case; scan shift; four states;
  flat timing (26.2 / 14.8 ps); flat drop (1.84 % VDD, 2.06 % VSS); engine runs; hand-off
  views 42 of 42; lockstep 10 runs and 14 mutants as listed; activity on the low-power RTL
  as before the RTL; power -3.66 mW a slice, -14.62 mW the engine.
* ``make lp-release-signoff``, both levels side by side, 21:20 to 21:41 UTC: ``rob_slice_lp``
  SIGNOFF PASS, 30 passed; ``rob_top_lp`` SIGNOFF FAIL on ``ir`` alone, 30 passed, as at every
  top.
* The released parts' figures are those of run release-1.5, every ``5_eco.def`` equal to its
  own. Their streams leave out the placement blockages: each of the six differs from the
  released recipe's stream on its own DEF on 31/0 alone (``make release-gds-compare-recipe``),
  and the ten bad streams fail as they must. Against release 1.5's own streams, kept on this
  machine, ``make release-gds-compare GDS_REFERENCE=...`` in the same checkout after the run
  gives the same result for all six.

Sign-off's mutant draws on the low-power RTL leave three survivors in the slice and four in
the top's draw of 30 (26 caught, the bar) plus one of 20 in its control draw. Two hold a
gate open (a window gate's enable stuck at 1, a data gate's test enable stuck at 1) and a
third a window gate's clear term at 1, which only widens an enable and cannot show at the
ports. One takes the gate wrapper's reset term away and one makes a spare entry load on every
push at its pointer; neither shows at the ports, and both now have a lockstep mutant that
fails (``gate_wrapper_without_reset``, ``spare_load_without_to_spare``). The rest lie in
units that the build did not change: slice 1's done flag a cycle early, as in every release;
a reset value of bit 7 of ``u_top_regs.sticky_clear``, and the reset of ``u_egress1``'s
transfer event, which by a reading of the RTL act only while the block is in reset (not
proved). Those three have no better test yet.

What was not run: the split variant (not built); the grant variant beyond its power and
tree timing; scan patterns (no pattern generator on this machine); timing through the
hand-off views at the chip; a lockstep bench of the whole engine (the lockstep bench is the
slice's, and the engine's benches run on both netlists).
