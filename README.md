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
Every part is revision 0x02 of the engine (`doc/interface.rst`, Revisions).

![Routed top level](runs/rob_top_routed.png)

The picture shows the routed top of the 900 MHz part: the four hardened slices
around the central spine, completions entering west and the FIFO macros at the
east end of the spine. The slice is drawn in `runs/rob_slice_routed.png`, the
1 GHz grade's routed levels in `runs/rob_top_1ghz.png` and
`runs/rob_slice_1ghz.png`, the 512-domain derivative's in
`runs/rob_top_d128.png` and `runs/rob_slice_d128.png`, and the low-power
build's slice in `runs/rob_slice_lp.png`.

## Status

Release 1.7 is declared at commit `5a61a68` and its records. It mends, in
every part, four faults of the RTL, one of the constraints and one of the
flow, and lays every part out again (`runs/layout9.rst`):

- The egress merge gives a single free entry of the release FIFO to the port's
  two slices in turn, so a back-pressured port no longer starves its second
  slice (`rtl/rob_merge.v`).
- The register front end serves an access that meets a core reset after the
  reset, so no acknowledge after a core reset returns data from before it, and
  its request fields no longer load in a register reset
  (`rtl/rob_csr_front.v`).
- A `DUPLICATE`, `STALE` or `UNIMPLEMENTED` event that meets a clear of its
  own counter sets its sticky bit (`rtl/rob_slice_regs.v`, review finding M3).
- The memory test selects are free in `bist`, so their one-cycle paths to
  every bank and FIFO input flop are timed at SS and FF at each level and flat
  (`make select-paths`).
- The flow's macro check tests each macro's origin on the manufacturing grid
  and on the placement site grid, and the banks and FIFO macros are snapped to
  it (`make check-macros-case`).

The 900 MHz part is now one layout of revision 0x02's sources at both levels
(layout-9), on layout-8's outlines, pin files, pin order and bumps, and
replaces layout-8 with its metal-only change. The make files, change files and
patches of that change stay in `eco/` and `flow/eco_metal.tcl`, outside the
build and CI, and run at commit `80a12e9`. The 1 GHz grade, the derivative and
the low-power build take the same units, and the low-power top is layout-9's
top kept whole. Each part reads `ID` 0x524F_4202; the parts of releases 1.3 to
1.6 differ from this one in the four points listed in `doc/interface.rst`
(Revisions), which `ID` does not show.

Release 1.7 is **not signed off**. No level gives SIGNOFF PASS:

- Each slice gives SIGNOFF OPEN on its release goal alone. The locked slice
  bench measures 892 releases per 1,000 cycles on in-order completions over 64
  domains taken at random, against the goal of one release per cycle (990 or
  more), because a completion written into the bank that the picker reads in
  the same cycle costs the picker its grant (`doc/interface.rst`, Bank
  conflicts). Domains in strict turn give 1,000. The miss stands in
  `signoff/pending` for each slice configuration.
- Each top gives SIGNOFF OPEN on the command's static drop check, which feeds
  each hardened slice's whole current into a single point at its centre (4.655 %
  on VSS at the 1 GHz top's `u_slice1`, against 2.5 %; tried again in the
  run), and on the levels check, which leaves a top open while its slice is
  open. The drop row stands in `signoff/pending` as a fault of the command,
  and the project's flat drop, which solves both levels' grids together,
  stands in and passes at every top.

| Part of release 1.7 | rob_slice | rob_top |
|---|---|---|
| 900 MHz part (layout-9) | SIGNOFF OPEN (rob_slice, 28 passed; goals) | SIGNOFF OPEN (rob_top, 28 passed; ir, levels) |
| 1 GHz grade | SIGNOFF OPEN (rob_slice_1ghz, 28 passed; goals) | SIGNOFF OPEN (rob_top_1ghz, 28 passed; ir, levels) |
| 512-domain derivative | SIGNOFF OPEN (rob_slice_d128, 27 passed; goals) | SIGNOFF OPEN (rob_top_d128, 27 passed; ir, levels) |
| Low-power build | SIGNOFF OPEN (rob_slice_lp, 28 passed; goals) | SIGNOFF OPEN (rob_top_lp, 27 passed; ir, levels) |

Every figure of release 1.7 comes from run release-1.7: one `make signoff
THREADS=8 SIGNOFF_FLAGS=--record BUDGET_RUN=release-1.7` from a clean checkout
of commit `808d58b` into an empty build folder, started at 07:35 UTC and ended
at 10:54 UTC (3 h 19 min), within one session, in two streams side by side
(the 900 MHz part and then the low-power build; the derivative and then the 1
GHz grade). At 08:16 UTC, while the derivative's top was being signed off, the
checkout took commit `7f4dcc5`, which mends the derivative bench script's
check for revision 0x02's benches (it looked for a folder that the new layout
no longer makes, and failed the first CI run); nothing had run that script
yet. After the run, in the same checkout at commit `5a61a68`, the low-power
top was signed off again (10:13 to 10:34 UTC) with the merge bench's
`reset_turn` test and without its frozen table: the run's own sign-off of that
top had failed on the frozen check, which refuses a start that is the final
layout itself, and on a mutant draw of 25 of 30, one survivor being the
merge's turn flop, which that test now catches. The checkout took `5a61a68` at
09:51 UTC, before the 1 GHz grade's top was signed off, so that top ran the
test too; the 900 MHz and derivative tops ran without it. Every layout of the
run equals its development build's, byte for byte. The commits after `5a61a68`
change only documents, records, pictures and the wording of pending rows. CI
(`.ci/run` with an empty HOME) passed 26 of 26 steps on a clean clone of
`4b447cc` (17 min 36 s); a clone of `808d58b` had failed the derivative bench
step, which `7f4dcc5` mends.

After the release, the interface document states the points that a reader
had to guess (how an access is counted, unlisted bits, when a write has acted,
the resets' effect on an access, `WAIT_STATUS` and the march, what
`BIST_CYCLES` counts, what a full release FIFO lets the slices grant, the
output stage's 2 descriptors, and the descriptor lost to a core reset or a
march). Two extra benches answer sign-off's surviving mutants: a top bench
that fills both release FIFOs and checks the march's 2,572 cycles, and a slice
bench that resets every domain (run fn-1 at commit `6bda39f`, in
`runs/signoff.rst`, Function checks after release 1.7). The command's drop
check was tried again at every top on 27 December 2026 with the same figures.
No RTL, constraint or layout changed, so the figures below stand. CI passed
26 of 26 steps on a clean clone of `869d41d` (about 19 minutes); the commits
after it change documents alone.

### Figures of run release-1.7

| Target | Requirement | 900 MHz part (layout-9) | 1 GHz grade | 512-domain derivative | Low-power build |
|---|---|---|---|---|---|
| Core clock, slice | setup and hold at SS and FF in every mode | +33.7 / +15.5 ps | +27.3 / +13.7 ps | +27.3 / +14.9 ps | +31.7 / +14.3 ps |
| Core clock, top | the same | +54.0 / +12.3 ps | +7.9 / +6.2 ps | +49.7 / +14.5 ps | +29.0 / +12.3 ps |
| Core clock, flat | the same across both levels | every mode passes; +24.4 / +11.4 ps | every mode passes; +0.3 / +12.0 ps | every mode passes; +22.0 / +14.8 ps | every mode passes; +22.3 / +11.4 ps |
| March select paths | timed in `bist` at SS and FF, each level and flat | slice 204.0 / 59.4 ps, top 288.4 / 38.1 ps (setup at SS / hold at FF) | slice 196.5 / 20.5 ps, top 263.8 / 29.5 ps | slice 262.0 / 48.0 ps, top 329.2 / 33.8 ps | slice 105.1 / 55.6 ps, top as the 900 MHz part |
| Slice release rate | one release per cycle (990 or more per 1,000) | **892** on in-order traffic over 64 random domains (miss); 1,000 with domains in strict turn | 892; 1,000 | 892; 1,000 | 892; 1,000 |
| Egress, latency, march | 1,980 or more per 1,000 cycles a port pair, latency at most 14, march at most 4,000 cycles | 2,000; 12; 2,572 | 2,000; 12; 2,572 | 2,000; 12; 2,572 | 2,000; 12; 2,572 |
| Power at TT, workload | reported; low-power aims 56.0 and 267.5 mW | slice 58.54 mW, engine 277.53 mW | slice 65.15 mW, engine 309.19 mW | slice 59.19 mW, engine 280.16 mW | slice 54.97 mW, engine 263.25 mW |
| Static drop, flat | 3 % per rail; 2.5 % top, 0.5 % slice | 1.78 % VDD, 2.07 % VSS; slices' pins 1.75 %; inside 0.40 % | 2.04 % VDD, 2.29 % VSS; slices' pins 1.94 %; inside 0.44 % | 1.77 % VDD, 2.48 % VSS; slices' pins 2.18 %; inside 0.46 % | 1.77 % VDD, 2.06 % VSS; slices' pins 1.74 %; inside 0.40 % |
| Cells placed | under 46,000 (slice) and 30,000 (top); SLVT at most 28 % | 26,499 and 25,821 | 25,460 and 26,898 | 30,216 and 25,606 | 27,196 (top kept) |
| Coverage and mutants | sign-off bars | slice 100 % / 99.5 %, 30 of 30 and 19 of 20; top 100 % / 99.7 %, 28 of 30 and 19 of 20 | slice 100 % / 99.5 %, 30 of 30 and 19 of 20; top 100 % / 99.7 %, 29 of 30 and 19 of 20 | slice 99.5 % / 99.0 %, 30 of 30 and 19 of 20; top 99.7 % / 99.5 %, 28 of 30 and 19 of 20 | slice 100 % / 99.5 %, 28 of 30 and 19 of 20; top 100 % / 99.7 %, 26 of 30 and 19 of 20 |
| Whole engine | march, every chain shifts, reset known | 2,572 cycles, 32 chains, reset passes | 2,572 cycles, 32 chains, reset passes | 2,572 cycles, 36 chains, reset passes | 2,572 cycles, 32 chains, reset passes |
| Faults put back | each mend's bench fails on its fault | 4 of 4 fail in the run (sign-off faults of the 900 MHz configurations, and `make fault-benches`, whose benches pass on every part's RTL); the fifth, the merge's turn flop, added after, fails in `make fault-benches` | | | |

Slack pairs are setup at SS and hold at FF, the worst of every mode. The
macros have typical views only, so every figure through a macro is an estimate
(`doc/integration.rst`, Memory models).

### Open items

- The slice release goal on traffic with bank conflicts: 892 releases per
  1,000 cycles in every slice configuration (`signoff/pending`; the plan
  document, Slice, Pipeline).
- The command's static drop check at every top (`signoff/pending`, reason
  `tool:`), for which the project's flat drop stands in and passes.
- No scan patterns: no pattern generator is on this machine. The scan maps and
  the shift of every chain through the netlists stand in.
- Sign-off's mutant draws leave survivors that no port shows: at every top
  the slice's march done flag set a cycle early (draw 3; the FIFO engine's
  march ends about 1,275 cycles later and sets `BIST_CYCLES`) and a bank's
  capture gate held open (106 or 107), at every slice the march engine's gate
  held open (97), and at the low-power build five more of the same kind. Each
  was read in the RTL (`runs/signoff.rst`, Function checks after release 1.7);
  the command's prover could not settle them. Run fn-1, after the release,
  catches the merge's turn flop (draw 10) at the 900 MHz and derivative tops
  and the low-power slice's per-domain gate in reset (draw 23), which release
  1.7's sign-off let survive.
- The low-power build: its slice's SS timing view has a shortest clock tree
  path 24.8 ps longer than the 900 MHz slice's, against the drop-in's 10 ps
  (`lp-drop-in` in `signoff/pending`; `make lp-drop-in` fails); in the flat
  engine its slices' own registers arrive 21.3 ps later at SS, which moves the
  port budgets' reference from 538.1 to 553.3 ps while the port registers hold
  (review finding L3); at a release its top's mutant draw counts the design's
  own bench alone, 25 of 30 against the bar of 26, since the merge bench is an
  extra bench and the five other survivors show at no port; the grant variant was built and not kept.
- The derivative's items of release 1.5 stand: the released bump rule's edge
  distances, which its wider die cannot keep (review findings R4, C1); its
  completion capture registers without a clock lead (R8); the 34 flip-flops a
  slice of the unimplemented-domain counter (R9); and a slice port change,
  which must pass the pin placer before the pin file can hold it (C8).
- The 1 GHz grade's items of release 1.4 stand: its egress ready inputs hold
  the closest setup and hold pair (the top's own sign-off +7.9 / +6.2 ps, and
  the flat engine's setup at SS +0.3 ps on `eg1_ready` in this run), its
  insertion delays are lower than the 900 MHz part's, so the chip's tree is
  balanced to the grade's for its bin, and two hand mutants of the output
  queue are not caught (`runs/grade.rst`, review findings G1 to G7).
- The DRC deck of the command runs on a sampled draw of windows, and the
  slice constraints derive their input budgets from a top register beside
  each slice pin, which the layout does not keep for every group, though flat
  timing passes every group (`doc/budgets.rst`).
- The flow's figures move with small changes of its inputs: the low-power
  slice needed one more site of padding after this release's RTL change
  (`runs/layout9.rst`).

## Earlier releases

| Release | Commit | Content | Record |
|---|---|---|---|
| 1.0 and 1.1 | | revision 0x01 | `runs/closure.rst`, `runs/cells.rst` |
| 1.2 | `43da5c4` | revision 0x01, layout-8 with spare cells | `runs/spares.rst` |
| 1.3 | `2e3141e` | revision 0x02 as a metal-only change of layout-8 | `runs/eco_change.rst` |
| 1.4 | `545cb0c` | the same, with the 1 GHz grade | `runs/grade.rst` |
| 1.5 | `094afa6` | the same, with the 512-domain derivative | `runs/d128.rst` |
| 1.6 | `7d39212` | the same, with the low-power build | `runs/lp.rst` |

The parts of releases 1.3 to 1.6 carry the four faults that release 1.7 mends
(`doc/interface.rst`, Revisions). Their metal-only change, its ECO stage and
its checks run at commit `80a12e9` (`doc/eco.rst`).

## Documents

- `doc/plan.rst`: the specification's plan, with floorplan, clocking and the
  derived sizes and margins.
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from.
- `doc/design_review.rst`: review findings, fixes and covering tests.
- `doc/models.rst`: the protocol models.
- `doc/integration.rst`: notes for chip integration.
- `doc/scan.rst`, `doc/bist.rst` and `doc/spares.rst`: the scan pin map, the
  BIST map and the spare map of the 900 MHz part.
- `doc/eco.rst`: the spare clusters, and where the metal-only change of
  releases 1.3 to 1.6 runs.
- `doc/budgets.rst`: the slice's partition budgets and the flat slack at each
  port group.
- `doc/handoff.rst`: the hand-off views of every part, their make targets and
  run.
- `doc/spares_1ghz.rst`, `doc/scan_d128.rst` and `doc/spares_d128.rst`: the
  grade's spare map and the derivative's scan pin map and spare map.
- `runs/layout9.rst`: the faults of release 1.7, their mends and tests, the
  low-power slice's congestion and run release-1.7.
- `runs/grade.rst`, `runs/d128.rst`, `runs/lp.rst`: the grade's, the
  derivative's and the low-power build's plans, trials and earlier runs.
- `runs/runs.rst` and `runs/signoff.rst`: every layout run and every sign-off
  run.

## Building and testing

The test command, which continuous integration runs, is

    scripts/ci.sh

It patches revision 0x02's benches (`make eco-rtl`), runs the sign-off
command's lock, design, bench, coverage and mutant checks at both levels of
the 900 MHz part, revision 0x02's own benches (`make eco-bench`), each mend's
bench, and the benches of the full FIFO and the slice reset, on every part's
RTL and on their faults put back (`make fault-benches`),
the 1 GHz grade's own bench on its RTL and on the 900 MHz RTL (`make grade-
bench`), the 512-domain derivative's own bench on its RTL and on the 900 MHz
RTL (`make d128-bench`), the low-power build's lockstep runs against the 900
MHz slice (`make lp-lockstep`), the lock, design and bench checks of the
grade's, the derivative's and the low-power build's configurations, synthesis
and the flow through global placement of the slice with an equivalence proof,
the march select's paths on the synthesized slice (`make select-paths-synth`),
the early constraint check of both levels, and the project's own spare check
of the placed slice, floorplan (with the memory read-path rule and the macro
grid, `make check-macros-case`), GDS merge, outline, threshold and reset
checks, each with a bad input that must fail. The last line counts the steps
that passed and failed.

`make handoff` builds both levels to GDS and writes the hand-off views
(`doc/handoff.rst`). `make signoff` rebuilds every part from the sources in
two streams side by side, so that at most two sign-off runs share the memory.
The first stream builds the 900 MHz part, runs the sign-off of each level and
then the project's own checks: scan shift, the clock report at three corners,
flat timing, the march select's paths at each level and flat (`make select-
paths`), the flat budgets, the flat static drop (`make flat-ir`), the
floorplan and read-path checks, outline, threshold share, the spare check, the
whole-engine netlist runs (march, scan shift and four-state reset, `make
engine`) and the fault benches, each with its bad case. It then builds the
low-power build in `build/lp` and signs it off whole (`make lp-signoff`, in
`lp/lp.mk`): the gated slice on the 900 MHz part's outline and pins, the kept
top with the new slice's stream and views, the sign-off of both low-power
configurations and its own checks (the kept top, the drop-in, the clock-pin
slew, the gate and loop timing on the tree, the engine's clock arrivals,
revision 0x02's benches on both netlists, scan shift, four states, flat
timing, the select paths, flat drop, the engine runs, the hand-off views read
back, the lockstep runs and their mutants, the activity and the power and
cells beside the 900 MHz part). The second stream builds the 512-domain
derivative in `build/d128` (`make d128-signoff`, in `d128/d128.mk`: both
levels with its outline, pin files and bump file, the sign-off of both levels,
the same own checks, its hand-off views read back with twelve bad copies, its
floorplan check with two bad cases, the path class budgets, and its bench with
hand mutants) and then the 1 GHz grade in `build/1ghz` (`make grade-signoff`,
in `grade/grade.mk`: the sign-off of both levels, the same own checks, the
path class budgets, its bench with hand mutants, and its power and cells
beside the 900 MHz part). At the end the low-power build's cases that take the
other parts' views as bad inputs run (`make lp-drop-in-cases`, `make lp-clock-
report-case`). `make lp-release-signoff` and `make d128-release-signoff` run
the release bars of those parts after the run.

The generated sections of `doc/budgets.rst` and `doc/bist.rst` and the spare
maps are written under `build/docs`, so that a run leaves the checkout as it
was, and `make docs` takes them into `doc/`; `make scan-map` writes the scan
tables. `make buffer-groups` counts the top's repair buffers by the nets that
they sit on. `make model` runs the protocol models. None of these runs in CI.
Build results go to `build/`, which should be a link to a folder outside the
checkout.

The project needs the installed `signoff` command (the sign-off; only SIGNOFF
PASS signs off), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Verilator, KLayout and rumur, and four tools for synthesis, place
and route, simulation and equivalence, whose versions and uses are listed in
`tools/README.rst`.
