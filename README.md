# Gunnera-ROB

Gunnera-ROB is the egress packet reorder engine of a 64-core network
processor. Eight core-cluster ports deliver completions out of order, each
with a 6-bit sequence number in one of 512 order domains. Four hardened
reorder slices hold them in 8-slot windows of SRAM and release every domain's
descriptors in sequence to two egress ports, each with a 512-entry release
FIFO. Memory BIST and scan cover all 36 macros and every flip-flop. The design
is built in ASAP7 for 900 MHz at the SS corner, as a 1 GHz grade on the
same outlines and pins, as a 512-domain derivative on outlines of its own, and
as a low-power build of the 900 MHz part with its window state clock-gated.

![Routed top level](runs/rob_top_routed.png)

The picture shows the routed top of layout-8: the four hardened slices around
the central spine, completions entering west and the FIFO macros at the east
end of the spine. The change of revision 0x02 is drawn in
`runs/rob_top_eco.png` and `runs/rob_slice_eco.png` (its new nets around the
spares that it uses), the 1 GHz grade's routed levels in
`runs/rob_top_1ghz.png` and `runs/rob_slice_1ghz.png`, and the 512-domain
derivative's in `runs/rob_top_d128.png` and `runs/rob_slice_d128.png`, and
the low-power build's slice in `runs/rob_slice_lp.png`.

## Status

Release 1.6 is declared at commit `7d39212` and its records. It holds the
three parts of release 1.5 (revision 0x02 at 900 MHz, its 1 GHz grade and the
512-domain derivative), rebuilt to the byte and signed off again as before, and
adds a low-power build of the 900 MHz part: the slice's window state
clock-gated by domain, with three other slice register groups, as a drop-in
with layout-8's outlines, pins, bumps, clocks, modes, budgets and registers
(`doc/plan.rst` and `doc/integration.rst`, The low-power build). It draws
263.2 mW on the engine's workload at TT against the 900 MHz part's 277.9 mW,
and a slice 54.9 mW against 58.6 mW, within its aims of 267.5 and 56.0 mW. Its
slice is a new layout on layout-8's outline and pin file, and its top is
layout-8's top database with revision 0x02's change, kept whole. From this
release every layout stream leaves out the DEF's placement blockages, which
the reader drew on layer 31/0, outside the kit's layer map; each released
stream differs from its release 1.5 stream on that layer alone.

Release 1.6 is **not signed off**: each slice gives SIGNOFF PASS, and each top
gives SIGNOFF OPEN with every check passed but the command's static drop
check, which feeds each hardened slice's whole current into a single point
at its centre (3.9251 % on VSS at the low-power top's `u_slice1`, against
2.5 %). It stands in `signoff/pending` under each top configuration as a fault
of the command, and the project's flat drop, which solves both levels' grids
together, stands in and passes at every top. The release runs of the command
(`--release`) give SIGNOFF PASS at the low-power slice and SIGNOFF FAIL at its
top on that item alone.

Every figure of release 1.6 comes from run release-1.6: one `make signoff
THREADS=8 SIGNOFF_FLAGS=--record BUDGET_RUN=release-1.6` from a clean
checkout of commit `7d39212` into an empty build folder, started at 17:55
UTC and ended at 21:20 UTC (3 h 25 min), within one session and not split, in
two streams side by side (one with the base layout-8, revision 0x02's change
and then the low-power build, the other with the derivative and then the 1 GHz
grade), and in the same checkout after it, `make lp-release-signoff THREADS=8`
(21:20 to 21:41 UTC, both levels side by side). Every released `5_eco.def` equals run release-1.5's, byte
for byte, and the low-power slice's equals its development build's
(`b6f815e4`; the top's is the changed top's, `b1c4d880`). The commits after `7d39212` change only documents, records,
the wording of the low-power top's pending row, two hand mutants of the
lockstep bench and the tool script that applies them. CI (`.ci/run` with an
empty HOME) passed 25 of 25 steps on clean clones of `7d39212` (31 min 19 s
with 4 threads beside the release run) and `f87f84e` (19 min 56 s).

| Part of release 1.6 | rob_slice | rob_top | Release bars |
|---|---|---|---|
| 900 MHz, layout-8 with the metal change (revision 0x02) | SIGNOFF PASS (rob_slice_eco, 29 passed; base rob_slice 28) | SIGNOFF OPEN (rob_top_eco, 29 passed; base rob_top 28; ir alone) | slice PASS, top FAIL on ir (run release-1.3, the same DEFs) |
| 1 GHz grade | SIGNOFF PASS (rob_slice_1ghz, 29 passed) | SIGNOFF OPEN (rob_top_1ghz, 29 passed; ir alone) | slice PASS, top FAIL on ir (run release-1.4, the same DEFs) |
| 512-domain derivative | SIGNOFF PASS (rob_slice_d128, 28 passed) | SIGNOFF OPEN (rob_top_d128, 28 passed; ir alone) | slice PASS, top FAIL on ir alone (run release-1.5, the same DEFs) |
| Low-power build of the 900 MHz part | SIGNOFF PASS (rob_slice_lp, 29 passed) | SIGNOFF OPEN (rob_top_lp, 29 passed; ir alone) | slice PASS (30 passed), top FAIL on ir alone (30 passed) |

### The low-power build, run release-1.6

| Target | Requirement | Low-power build (run release-1.6) | 900 MHz part, revision 0x02 (run release-1.5) |
|---|---|---|---|
| Power at TT, workload | slice at most 56.0 mW, engine at most 267.5 mW | slice 54.91 mW (clock 1.07, flops 0.95, logic 0.48, macros 52.41); engine 263.24 mW | 58.57 mW (2.06, 3.64, 0.46, 52.41); 277.86 mW |
| Function | locked benches and revision 0x02's benches pass on the gated RTL and both netlists; lockstep with the released slice, failing on each enable term's mutant | locked benches at both levels on RTL and both netlists; revision 0x02's benches on both netlists of both levels (`make lp-change-benches`); 10 lockstep runs pass, 14 hand mutants behave as listed (`make lp-lockstep-cases`), and two more added after the run from sign-off's surviving draws fail as they must (development build) | |
| Window gates | one a domain, enable a superset of every update, no port, check or conflict term; grant only on a ready domain, asserted every cycle | ready variant: ready, a completion pending, a register write, the clear; the grant variant built to the tree and its power (54.883 mW), not kept (`runs/lp.rst`) | no gates |
| Timing on the tree | 50 ps on gate enables and every `u_picker` and `u_window` register at the clock stage, SS | enables 127.7 ps, window registers 72.8 ps, picker 72.0 ps (grant variant 133.6, 82.3, 74.1 ps) | window 53.7, picker 75.3 ps |
| Drop-in | layout-8's outline, pins, macro places, grid; views' insertion within 10 ps at SS and FF; port registers within the port skew | LEFs' outline and pins equal; insertion within 6.7 ps (SS) and 8.1 ps (FF); port registers +0.0 ps at every corner; top database kept | |
| Core clock, each level | setup and hold at SS and FF in every mode | slice +41.3 / +14.7 ps; top +51.4 / +14.3 ps | slice 33.9, 15.6; top 51.4, 14.3 |
| Core clock, flat | the same across both levels | every mode passes; `func` setup +26.2 ps (SS), hold +14.8 ps (FF) | 23.6, 15.2 |
| Clock-pin slew | measured at every corner and mode, gates included; 60 ps at TT | flops 49.0 ps, gate clock pins 34.5 ps at TT (every mode) | 28.2 ps |
| Cells | under 46,000 (slice); SLVT <= 28 % | 26,737 placed; 982 hold, 492 clock, 1,854 repair; SLVT 0.5 % | 25,943; 740, 245, 1,577; 0.7 % |
| Static IR drop | 3 % per rail; 2.5 % top, 0.5 % slice | flat 1.84 % VDD, 2.06 % VSS; slices' pins 1.73 %; inside a slice 0.34 % | 1.86 %, 2.07 %; 0.40 % |
| Whole engine | march within 4,000 cycles, every chain shifts, reset known | 2,572 cycles, 32 chains, reset passes | the same |
| Hand-off | every view read by its consumer | 42 of 42 items pass (`make lp-read-views`) | |
| Released streams | the placement blockages left out, each stream differing from release 1.5's on 31/0 alone | all six differ on 31/0 alone, against the released recipe on the same DEF in the run and against release 1.5's own files after it (`make release-gds-compare`) | |

The low-power build's open items: the top's drop check of the command (its
pending row `rob_top_lp:ir:drop/*`, 3.9251 % on VSS at `u_slice1` with the
slice's whole current at one point), for which the flat drop stands in and
passes; in the flat engine the slices' own registers arrive about 15 ps later
at SS (8 ps at TT, 4.5 ps at FF), which moves the port budgets' reference from
505.2 to 515.0 ps at SS while the views' insertion delay and the port
registers hold (review finding L3); the banks' clock pins read 108.7 ps of slew
at TT (59.4 ps in layout-8) where the macro clock lead moved a buffer three
levels up, under their Liberty limit of 227 ps and passed by sign-off's checks;
sign-off's mutant draws leave survivors (three in the slice, five in the top's
two draws), of which three only hold a gate open, two now have lockstep
mutants that fail, and three in units that the build did not change have no
better test yet; the grant variant, which saves 0.03 mW more a slice, was built
and not kept; and no scan patterns. The record is `runs/lp.rst`, the review
`doc/design_review.rst` (W1 to W3, L1 to L5).

### Release 1.5

Release 1.5 is declared at commit `094afa6` and its records. It holds three
parts of revision 0x02 of the engine (`doc/interface.rst`, Revisions): the
900 MHz part and the 1 GHz grade of release 1.4, rebuilt to the byte and
signed off again as before, and the 512-domain derivative, closed on its
frozen outlines (slice 163.080 x 81.540 um, top 340.632 x 226.260 um) with
both outline goals met. The derivative is a block of its own, not a drop-in
(`doc/integration.rst`, The 512-domain derivative). Its closure kept its RTL
and outlines, kept the slice's pins in a pin file, and changed the top's
route and ECO stages to pick the port budgets' reference register on their
own parasitics, which took the top's worst hold from 7.9 to 13.4 ps; a
further VSS bump column and a clock lead of the completion capture registers
were tried and not kept (`runs/d128.rst`, Closure).

Release 1.5 is **not signed off**: each slice gives SIGNOFF PASS, and each top
gives SIGNOFF OPEN with every check passed but the command's static drop
check, which feeds each hardened slice's whole current into a single point
at its centre (3.5599 % on VSS at the derivative's `u_slice0`, against
2.5 %, tried again). It stands in `signoff/pending` under each top
configuration as a fault of the command, and the project's flat drop, which
solves both levels' grids together, stands in and passes at every top. The
release run of the command (`--release`) gives SIGNOFF PASS at the
derivative's slice and SIGNOFF FAIL at its top on that item alone.

Every figure of release 1.5 comes from run release-1.5: one `make signoff
THREADS=8 SIGNOFF_FLAGS=--record BUDGET_RUN=release-1.5` from a clean
checkout of commit `094afa6` into an empty build folder, started at 12:20
UTC and ended at 15:37 UTC (3 h 17 min), within one session and not split,
in two streams side by side (one with the base layout-8 and revision 0x02's
change, the other with the derivative and then the 1 GHz grade), and in the
same checkout after the derivative's sign-off, `make d128-release-signoff
THREADS=4` (14:11 to 15:17 UTC). Every released `5_eco.def` equals run
release-1.4's, byte for byte, and both derivative DEFs equal its closure's
development build (slice `2c8aa3c8`, equal to run d128-1's; top `82b31fde`).
The commits after `094afa6` change only documents, records and pictures. CI
(`.ci/run` with an empty HOME) passed 22 of 22 steps on clean clones of
`f240d98` (19 min 29 s) and `19873c1` (18 min 6 s); the commits after
`19873c1` change documents alone.

| Part of release 1.5 | rob_slice | rob_top | Release bars |
|---|---|---|---|
| 900 MHz, layout-8 with the metal change (revision 0x02) | SIGNOFF PASS (rob_slice_eco, 29 passed; base rob_slice 28) | SIGNOFF OPEN (rob_top_eco, 29 passed; base rob_top 28; ir alone) | slice PASS, top FAIL on ir (run release-1.3, the same DEFs) |
| 1 GHz grade | SIGNOFF PASS (rob_slice_1ghz, 29 passed) | SIGNOFF OPEN (rob_top_1ghz, 29 passed; ir alone) | slice PASS, top FAIL on ir (run release-1.4, the same DEFs) |
| 512-domain derivative | SIGNOFF PASS (rob_slice_d128, 28 passed) | SIGNOFF OPEN (rob_top_d128, 28 passed; ir alone) | slice PASS (29 passed), top FAIL on ir alone (29 passed) |

In run release-1.5 the base layout-8, revision 0x02's change and the 1 GHz
grade gave the figures of run release-1.4: setup and hold at the slices
33.96/15.58 ps (base), 33.93/15.58 ps (0x02) and 31.42/11.26 ps (grade), at
the tops 51.21/14.32 ps, 51.45/14.31 ps and 10.11/3.87 ps, power 278.0,
277.9 and 309.2 mW, and the tops' drop check 4.1843, 4.1841 and 4.6539 % on
VSS at `u_slice1`.

### Release 1.4 and the derivative's first pass

Release 1.4 is declared at commit `545cb0c` and its records. It holds two
parts of revision 0x02 of the engine (`doc/interface.rst`, Revisions): the
900 MHz part of release 1.3, and a 1 GHz grade of the same revision for the
chip's faster bin. The 900 MHz part is layout-8 with the metal-only change of
release 1.3, rebuilt to the byte and signed off as before. The 1 GHz grade is
a layout of its own at both levels (`make grade-slice`, `make grade-top`, in
`build/1ghz`), timed with `core_clk` at 1.000 ns, on layout-8's outlines, pins
and pin order, with the same ports, registers, function and cycle behaviour,
so it is a drop-in for the chip's floorplan, software and performance model.
Its RTL is revision 0x02's: no unit needed a change for 1 GHz, and
`grade/rtl` holds the two units that carry the change, written out. Synthesis
for 1000 ps, LVT flip-flops and LVT clock trees closed every class of layout-8's
failing paths (`doc/plan.rst`, The 1 GHz grade, and `runs/grade.rst`). Its chip
clock insertion delays are lower than the 900 MHz part's, so the chip's tree
is balanced to the grade's for the 1 GHz bin (`doc/integration.rst`). Both
parts read `ID` 0x524F_4202.

Release 1.4 is **not signed off**: each slice gives SIGNOFF PASS, and each top
gives SIGNOFF OPEN with every check passed but one. That one is, as in every
release, the sign-off command's static drop check, which feeds each hardened
slice's whole current into a single point at its centre (at the grade's top
4.6539 % on VSS at `u_slice1` and 2.5764 % on VDD at `u_slice2` against 2.5 %,
tried again; 4.1843 % on VSS at the 900 MHz top).
It stands in `signoff/pending` under each top configuration as a fault of
the command, and the project's own flat drop (`make flat-ir`, `make
eco-flat-ir`, and for the grade `make grade-own-checks`), which solves both
levels' grids together, stands in and passes. The release run of the command
(`--release`) gives SIGNOFF PASS at each slice and SIGNOFF FAIL at each top,
on that open item alone (the 900 MHz part's in run release-1.3 on the same
DEFs, the grade's in run release-1.4).

Every figure of the 1 GHz grade below comes from run release-1.4, one `make
signoff` from a clean checkout of commit `545cb0c` into an empty build folder,
which rebuilt layout-8 and the change of release 1.3 to the byte (every
`5_eco.def` equal to run release-1.3's), signed them off as before, and then
built the grade and signed it off whole. The grade's layouts equal those of
its development run grade-3, byte for byte, on which the plan's figures were
taken. The commits after it up to the derivative's changed only documents,
records, the generated maps and the wording of the grade's pending row. The
derivative's commits gave the flow scripts settings whose defaults are the
released values, and a clean build of commit `348fe56` rebuilt layout-8, the
change of release 1.3 and the grade with all six `5_eco.def` equal to run
release-1.4's (`runs/d128.rst`).

The 512-domain derivative (`doc/plan.rst`, The 512-domain derivative) is
revision 0x02 with `DOMAINS` at 128 in each slice, so that all 512 order
domains are implemented, with the same ports (but 36 scan pin pairs),
registers, `ID` and cycle behaviour at 900 MHz, on outlines of its own. Its
first full pass, run d128-1, was made in the development build with 8
threads: both levels laid out from the inputs of commit `71d10cb` and signed
off (runs slice-d128-2 and top-d128-3) from the inputs of commit `f714e98`,
the slice with SIGNOFF PASS and the top with SIGNOFF OPEN on the command's
drop check alone. Its RTL and outlines were frozen there, and its closure
and release are those of release 1.5 above.

| Release | Commit of its figures | Layout | rob_slice | rob_top | Release bars |
|---|---|---|---|---|---|
| 1.0 | `5cad25b` | layout-6 | SIGNOFF PASS | SIGNOFF OPEN (ir, a fault of the command) | slice PASS, top FAIL on ir |
| 1.1 | `d0e3ff6` | layout-7 (slice as layout-6) | SIGNOFF PASS | SIGNOFF OPEN (ir, a fault of the command) | slice PASS, top FAIL on ir |
| 1.2 | `43da5c4` | layout-8 | SIGNOFF PASS | SIGNOFF OPEN (ir, a fault of the command) | slice PASS, top FAIL on ir |
| 1.3 (revision 0x02) | `2e3141e` | layout-8 base layers, metal change | SIGNOFF PASS (rob_slice_eco) | SIGNOFF OPEN (rob_top_eco; ir, a fault of the command) | slice PASS, top FAIL on ir |
| 1.4 (revision 0x02, 900 MHz and 1 GHz) | `545cb0c` | layout-8 with the metal change, and the grade's own layout | SIGNOFF PASS (rob_slice_eco, rob_slice_1ghz) | SIGNOFF OPEN (rob_top_eco, rob_top_1ghz; ir, a fault of the command) | slices PASS, tops FAIL on ir |
| 1.5 (revision 0x02: 900 MHz, 1 GHz and 512 domains) | `094afa6` | layout-8 with the metal change, the grade's own layout, and the derivative's own outlines | SIGNOFF PASS (rob_slice_eco, rob_slice_1ghz, rob_slice_d128) | SIGNOFF OPEN (rob_top_eco, rob_top_1ghz, rob_top_d128; ir, a fault of the command) | slices PASS, tops FAIL on ir |
| 1.6 (revision 0x02: 900 MHz, 1 GHz, 512 domains and the low-power build) | `7d39212` | as 1.5, and the low-power slice on layout-8's outline with layout-8's top kept | SIGNOFF PASS (rob_slice_eco, rob_slice_1ghz, rob_slice_d128, rob_slice_lp; the low-power slice 54.9 mW against 58.6 mW) | SIGNOFF OPEN (rob_top_eco, rob_top_1ghz, rob_top_d128, rob_top_lp; ir, a fault of the command; the low-power engine 263.2 mW against 277.9 mW) | slices PASS, tops FAIL on ir (the low-power build's in run release-1.6) |

In run release-1.4 the base layout-8 and the change were signed off again as
in run release-1.3: rob_slice SIGNOFF PASS (28 passed), rob_top SIGNOFF OPEN
on ir alone (28 passed), rob_slice_eco SIGNOFF PASS (29 passed), rob_top_eco
SIGNOFF OPEN on ir alone (29 passed), with the same figures.

### The 1 GHz grade beside the 900 MHz part

| Target | Requirement | 1 GHz grade (run release-1.4) | 900 MHz part, revision 0x02 |
|---|---|---|---|
| Drop-in | outlines, pins, pin order and ports of layout-8 | frozen check passes at both levels against layout-8's DEFs; LEF abstracts identical to layout-8's, byte for byte | layout-8 |
| Function | locked benches with the change's patches and benches, and the grade's own bench, pass on the grade's RTL | every run passes; the grade's bench covers each hazard of the grade in each slice, and its eight hand mutants are caught (`make grade-bench-cases`) | the same RTL |
| Equivalence | each layout equal to its RTL's synthesis | PASS at both levels | PASS |
| Core clock, each level | setup and hold at SS and FF in every mode at 1.000 ns | slice setup +31.4 ps, hold +11.3 ps; top +10.1 ps, +3.9 ps | at 1.111 ns: slice 33.9, 15.6; top 51.4, 14.3 |
| Core clock, flat | the same across both levels | every mode passes; worst setup +9.7 ps (`bist`, SS), hold +6.6 ps (`shift`, FF), both on `eg0_ready` | 23.6, 15.2 |
| Goals | egress >= 1,980 per 1,000 cycles, one release per cycle per slice, one busy domain no slower than the 900 MHz RTL, latency 12, march <= 4,000 cycles | 2,000; 1,000; 1,000 (900 MHz RTL 1,000); 12 cycles; 2,572 cycles | 2,000; 1,000; 1,000; 12; 2,572 |
| Cells | under 46,000 (slice) and 30,000 (top); SLVT <= 28 % | 26,244 and 27,185 placed; SLVT 1.1 % and 4.5 % of each level's placed cells, 1.80 % of the engine's cells | 25,943 and 25,750; SLVT 1.18 % of the engine's cells |
| Hold cells | reported | slice 1,816, top 2,224 | 740, 1,208 |
| Slice utilization | reported, on the released outline | 56.8 % of the core | 56.4 % |
| Power at TT, workload | reported, macros scaled to 1 GHz | 309.2 mW; a slice 65.1 mW | 277.9 mW; a slice 58.6 mW |
| Static IR drop | 3 % per rail; 2.5 % top, 0.5 % slice | flat 2.09 % VDD, 2.29 % VSS; top grid at most 2.09 %; inside a slice at most 0.44 % | 1.85 %, 2.07 %; 0.40 % |
| Whole engine | march within 4,000 cycles, every chain shifts, reset known | 2,572 cycles, 32 chains, reset passes (`make engine` on the grade's netlists) | 2,572 cycles |
| Clock insertion | reported for the chip's tree | mean arrival 402.9, 299.2, 239.4 ps (SS, TT, FF) | 505.2, 357.4, 271.7 ps |
| Spares | release 1.2's plan: at least 1 % of placed cells and 16 flops a level, 25 um | slice 28 clusters, 392 spares, 1.49 %, worst 21.8 um; top 54 clusters, 756 spares, 2.78 %, worst 22.4 um (`doc/spares_1ghz.rst`) | layout-8's |
| Coverage and mutants | sign-off bars | slice lines 100 %, branches 99.5 %, mutants 30 of 30, control 19 of 20; top lines 100 %, branches 99.7 %, mutants 29 of 30 and control 19 of 20 (one more of each proved equivalent); survivors 97, 2 and 106 as in release 1.3 | the same |
| DRC | no class beyond a stock block's | 0 judged markers in the sign-off draw of each level (slice 36 of 128 windows, top 157 of 782) | 0 |

### The 512-domain derivative, run release-1.5

| Target | Requirement | Derivative (run release-1.5) | Released 900 MHz part, revision 0x02 |
|---|---|---|---|
| Released parts | rebuilt to the byte by the changed flow scripts | all six `5_eco.def` (layout-8, the change, the grade) equal to run release-1.4's in run release-1.5 | |
| Function | locked benches with revision 0x02's patches and the derivative's one patch pass; its own bench covers local indices 104 to 127, fairness over 128 busy domains, the wrap from 127 to 0, no `UNIMPL_COUNT` | 28 locked runs pass (`make d128-locked-bench`); 5 own tests pass in every slice and 4 of them fail on the released RTL (`make d128-bench`); 12 hand mutants caught (`make d128-bench-cases`) | |
| Equivalence | each layout equal to its RTL's synthesis | PASS at both levels | PASS |
| Core clock, each level | setup and hold at SS and FF in every mode | slice setup +49.4 ps, hold +15.6 ps; top +52.4 ps (`eg0_ready`, SS), +13.4 ps (a scan hop, FF); run d128-1: top 61.8 and 7.9 ps | slice 33.9, 15.6; top 51.4, 14.3 |
| Core clock, flat | the same across both levels | every mode passes; worst setup +41.7 ps (SS), hold +15.1 ps (FF) | 23.6, 15.2 |
| Placed slice | at least 50 ps at SS with scan flops, clock gates, derates and uncertainty, the pick loop first | 52.9 ps (event counter); pick loop 61.9 ps at placement, 60 ps flat after routing; no restructure needed | layout-8: 54.7 ps, pick loop 60.6 ps |
| Goals | slice >= 990 releases per 1,000 cycles; egress >= 1,980; latency <= 14; march <= 4,000 cycles; outlines at most 13,300 and 77,100 um2 | 1,000; 2,000; 12; 2,572; 13,298 and 77,071 um2 | the same |
| Outlines | slice 2:1 at about 54 %, top 3:2 with slices 2x2, channels at most 12 um | slice 163.080 x 81.540 um, 54.3 % at the start, 2.000:1; top 340.632 x 226.260 um, 1.505:1, channel 10.152 um; frozen, pins of both levels kept in pin files | 158.76 x 79.38, 331.99 x 224.10 um |
| Cells | under 46,000 (slice) and 30,000 (top); SLVT <= 28 % | 30,336 and 25,758 placed; SLVT 0.4 % and 1.8 % of each level's placed cells, 0.68 % of the engine's | 25,943 and 25,750; 0.7 % and 3.2 % |
| Hold and repair cells | reported | slice 607 hold, 2,010 repair; top 1,134 hold (632 of them completion capture delay cells), 3,808 repair | slice 740, 1,577; top 1,208, 3,894 |
| Scan | every flop scanned, at most 700 a chain | slice 7 chains of 630 or 631 (4,412 flops), top 36 chains, longest 699; all 36 shift through both netlists; no patterns generated | 6 and 32 chains |
| Static IR drop | 3 % per rail; 2.5 % top, 0.5 % slice | flat 1.78 % VDD, 2.48 % VSS; top grid at the slices' pins at most 2.18 %; inside a slice at most 0.46 % | 1.85 %, 2.07 %; 0.40 % |
| Power at TT, workload | reported | 280.4 mW; a slice 59.2 mW | 277.9 mW; a slice 58.6 mW |
| Whole engine | march within 4,000 cycles, every chain shifts, reset known | 2,572 cycles clean and with stuck macros, 36 chains (17,648 slice and 4,989 top flops), reset passes (`make engine` on the derivative's netlists) | 2,572 cycles, 32 chains |
| Clock insertion | reported for the chip's tree | mean arrival 549.5, 388.7 and 295.3 ps (SS, TT, FF) | 505.2, 357.4, 271.7 ps |
| Spares | release 1.2's plan | slice 29 clusters, 1.34 %, worst 21.6 um; top 55 clusters, 2.99 %, worst 22.2 um (`doc/spares_d128.rst`) | 28 and 54 clusters |
| Coverage and mutants | sign-off bars | slice lines 99.5 %, branches 99.0 %, mutants 30 of 30, control 19 of 20; top 99.7 %, 99.5 %, 29 of 30, 19 of 20 | slice 100 %, 99.5 % |
| DRC | no class beyond a stock block's | 0 judged markers at both levels | 0 |
| Hand-off | every view read by its consumer | 42 of 42 items pass (`make d128-read-views`), 12 bad cases fail as they must | |

The derivative's open items: the top's drop check of the command (its
pending row `rob_top_d128:ir:drop/*`, 3.56 % on VSS at `u_slice0` with the
slice's whole current at one point, the same when tried again at closure),
for which the flat drop stands in and passes; the released bump rule's edge
distances, which the wider die cannot keep and whose pitches allow no added
column (the worst VSS point, 2.48 % against 3 %, lies at the east edge,
review findings R4 and C1); the completion capture registers without a clock
lead, since either level of lead cost the egress ready inputs their hold
margin (R8); the 34 flip-flops a slice of the unimplemented-domain counter,
which cannot count at 128 domains (R9); a slice netlist that adds or removes
a port, which must take new pins through the pin placer before the slice's
pin file can hold it (C8); and no scan patterns. The record is
`runs/d128.rst` (Closure), the review `doc/design_review.rst` (D1 to D7, R1
to R9, C1 to C10).

### The metal-only change of revision 0x02 (release 1.3)

Revision 0x02 is a change of metal alone on the base layers of layout-8
(release 1.2), made on the spare cells with the scripted ECO stage and signed
off whole. It makes each `PARITY_COUNT[i]` hold at 0xFFFF instead of
wrapping, gives each slice's `STICKY` register bit 4 `CONFLICT`, set by every
bank conflict, and reads `ID` 0x524F_4202. The change files
(`eco/rob_top.eco`, `eco/rob_slice.eco`) use 22 spares in six clusters of the
top and 8 in one cluster of the slice, which serves all four instances.
Cells, pins, pin order, outline, clock tree and every shape from V3 up are as
released (the frozen check, each count named). The record is
`runs/eco_change.rst`; the review of the change is in `doc/design_review.rst`
(M1 to M5, F1, O1). The 900 MHz part's RTL and constraints are those of
release 1.2, and its flow scripts, since given the grade's settings as
options, rebuild its layouts to the byte. The change's RTL, model and bench
changes are patches in `eco/` applied to a copy, and the locked testbench is
unchanged. The figures
of this table come from run release-1.3 (commit `2e3141e`), and run
release-1.4 repeated them on the same DEFs.

| Target | Requirement | Revision 0x02 (run release-1.3) | Base, layout-8 |
|---|---|---|---|
| Change made in metal | base layers, placement, pins, pin order, outline, ports and clock tree kept; V3 and above held | frozen check passes at both levels; cells added, removed, resized, moved: slice 0, 0, 0, 0, top 5 (the spare ties connected for the first time), 0, 0, 0; nets rerouted 17 and 55, each named (`make eco-nets`); LEF abstracts identical | |
| Equivalence | changed layouts equal to the patched RTL's synthesis | PASS at both levels (sign-off equiv, 6 of 6 each) | |
| Function | the change's benches pass on the patched RTL and fail on the released one; released benches fail only where 0x02 differs | 5 runs pass and 5 fail as they must (`make eco-bench`); released benches fail only on `ID` and `STICKY` bit 4 (`runs/eco_change.rst`) | |
| Core clock, each level | setup and hold at SS and FF in every mode, no margin more than 5 ps below release 1.2's or under 10 ps | slice setup +33.9 ps, hold +15.6 ps; top +51.4 ps, +14.3 ps | slice 34.0, 15.6; top 51.2, 14.3 |
| Core clock, flat | the same across both changed levels | every mode passes; worst setup +23.6 ps (SS), hold +15.2 ps (FF) | 23.6, 15.2 |
| Changed paths | slack read at SS and FF in every mode | gate enables at least 85.1 ps setup, 99.7 ps hold; new flop 121.1 / 50.3 ps; read data of bit 4 350.7 / 51.3 ps (`make eco-changed-paths`) | enables 555.4 ps setup before |
| Spares | every spare not named in the change files free; named ones used as named | check passes at both levels; free slice 412 of 420, top 788 of 810 (`make eco-check-spares`, map in `doc/spares_eco.rst`) | slice 420, top 810 |
| Whole engine | march within 4,000 cycles, every chain shifts, reset known | 2,572 cycles; 32 chains; reset passes with the 4 new flops and the 128 counter registers watched (`make eco-engine`) | 2,572 cycles |
| Static IR drop | 3% per rail; 2.5% top, 0.5% slice | flat 1.85% VDD, 2.07% VSS; top grid 1.75% at the slices' pins; inside a slice 0.40% (`make eco-flat-ir`) | 1.86% VDD, 2.07% VSS |
| Power at TT, workload | before and after | 277.9 mW, of which 268.5 mW in macros and slices and 9.4 mW in the top's own cells; a slice 58.57 mW | 278.0, 268.5, 9.5 mW; a slice 58.57 mW |
| Coverage and mutants | sign-off bars on the changed RTL | slice lines 100 %, branches 99.5 %, mutants 30 of 30, control 19 of 20; top lines 100 %, branches 99.7 %, mutants 29 of 30 and control 19 of 20 (one more of each proved equivalent); survivors as in release 1.2 | |
| DRC | no class beyond a stock block's | 0 judged markers in the sign-off draw of each changed level (slice 36 of 128 windows, top 157 of 782) | 0 in layout-8's draws (slice 51 of 128, top 199 of 782, runs/drc_draws.rst) |
| Slice and top size, outline, scan | unchanged by a metal change | 25,943 and 25,750 placed cells, outlines 158.76 x 79.38 and 331.99 x 224.10 um, chains as released | the same |

Open items and their figures stand in `signoff/pending`. The records of the
runs are in `runs/` (`runs/grade.rst` for the grade of release 1.4,
`runs/eco_change.rst` for release 1.3,
`runs/spares.rst` and `runs/eco_rehearsal.rst` for release 1.2,
`runs/cells.rst` for releases 1.1 and 1.2, `runs/closure.rst` for release
1.0, `runs/signoff.rst` for every sign-off run), and the design review with
the test that covers each finding is in `doc/design_review.rst`.

Known weaknesses, each written down where it is measured: the SRAM views are
typical-only, so every figure through a macro is an estimate; the DRC deck
checks sampled windows only; the flow's figures move with small changes of
its inputs (`runs/spares.rst`), which a metal-only change avoids by not
rebuilding; a change file names cells, pins and taps of one layout and is
valid for that layout alone, for which equivalence, the scan shift and the
spare check are the evidence; the counter clear of a slice loses the
`DUPLICATE`, `STALE` and `UNIMPLEMENTED` sticky bit of an event in the
cycle before, on an otherwise idle slice, in both revisions (review finding
M3, stated in the interface document, not changed by revision 0x02); no
pattern generator is on this machine, so no scan patterns are generated for
revision 0x02 or the derivative (those of revision 0x01 do not apply to
0x02), and the scan maps with the chains' shift through the netlists stand
in; up to release 1.5 the layout streams of layout-8, revision 0x02 and the
grade carried the DEF's placement blockages on layer 31/0, which the kit's
layer map does not name (from release 1.6 every stream leaves them out,
`doc/handoff.rst`);
under live traffic the patched released benches bound `CONFLICT` between two
counter reads, while the change's own benches check its edges exactly; the
changed top's spares leave one row position 55 um from a complete cluster
(reported, not judged on a changed layout); the spare check of a changed
layout checks a spare input's exact net only where the change file names an
output pin, and otherwise that it has left its tie (equivalence proves the
connections); the slice's control mutants
leave one survivor of 20 (the march clock gate held open) and the top's
draws two (slice 1's done flag raised a cycle early, and a bank's capture
gate held open), none of which changes what the ports show
(`runs/mutants.rst`), while the top's mutants 8 and 96 are proved
equivalent; and the slice constraints' budget derivation assumes a top
register beside each slice pin, which the layout does not keep
(`doc/budgets.rst`), though flat timing passes every group.

The 1 GHz grade adds its own weaknesses, each in `runs/grade.rst` or
`doc/design_review.rst` (The 1 GHz grade): its egress ready inputs are the
closest pair of setup at SS and hold at FF (9.7 and 6.6 ps flat, 3.9 ps of
hold at the top alone), because the 278 ps inside the block leave little
beyond the derates on the clock tree, and the top's hold repair leaves some of
those ends to sign-off (review finding G3); its clock insertion delays are
about 100 ps lower than the 900 MHz part's, so the chip's tree must be
balanced to the grade's for its bin (G1); its LVT flip-flops more than double
the hold cells of each level; its completion capture registers are not led
ahead of the mean arrival, since one level of lead would leave the port
register window; the grade's bench measures a busy slice at 809 releases per
1,000 cycles under its random traffic, a traffic figure beside the locked
slice bench's 1,000 at full load; and two hand mutants of the output queue
(seven or six credits) give the same port behaviour and are not caught (G7).

## Documents

- `doc/plan.rst`: the specification's plan, with floorplan, clocking and the
  derived sizes and margins.
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from.
- `doc/design_review.rst`: review findings, fixes and covering tests.
- `doc/models.rst`: the protocol models.
- `doc/integration.rst`: notes for chip integration.
- `doc/scan.rst`, `doc/bist.rst`, `doc/spares.rst` and `doc/spares_eco.rst`:
  the scan pin map, the BIST map, and the spare maps of the released and the
  changed layouts.
- `doc/eco.rst`: the metal-only ECO stage, its change files and layers.
- `doc/budgets.rst`: the slice's partition budgets and the flat slack at
  each port group.
- `doc/handoff.rst`: the hand-off views, their make targets and layout run.
- `doc/spares_1ghz.rst`: the spare map of the 1 GHz grade.
- `runs/grade.rst`: the 1 GHz grade's baseline, layout runs and sign-off.
- `doc/scan_d128.rst` and `doc/spares_d128.rst`: the scan pin map and spare
  map of the 512-domain derivative.
- `runs/d128.rst`: the derivative's first full pass and its closure in run
  release-1.5.
- `runs/lp.rst`: the low-power build's power breakdown, activity, variants,
  layouts and sign-off.

## Building and testing

The test command, which continuous integration runs, is

    scripts/ci.sh

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, the revision 0x02 benches on the patched and on the
released RTL (`make eco-bench`) with the lock, design, bench and coverage
checks of both change configurations, the 1 GHz grade's own bench on its RTL
and on the 900 MHz RTL (`make grade-bench`) with the lock, design and bench
checks of both grade configurations, the 512-domain derivative's own bench on its
RTL and on the released RTL (`make d128-bench`) with the lock, design and bench
checks of both derivative configurations, the low-power build's lockstep runs
against the released slice (`make lp-lockstep`) with the lock, design and bench
checks of both low-power configurations, synthesis and the flow through global placement of
the slice with an equivalence proof, the early constraint check of both
levels, and the project's own spare check of the placed slice, floorplan
(with the memory read-path rule), GDS merge, outline, threshold and reset
checks, each with a bad input that must fail. The last line counts the steps
that passed and failed.

`make handoff` builds both levels to GDS and writes the hand-off views
(`doc/handoff.rst`). `make signoff` rebuilds everything, runs the sign-off of
each level and then the project's own checks: scan shift, the clock report
at three corners, flat timing and the flat budgets, the flat static drop
(`make flat-ir`), the floorplan and read-path checks, outline, threshold
share, the spare check (`make check-spares`, `make spare-cases`), and the
whole-engine netlist runs (march, scan shift and four-state reset on the final
netlists, `make engine`), each with its bad case. Beside them it makes the
metal-only change of revision 0x02 on the released databases and signs it off
(`make change-signoff`): the change's benches, the ECO stage, GDS and views of
both levels, the stage's scan shift and bad change files, the spare check of
the changed layouts with its bad cases and map, the whole sign-off of both
change configurations, the frozen counts named (`make eco-nets`), flat
timing, the slack of every changed path, the flat drop, the engine runs and
the hand-off views of the changed levels, and at the end the power before
and after (`make eco-power`). The targets are listed in `doc/eco.rst`.
In a second stream beside these, so that at most two sign-off runs share the
memory, it builds the 512-domain derivative and then the 1 GHz grade (below).
It builds the 1 GHz grade of both levels in `build/1ghz` and signs it off
whole (`make grade-signoff`, in `grade/grade.mk`): the grade's hand-off views
(`make grade-handoff`), the sign-off of both grade configurations, the same
project checks on the grade's layouts, the budget of each path class of the
plan (`make grade-path-budget`), the grade's bench and its hand mutants
(`make grade-bench`, `make grade-bench-cases`), and the power and cells of
the grade beside the 900 MHz part (`make grade-power`, `make grade-cells`).
`make grade-baseline` times revision 0x02 on layout-8 under the grade's
constraints and classes the failing paths. It builds the 512-domain
derivative in `build/d128` and signs it off whole (`make d128-signoff`, in
`d128/d128.mk`): both levels with the derivative's outline, pin files, bump
file and closure settings, the sign-off of both derivative configurations, the same
project checks on its layouts, the reading of its hand-off views with their
bad cases (below), its floorplan check with two bad cases (`make
d128-check-cases`), the budget of each path class (`make d128-path-budget`),
and its bench and hand mutants (`make d128-bench`, `make d128-bench-cases`).
`make d128-pin-file` places the derivative's top pins under the released side
rules, and `make d128-docs` writes its spare and scan maps into `doc/`.
`make d128-slice-pin-file` writes the slice's pin file from the routed slice,
and `make d128-release-signoff` runs the release bars of both derivative
levels after `make d128-signoff`.
`make d128-read-views` reads each of the derivative's hand-off views once with
the tool that takes it at integration (the timer, the placer, KLayout) and
compares the netlists with the ones sign-off read. `D128_VIEWS` points it at
another hand-off folder, and `make d128-read-views-cases` runs it on twelve bad
copies of the views, each of which it must fail.
After the change, in the same stream, it builds the low-power build in
`build/lp` and signs it off whole (`make lp-signoff`, in `lp/lp.mk`): the gated
slice on layout-8's outline and pins, the kept top with the new slice's stream
and views, the hand-off views, the sign-off of both low-power configurations,
and its own checks, each with a failing case where it is a check: the kept
top's database, the drop-in (views' insertion delay and both abstracts), the
clock-pin slew at every corner and mode, the gate and loop timing on the tree
for the kept and the grant variant, the engine's clock arrivals against the
released part's, revision 0x02's benches on both netlists, scan shift, four
states, flat timing, flat drop, the engine runs, the hand-off views read back,
the lockstep runs and their mutants, the activity on the low-power RTL, and the
power and cells beside the released part (`make lp-power`, `make lp-cells`).
`make lp-activity` and `make lp-power-groups` give the activity and power
figures that came before the RTL, `make lp-grant-power` takes the grant variant
to its power, and `make lp-release-signoff` runs the release bars of both
low-power levels after `make lp-signoff`. At the end `make signoff` compares
every released layout stream layer by layer with the released recipe on its
own DEF (`make release-gds-compare-recipe`, with ten bad streams in `make
gds-compare-cases`); `make release-gds-compare GDS_REFERENCE=FOLDER` compares
them with another build's streams.
The generated sections of `doc/budgets.rst` and `doc/bist.rst` and the spare
maps are written under `build/docs`, so that a run leaves the checkout as it
was, and `make docs` takes them into `doc/`. `make buffer-groups` counts the
top's repair buffers by the nets that they sit on. `make model` runs the
protocol models. None of these runs in CI. Build results go to `build/`,
which should be a link to a folder outside the checkout.

The project needs the installed `signoff` command (the sign-off; only
SIGNOFF PASS signs off), the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Verilator, KLayout and rumur, and four tools
for synthesis, place and route, simulation and equivalence, whose versions
and uses are listed in `tools/README.rst`.
