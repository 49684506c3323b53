Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it and recomputing its budgets. Each fault
that could be shown with a failing case is listed below with its fix and the
test or run that covers it. Cases C1 to C5 were found later, while the
specification, the protocol models and the floorplan were written. Cases K1
to K5 come from a review of the changed clock plan (the banks clocked ahead of
their input flops), given with the requirements to a reviewer who had no part
in the change. Cases L1 to L9 come in the same way from a review of the top's
changed plan for hold (a delay cell per completion data bit, the cluster port
registers and the FIFO macros clocked ahead, and hold repair with delay
cells).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One domain receives an in-order stream at one completion per cycle.
       Sequence q is granted on the edge at which q+1 commits to the next
       slot, so the head bit is re-armed from the old slot-valid bit (0). The
       domain keeps a valid head slot with its head bit clear and never
       releases again, and no error is recorded.
     - high
     - The re-armed head bit is the next slot's valid bit OR a commit to that
       slot of the same domain on the same edge.
     - Pipeline model without the bypass term (``make -C model r1``). Slice
       bench stream, top bench workload and aligned.
   * - R2
     - With the slot chosen as ``q mod 8``, every domain sits at sequence 0
       after reset, and aligned traffic sends each write to the bank that the
       picker is reading. A slice then takes one completion every two cycles
       and egress reaches 1.0 descriptors per cycle instead of 2.
     - high
     - Bank ``(q + l) mod 8`` for local index ``l``, so domains that move in
       step use different banks.
     - Top bench workload and aligned, each printing its egress rate. Slice
       bench throughput.
   * - R3
     - A bank-conflict hold is known late in the cycle and would have to stop
       the slice input, the pin register and the crossbar register 150 um
       away in the same cycle. With a registered ready and single registers
       the next completion overwrites the held one. The merge has the same
       shape.
     - high
     - Every stage that can be held is a 2-entry skid buffer or is fed by
       credits, and every ready comes from a flip-flop. The output queue
       covers the read latency and the top's ready lag.
     - Top bench workload, aligned, flow and conflict, with the scoreboard
       checking every descriptor exactly once. Slice bench conflict. Placed
       timing of the slice input and merge paths at SS (runs/).
   * - R4
     - Clock gates enabled by flip-flops that reset to 0 give gated
       registers no edge during a synchronous reset. ``csr_ack`` then pulses
       unasked and BIST holds every ``cpl<i>_ready`` low after reset.
     - high
     - Each clock-gate wrapper ORs the synchronised reset into its enable.
       The register front end's request-field gate (``u_field_gate``) does
       not: its reset input is tied low, so it stays shut in register reset,
       where a request cut short may still be crossing with the fields, and
       no access starts in reset.
     - Top bench resets from a random start state, netlist runs of the
       bench, and the four-state reset simulation. The field gate:
       ``tb/rob_csr_front_tb.sv`` tests ``delayed_request`` and
       ``late_stage``, and its fault patch
       (``tests/cases/faults/csr_field_reload.patch``).
   * - R5
     - About 190 mW at the typical corner on 0.065 mm2 gives an
       estimated 3.1% drop across the die and 4.8% around the FIFO macros,
       above a 2% share for the top.
     - high
     - Limit shared as 0.5% in the slice and 2.5% in the top. VDD and VSS
       bumps each on their own 40 um grid with spread feed points, and the two
       ports' FIFO pairs placed apart.
     - Sign-off ir at both levels with the bumps as sources, and the run
       record of the top's drop map.
   * - R6
     - Loading the read into the bank flip-flops on the grant edge puts the
       pick, the conflict compare, the accept and the fan-out to 1,024
       slot-valid enables into one cycle, about 1,040 ps at SS against about
       887 ps available.
     - medium
     - The grant is registered and the read is loaded one edge later. The
       conflict check compares the write with the registered grant. One
       cycle of latency is spent.
     - Placed timing of the slice at SS (runs/).
   * - R7
     - If the egress output advanced on a flopped copy of ``eg<p>_ready``, the
       stale 1 after XOFF would drop a descriptor and the stale 0 after XON
       would send one twice.
     - medium
     - A 2-entry skid at the east edge. The live ready drives only the output
       register's select and the spare entry's load.
     - Top bench flow (ready toggling every cycle and long XOFF bursts).
       Egress port timing at SS in sign-off.
   * - R8
     - The latency count ended when ``eg<p>_valid`` rose, one edge before the
       transfer, so the spare for repeater stages was 2 cycles, not 3.
     - medium
     - Latency counts from transfer edge to transfer edge. The table reaches
       12 of the 14 cycles allowed.
     - Top bench latency, printing ``latency_cycles``.
   * - R9
     - With ``DOMAINS`` below 128, a completion for a local index that does
       not exist reads undefined state and can wait at the slice input with
       no enable to clear it.
     - medium
     - Such a completion is discarded at the window check, counted, and sets
       a sticky error. Its enable bits read 0 and ignore writes.
     - ``DOMAINS`` is 104, so the rule is exercised: top bench errors and
       slice benches window and regs send completions and register accesses
       to domains that are not implemented.
   * - R10
     - Re-enabling a domain set its expected sequence to 0, so completions of
       the old window were released in place of new ones. A read-modify-write
       of a packed enable word restarted every live domain in it.
     - medium
     - Only a 0 to 1 change of an enable acts, and it loads the expected
       sequence given with it. Software restarts at the old expected
       sequence plus 8.
     - Top bench restart (completions held, waiting and in flight, and a
       read-modify-write of ``DOMAIN_ENABLE`` under traffic). Slice bench
       restart and regs.
   * - R11
     - The top's port logic left reset before the slices, so a cluster port
       could accept while its slice was still in reset. An acknowledge
       already crossing when the core domain entered reset pulsed ``csr_ack``
       against the stated rule.
     - medium
     - Ports leave reset from the same stage as the slices. Each reset is
       defined from its synchronised edge, and an acknowledge already
       crossing completes with the data read before the reset.
     - Top bench resets (each reset alone in mid-traffic and mid-access, both
       together, at the minimum length, and an access in the first cycle
       after each).
   * - R12
     - If a slot-valid bit were set at the window check and the write then
       waited for a conflict, the picker could read the slot before the
       write reached the bank and release old data.
     - medium
     - A slot-valid bit is set only on the edge at which its write is loaded
       into the bank's input flip-flops.
     - Pipeline model (data checks). Slice bench conflict, top bench
       conflict.
   * - C1
     - A completion of the old window that arrives after a restart is stale
       only until the first new release. After it, its offset is 55, so it
       waits beyond the window and blocks the whole slice.
     - high
     - The restart procedure keeps the domain disabled until every sequence
       dispatched before the disable has completed and been discarded, or
       its core has been stopped.
     - Completion model with the drain step removed (``make -C model c1``).
       Top bench restart (late completion). Slice bench restart.
   * - C2
     - A completion checked before a disable is held by a conflict and
       commits after it, so it is released as a new packet once the domain
       is enabled again. Two back-to-back completions with one sequence are
       both checked before the first sets its slot-valid bit.
     - high
     - A disable cancels the completion in the pending register, and the
       duplicate check also compares with the pending register.
     - Pipeline model (ownership and data checks). Slice bench restart and
       window, top bench restart and conflict.
   * - C3
     - The FIFO SRAMs were rotated by 90 degrees, which the FinFET process
       does not allow.
     - high
     - Every macro is placed R0, MX, MY or R180. The FIFO pairs are laid out
       unrotated in the spine.
     - Floorplan check script in CI (macro orientation).
   * - C4
     - The egress output budget left out the clock insertion delay, so the
       722 ps outside the block were not tied to a clock edge at the port
       registers.
     - medium
     - Budgets count from the mean clock arrival at the port registers, so
       the 722 ps are measured from the clock there. The chip must deliver
       the transmitter clock with the same insertion delay (integration
       note, open).
     - Settled in the constraints. Port skew is held by sign-off's clocks
       check.
   * - C5
     - A core reset changed the register read data while its acknowledge was
       still crossing to ``reg_clk``.
     - medium
     - The core-side read-data register is outside every gated group and
       has no reset, and its load enable is low during core reset.
     - Top bench resets (core reset asserted in each cycle of a register
       transfer).
   * - K1
     - The lead moves a bank's clock buffer one tree level at a time (about
       22 ps at FF). A bank that misses hold by 40 ps needs 60 ps to meet the
       20 ps aim, but a third level is refused by its limits, so bank 7 ends
       at 16.7 ps on the estimate and the plan's "met by 20 ps" is false.
     - medium
     - The plan states the aim as a target that a level may fall short of,
       with the rest left to hold repair. Each bank's levels and hold are in
       the layout record.
     - Clock stage log of each layout (``lead_macro_clocks`` lines),
       ``runs/closure.rst``.
   * - K2
     - The lead is sized on placement estimates, later stages time on routed
       and extracted parasitics, and the read-data nets take no hold buffer,
       so a routed read-hold miss would only show at sign-off.
     - medium
     - The slice's ECO stage checks every read path's hold on the extracted
       layout at SS and FF and stops under 20 ps
       (``flow/rob_slice/read_hold.tcl``). The plan now names the clock
       routing layers that the flow uses.
     - ECO stage of each slice layout (72.0 ps on layout-6); a limit of
       200 ps fails it. Sign-off slack at both corners.
   * - K3
     - The read-hold budget left out the capture registers' clock gate,
       which clocks them about 30 ps (FF) to 60 ps (SS) after the banks'
       input flops.
     - low
     - The plan derives the read hold with the gate.
     - As K2.
   * - K4
     - The plan gave about 60 ps of clock-to-output and wire at FF for the
       banks' input flops, which would leave no hold miss at all; SDFHx1
       gives 37.7 ps, and the misses come from that and the skew to the
       flop chosen as the bank's clock reference.
     - low
     - Figures corrected in the plan.
     - Clock stage hold report before repair (``runs/closure.rst``).
   * - K5
     - The plan said the top's tree reaches the slice pins early by the
       slice's own depth, so that both levels' registers are level. Flat
       timing of layout-4 puts the slices' registers about 55 ps after the
       top's at SS, which takes hold margin from top-to-slice paths at FF.
     - medium
     - The plan states the measured offset. The top-to-slice paths are
       judged by flat timing at both corners, whose boundary slack is in
       ``doc/budgets.rst``.
     - ``make flat-timing`` and ``make flat-budgets``.
   * - L1
     - The delay cells are placed on cells one step after the port buffer
       that drive an entry register. Synthesis builds 21 main entries with
       two cells of logic, so those entries have no delay cell, and hold
       repair pads them after the multiplexer, on the valid input's path.
       The placement stage's check counts cells, not entries, and passes.
     - medium
     - Fixed in release 1.2. The placement stage follows each load through
       up to three cells and stops unless the 632 cells reach all 1,264
       entries. Release 1.1 left it open because a trial with the fix
       (trial-f) kept 9.7 ps of hold at sign-off on a register port input,
       whose cause was the flow's choice of hold reference (see the plan,
       Completion inputs). The flow now counts those inputs from the
       earliest ``reg_clk`` register.
     - Placement stage's count of entries; sign-off hold of the top in run
       release-1.2 (``runs/cells.rst``).
   * - L2
     - The valid input had no budget. Hold repair put delay cells on its
       shared fanout (an HB2 of 53 ps at SS in a trial), which made it the
       completion inputs' worst setup path (43.6 ps on that candidate).
     - medium
     - The plan states the valid input's setup before and after hold repair,
       and hold repair keeps 45 ps of setup on every path that it pads. On
       layout-7 the valid inputs are not the top's worst setup path.
     - Sign-off setup of the top (``runs/cells.rst``, layout-7).
   * - L3
     - The port-register lead is sized on placement estimates and never
       checked again, while the FIFO lead, repair and routing come after it.
       On one candidate the earliest port register stood 44.0 ps from the
       mean at SS after routing, 1 ps inside the lead's own limit.
     - medium
     - The ECO stage measures the capture registers' offset and the port
       register window on the extracted layout at SS and FF and stops over
       50 ps (``check_port_window``). Sign-off checks the window at TT too.
     - ECO stage of layout-7; a limit of 30 ps stops it.
   * - L4
     - The lead compares each register's derated arrival, taken back to the
       nominal tree, with the mean as the constraints measure it, which is
       taken differently. A register level with the mean reads 4 ps ahead at
       FF and 7 to 9 ps off at SS.
     - low
     - The ECO stage's window check takes the mean in the same way as the
       registers' arrivals, and from release 1.2 the lead does too.
     - ECO stage of layout-7 (``capture registers`` line of its summary).
   * - L5
     - The plan gave a 13 ps hold margin where the flow used 15 ps, did not
       say that hold repair runs without case analysis, and did not say
       which wins when the margin and the setup kept disagree.
     - medium
     - Plan corrected: 15 ps, 45 ps of setup kept, no case analysis (a
       shift-mode scan hop from the FIFO march select missed hold by 8 to
       12 ps at sign-off when the repair ran in the functional mode), and
       the setup kept wins.
     - Sign-off slack in shift mode at SS, TT and FF; ``make flat-timing``.
   * - L6
     - The integration notes still gave release 1.0's insertion and budget
       reference, while the cluster registers now stand about 30 ps (SS) and
       10 ps (FF) ahead of the mean.
     - medium
     - The integration notes and budgets are regenerated from the release
       run, with the offset stated.
     - ``make clock-report`` and ``make flat-budgets`` of the release run.
   * - L7
     - The fence's input cones reach the crossbar's grant logic through the
       skids' ready, so it holds more than the port logic (4,705 cells), and
       one arbiter register rides in the led branches under the nine-in-ten
       rule.
     - low
     - The plan states what the fence holds and the nine-in-ten rule. A
       fence of the ports' own logic alone (2,495 cells) left global routing
       congested at its north end and was not kept.
     - Placement log of layout-7 (fence size); crossbar paths in sign-off.
   * - L8
     - The FIFO lead's aim of 20 ps is not met at every macro, and a buffer
       left at the macro's pin loads the net one level up, which clocks other
       branches.
     - low
     - The plan says both. Each macro's levels and input hold are in the run
       record, and hold repair covers the rest.
     - Clock stage log (``levels up`` lines), ``runs/cells.rst``.
   * - L9
     - Some claims had no run behind them: the parity tree's gain in repair,
       a window check "at any corner" that the flow makes at SS and FF only,
       and a run table without layout-7.
     - low
     - The plan cites the trial for the repair gain and says which corners
       the flow checks. The run table has layout-7, and ``runs/cells.rst``
       records each attempt.
     - ``runs/runs.rst``, ``runs/cells.rst``.

Revision 0x02
-------------

The metal-only change of revision 0x02 (the Revisions section of the interface
document), which the layouts of releases 1.3 to 1.6 carried, was given, with its
specification, RTL patches and change files, to a reviewer who had no part in it.
The reviewer traced every pin path of the change files in the released netlists,
compared the changed netlists with the patched RTL gate by gate on random and
exhaustive inputs, and timed the changed paths. M1 to M5 are its findings. F1 and
O1 were found while the change's benches were written. The 900 MHz part is built
from the sources, which hold revision 0x02, and the change's own checks run at
commit ``80a12e9``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - At review, no bench or model was patched. The released benches
       expect ID 0x524F_4201 and a 4-bit ``STICKY``, so they fail on the
       patched RTL, and no test took a parity counter to 0xFFFE or 0xFFFF or
       set ``CONFLICT`` on the edge of a clear.
     - high
     - Model and bench patches for 0x02, and two benches of the change: the
       slice's sweeps a register access over one forced conflict (set, clear
       and counter clear on every edge around it), the top's takes every
       port's counter to 0xFFFF with writes at 0xFFFE and 0xFFFF on the edge
       of a count, and sets ``CONFLICT`` in each slice.
     - ``make eco-bench`` (pass on the RTL); bench, coverage, mutants and
       gatesim of the sign-off of every part.
   * - M2
     - A spare flip-flop shifted in as 1 captures 1 in revision 0x02 and 0 in
       0x01, and the changed read and enable logic captures other values, so
       scan patterns of 0x01 fail good 0x02 parts.
     - medium
     - The Revisions section states that patterns are made for each part
       from its own netlists.
     - ``make scan-shift`` and the engine shift run on each part's own
       netlists; pattern generation is not part of this project.
   * - M3
     - In both revisions, a duplicate in cycle N with a write to
       ``DUPLICATE_COUNT`` acting at edge N+1 leaves ``STICKY`` bit 0 clear
       on an idle slice: the counters' clock gate takes the counted event,
       which the clear drops, and not the flag that sets the sticky bit. The
       same holds for ``STALE`` and ``UNIMPLEMENTED``.
     - low
     - Fixed in the RTL: the counters' clock gate enable takes
       ``duplicate_flag``, ``stale_flag`` and ``unimplemented_flag``, so
       the event sets its sticky bit whatever the clear. The interface lists
       the loss among the differences of the earlier parts.
     - ``tb/rob_slice_sticky_tb.sv`` tests ``clear_sweep`` and ``traffic``
       in the sign-off of every slice, and its fault patch
       (``tests/cases/faults/sticky_lost.patch``), which the bench must
       fail.
   * - M4
     - doc/eco.rst said a change's masks start at M3, while its wires use the
       M1 enclosures of new pin vias, V1, M2, V2 and M3.
     - low
     - Corrected: M1 to M3 with V1 and V2 change, V3 and above stay.
     - Frozen check of the change (layers V3 and above unchanged), at commit
       ``80a12e9``.
   * - M5
     - doc/eco.rst gave the spare flip-flop's clock as a tree sink, while the
       slice's spare flip-flops are hung on the nearest leaf.
     - low
     - Corrected.
     - Frozen ``clock_tree`` of the change, at commit ``80a12e9``.
   * - F1
     - The top change configuration ran the released march-twice bench,
       which expects ID 0x524F_4201, on the patched RTL.
     - medium
     - The configuration runs the copy that the bench patch changes.
     - Sign-off of every top (bench, coverage, mutants).
   * - O1
     - The interface said a counter cleared in the cycle in which it counts
       reads 0. A slice counter also loses an event to a write one edge
       earlier, on the edge that registers it.
     - low
     - The register access paragraph states both edges.
     - ``rob_slice_revision_tb`` edges run (counter clears around a
       conflict).

The 1 GHz grade
---------------

The plan of the 1 GHz grade (plan document, The 1 GHz grade), with the grade's
constraints, configurations, RTL units and flow changes, was given to a reviewer who had
no part in it, with the requirements. The reviewer recomputed the budget table, the port
register window and the crossing bounds from the development run grade-3, compared the
grade's units with revision 0x02 and its outlines and pins with layout-8's. G1 to G4 are
its findings. G5 to G7 were found while the grade's own bench was written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Port budgets count from the block's mean clock arrival, which the
       chip's tree must meet at the clusters and transmitters. The grade's
       shorter trees move it from 505, 357 and 272 ps (SS, TT, FF) in
       layout-8 to 405, 301 and 240 ps. With the chip's tree left as it is,
       the transmitter launches ``eg*_ready`` about 85 ps late against the
       grade's skid registers, and egress ready would miss by about 75 ps.
     - high
     - The grade is a drop-in for the floorplan, pins, software and
       performance model, not for the chip's clock tree: the integration
       notes give the grade's own insertion delays, and the chip's tree is
       balanced to them for the 1 GHz bin. A delay at the top's root that kept
       layout-8's arrivals would cost the egress ready class its margin.
     - Clock report of the grade (``make grade-own-checks``), integration
       notes (The 1 GHz grade).
   * - G2
     - ``signoff/pending`` had no row for the grade's top, whose ir check
       loads each slice at one point as at 900 MHz, with about 11 % more
       current, so ``rob_top_1ghz`` would end FAIL rather than OPEN.
     - medium
     - A pending row ``rob_top_1ghz:ir:drop/*`` with the grade's figure, and
       the grade's flat drop beside it.
     - Sign-off of ``rob_top_1ghz``, ``make grade-own-checks`` (flat drop).
   * - G3
     - Hold repair keeps 45 ps of setup on the paths it pads, and egress
       ready has about 10 ps, so the repair leaves some of its hold ends
       (RSZ-0064) and sign-off reads 3.9 ps of hold at FF at the top alone.
       The routed top's setup repair, aimed at 44.5 ps, was taken back.
     - medium
     - Not changed. Egress ready is the grade's closest pair of setup at SS
       and hold at FF (10.1 and 6.8 ps flat in grade-3), and a smaller repair
       margin trades one for the other. Both pass at sign-off.
     - Sign-off slack at SS and FF of both configurations, flat timing of the
       grade.
   * - G4
     - The grade's slice constraints still said that the slice keeps 611 ps,
       the 900 MHz split.
     - low
     - Corrected: at 1000 ps the top keeps 500 ps and the slice 500 ps.
     - Slice sign-off with its 500 ps port budgets.
   * - G5
     - The interface said what a completion checked in the cycle of a
       register write sees, but not one checked in the cycle of a grant of
       its domain. Sequence e+8 then waits one cycle and a copy of e is a
       duplicate, not stale.
     - low
     - The window paragraph of the interface states it, for both revisions.
     - Grade bench runs ``window_edge`` and ``late_copy`` in every slice.
   * - G6
     - The interface did not say on which side of a disable a grant in the
       disable write's cycle falls.
     - low
     - The disable paragraph states that it leaves and advances the expected
       sequence, as the RTL does.
     - Grade bench run ``disable`` in every slice.
   * - G7
     - Hand mutants with seven or six output-queue credits in place of eight
       are not caught. A credit returns six cycles after its grant, so they
       give the same rate and the same port behaviour.
     - low
     - None: the mutants change nothing at the ports. Five credits lower the
       one-domain rate to 833 per 1,000 cycles, which the grade bench's
       runner catches against the 900 MHz RTL's 1,000.
     - ``make grade-bench-cases`` (eight hand mutants, each caught).

The 512-domain derivative
-------------------------

The plan of the 512-domain derivative (plan document, The 512-domain
derivative) was reviewed before it was carried out. D1 to D5 and the two
lesser points are the faults found then. The findings of a reviewer who had no
part in the plan, given the requirements, the plan and the derivative's RTL
and settings, follow them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The locked slice bench's window run sends sequence 0 to local 127
       without the guard of the line before it, as a domain that is not
       implemented. At 128 domains local 127 is live with its expected
       sequence near 16, so the completion waits beyond the window. In the
       simulator the run still passed, since the model counts the completion
       as waiting too, but the slice input stayed blocked to the end, and the
       run's closing traffic released nothing (1,821 releases before and
       after it), so that check tested nothing.
     - high
     - The derivative's bench patch (``d128/bench.patch``) puts that line
       under the same guard. Every locked bench run passes on the
       derivative's RTL with the patch (28 runs), and no other failure came
       from a local index taken as unimplemented.
     - The locked slice bench on the derivative's RTL, in the sign-off of
       ``rob_slice_d128`` and ``make d128-locked-bench``.
   * - D2
     - About 4,410 flip-flops a slice do not fit 6 chains of 700.
     - high
     - Seven slice chains and 36 scan pin pairs at the top (4 x 7 + 8) on the
       south edge, in the derivative's own ``rob_slice`` and ``rob_top``.
       The scan plans, the top's constraints and the shift checks count the
       chains from the scan ports.
     - Floorplan check of both levels (4,412 slice flip-flops on 7 chains of
       at most 631; 36 chains at the top), engine shift of all 36 chains.
   * - D3
     - The top floorplan always read the released pin file, so on a larger
       die the egress pins would land inside the east edge and some
       completion pins face a slice.
     - high
     - The top's pin file is a setting whose default is the released file.
       The derivative's is placed by the pin placer under the released side
       rules and kept in ``d128/rob_top_pins.txt``.
     - Floorplan check of the derivative's top (pin sides and layers), the
       released parts rebuilt to the byte.
   * - D4
     - The spine snaps to the 10.8 um strap pitch, so a slice about 84 um
       tall gives a 1.467:1 top, outside the floorplan check's 2 % of 3:2.
     - medium
     - The slice height and the spine are chosen together: 81.54 um gives a
       2:1 slice at 54.3 % and a 1.5055:1 top.
     - Floorplan check of both levels (2.000:1 and 1.505:1).
   * - D5
     - Without an outline goal the derivative's sign-off passes at any die
       area.
     - medium
     - The RTL and both outlines are frozen at the end of the first full
       pass and recorded in the plan (163.08 x 81.54 um and 340.632 x
       226.260 um), so that they join the limits as ``die_area_um2`` goals
       before closure.
     - Plan document, The 512-domain derivative; the derivative's run record.
   * - D6
     - Every released top configuration includes the released bump file, so
       the derivative's sign-off would feed its grid at the old die's bumps.
     - low
     - The derivative has its own bump file, with its grids placed from the
       new die's edges by the released rule.
     - Sign-off of ``rob_top_d128`` (ir) and the flat drop of the derivative.
   * - D7
     - Both parts read the same ``ID``, and a probing write restarts a
       domain, so software cannot count the domains by writing.
     - low
     - Software counts domains from ``DOMAIN_ENABLE[3]`` read after reset
       and before any write (interface, The 512-domain derivative).
     - The derivative's bench reads ``DOMAIN_ENABLE[3]`` after reset in every
       slice.

The reviewer's findings, R1 to R9, were read against the first pass of the
derivative while it was being built. Where a fix had already landed before the
finding arrived, the fix column says so.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The derivative's bench patch and its own bench did not exist yet, so
       ``make d128-tb`` stopped and the configurations named bench files that
       were never built; the ``DOMAIN_ENABLE[3]`` reset value had no test.
     - high
     - ``d128/bench.patch`` and ``d128/tb/rob_top_d128_tb.sv`` (written by
       someone other than the RTL's author). Every test of the bench first
       counts the enabled domains after reset from ``DOMAIN_ENABLE`` and fails
       unless all 128 of each slice are enabled. The locked benches' 32- and
       6-bit ``scan_in`` wires are not patched: the patch may touch only what
       assumed a local index to be unimplemented, and the functional runs hold
       scan off.
     - ``make d128-tb``, ``make d128-bench``, the bench checks of both
       derivative configurations in CI.
   * - R2
     - The scan shift and engine checks hard-coded 32 top and 6 slice pins;
       on the derivative's netlists the sample reader crashed and the run
       printed a misleading fault.
     - medium
     - Landed before the finding: the checks take the counts from the
       netlists' ``scan_in`` widths, and a sample line of the wrong width
       fails the check.
     - ``make scan-shift`` and ``make engine`` on the derivative's netlists
       (36 chains).
   * - R3
     - The top configuration included ``signoff/rob_top_d128.bumps.toml``,
       which was not yet in the repository.
     - medium
     - Landed before the finding: the file is generated by the top
       floorplan and committed.
     - Sign-off of ``rob_top_d128`` (ir), the derivative's flat drop.
   * - R4
     - On the wider die the released bump rule cannot hold: the VDD columns
       leave 12.47 um to the east edge (8 um in the rule), the VSS rows 13.08
       and 13.18 um to the south and north edges (12 um), and the last VSS
       column 32.47 um to the east edge, over the banks of ``u_slice1`` and
       ``u_slice3``.
     - medium
     - Stated in the plan. The VDD M9 columns allow only phases of 8.16 um
       plus multiples of 8 um, so 8.16 um from the west edge is the best
       fit. The flat drop passes with the grid as it is: 2.48 % on VSS at a
       bank of ``u_slice1`` against 3 %, 2.18 % at its pins against the
       top's 2.5 %, 0.46 % inside a slice against 0.5 %. A further VSS
       column at the east edge was tried at closure and not kept, since it
       breaks the rail's 40 um grid (finding C1).
     - The derivative's flat drop (``make d128-own-checks``).
   * - R5
     - The interface and scan documents did not describe the derivative: 32
       scan bits, six chains, and software told to use ``ID``, which both
       parts share.
     - medium
     - The interface's section on the derivative (widths, reset values,
       ``DOMAIN_ENABLE[3]``), and the derivative's own scan map
       (``doc/scan_d128.rst``).
     - The derivative's bench (domain count after reset), ``make d128-docs``.
   * - R6
     - ``make d128-signoff`` had no rule and passed without running anything.
     - low
     - Landed before the finding: the target builds both levels and runs
       both sign-offs, every own check and the derivative's own checks, and
       fails at the end if any failed.
     - ``make -n d128-signoff``.
   * - R7
     - The plan compared the derivative with the released netlists of
       revision 0x01 as if they were 0x02's, counted 385 added flip-flops
       where 24 domains add 384 (the other is 0x02's ``CONFLICT`` flop), and
       put the top's added cells on port buffers that synthesis does not
       insert.
     - low
     - The plan's size table compares with revision 0x02 at 104 domains
       and gives the top's difference as a different mapping.
     - Synthesis reports of both builds.
   * - R8
     - The top's completion capture registers took no clock lead: one level
       would have put a port register 61.1 ps from the mean (45 ps allowed),
       so completion-input hold rests on the delay cells and hold repair.
     - low
     - Recorded in the derivative's run record. Sign-off and flat timing
       read the completion inputs' hold at FF in every mode and pass.
     - Sign-off of ``rob_top_d128``, flat timing of the derivative.
   * - R9
     - ``make d128-do-docs`` would have copied the derivative's generated
       sections over the released documents. At 128 domains the
       unimplemented-domain counter and its sticky bit never count, 34
       flip-flops a slice.
     - low
     - ``make d128-do-docs`` now stops with a message, and ``make
       d128-docs`` writes the derivative's own maps. The counter stays: the
       units are revision 0x02's, and ``UNIMPL_COUNT`` keeps its place, reset
       and write behaviour in the register map (plan, Sizes).
     - ``make -n d128-do-docs``; coverage of the derivative in its sign-off.

Closure of the derivative
-------------------------

A reviewer with no part in the closure read the grid change, the slice pin
file, the layout stream setting, the reference register and lead changes, the
two sign-off streams and the view reading check against the requirements and
the plan, before the release run, and ran small checks of its own on the
development build and the trial layouts. Findings C1 to C10:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The added VSS bump column at 332.16 um stood 20.4 um from the VDD bump
       at 328.16 um (28.3 um everywhere else, 4.4 um between round pads)
       and 24 um from the VSS column west of it, off the rail's 40 um grid.
     - medium
     - The column is removed with its setting. The run record gives its
       flat drop as a trial (2.16 % against 2.48 %) and the pitches that
       forbid it.
     - The derivative's flat drop in run release-1.5.
   * - C2
     - With the grade and the derivative signed off side by side, both
       shifted their chains in ``build/scanshift``, so either check could
       read the other's samples.
     - high
     - Each build shifts in ``$(BUILD)/scanshift``, and the bad case cuts
       the build's own slice netlist.
     - ``make signoff`` of run release-1.5 (one folder a build).
   * - C3
     - The flow picks one reference register for both corners, where
       sign-off picks one at each corner, so port slacks differ by a few ps
       (``eg0_ready`` hold 15.2 ps by the flow's pick, 13.9 to 16.2 ps by
       sign-off's candidates). The chosen top had not been signed off.
     - medium
     - Not changed: the re-read removes the 18.6 ps error of a pick on an
       unextracted tree, and sign-off judges the ports with its own picks.
       A development sign-off of the chosen top was stopped to start the
       release run, which signed it off (hold 13.4 ps, ``eg0_ready`` above
       19.5 ps, port skew 19.2 ps).
     - Sign-off of ``rob_top_d128`` in run release-1.5.
   * - C4
     - The view reading check passed an empty mode SDC, a top SDC at a
       2.000 ns period and a slow Liberty view that held the typical data.
     - medium
     - The check requires each mode's clocks with their periods and
       constrained ports, and each Liberty view's voltage and temperature
       equal to the kit's library of its corner, with three more bad cases.
     - ``make d128-read-views-cases``.
   * - C5
     - The netlist item compared sign-off's DEF by the path sign-off named,
       which is the build's live file, so a DEF changed after sign-off
       still passed.
     - low
     - The build's DEF is compared with sign-off's own copy.
     - ``make d128-read-views``.
   * - C6
     - Plan, review, record and README still gave the first pass's pins,
       bumps and figures, and a make file comment cited a record section that
       did not exist.
     - medium
     - Brought up to the closure and run release-1.5.
     - This document, the plan, the run record and the README.
   * - C7
     - Two lead settings were kept though no build used them, one read
       from the environment outside any stage checksum, and the walk up
       the tree treated any qualifying buffer above as led.
     - low
     - Both settings are removed. The run record gives the trials and the
       commit that rebuilds them (``bceec1c``).
     - Released DEFs rebuilt to the byte.
   * - C8
     - A slice netlist that adds or removes a port stops the slice
       floorplan against the pin file, and the file is written from a
       routed slice that cannot then be built.
     - low
     - Stated: such a change takes new pins through the pin placer first,
       as the top's pin file does, and is a new outline release.
     - Open.
   * - C9
     - The layout stream setting was no input of the GDS rule, so a stream
       written with another setting stayed. The released streams keep layer
       31/0.
     - low
     - The setting is a stamped input of both streams. The released hand-off
       notes and the README name 31/0 as an open item of the released parts.
     - ``make d128-read-views``.
   * - C10
     - The view reading check read the LEFs with the open placer rather
       than the team's.
     - low
     - The check reads them with the placer command of the flow.
     - ``make d128-read-views``.

Review of the low-power build's plan
------------------------------------

A reviewer with no part in the plan read the requirements, the plan and the
released project, and worked cases against the plan of the low-power build
before its RTL was written. Findings W1 to W3:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Placement times ideal clocks, so the grant variant's gate enables pass
       a 50 ps test there, while on the built tree the gate's lead (``ICGx1``
       CLK to GCLK, 56 to 93 ps at SS for 16 loads) would take the release
       loop's 60 ps to between -5 and -45 ps. A fallback judged at placement
       could never trigger.
     - high
     - The variant is chosen at the clock stage with propagated clocks at SS,
       with 50 ps on every gate enable and every register of ``u_picker`` and
       ``u_window`` (``make lp-gate-slack``). Each variant is estimated from
       the activity measured at RTL before it is built.
     - The activity on both locked workloads (``make lp-activity``); the
       clock-stage timing of the ready variant (``make lp-gate-slack``) and
       of the grant variant (``make lp-grant-trial``) in the development
       build and the release run.
   * - W2
     - Choosing other groups by a low enable rate picks the egress skid's
       spare, whose enable carries ``eg0_ready``, the top's worst setup end
       (52.4 ps), which would fall to about -30 ps; the output queue's spare
       load carries ``out_ready`` and the pending register's load the window
       check's result.
     - high
     - Only slice groups whose enable has a superset built from flip-flops
       alone are gated (the pending register on a check, each spare entry on
       a push at its pointer, each bank's data register on the march or a
       completion pending for the bank). Skid spares and every top unit stay
       ungated, so the 900 MHz part's top can be kept.
     - Clock-stage and sign-off timing of the low-power slice, the gating
       checks in every mode; the top's sign-off with the new slice's views.
   * - W3
     - 152 + 4 x 26.6 + 9.4 = 267.8 mW, not 277.9 mW: the FIFO macros' own
       models (about 10.2 mW) were left out, and the slice's 26.6 mW includes
       the banks' models.
     - low
     - The breakdown is restated from the released part's instance table;
       the aim stands on the estimate from the table and the activity.
     - The run record's power table by part (The low-power build, Where the
       power goes).

Review of the low-power build
-----------------------------

A reviewer with no part in the changes read the gated RTL, the chosen variant,
the gates' placement and tree, and the development sign-off figures against the
requirements and the plan, before the release run, and ran small checks of its
own on the development build. It found the gate enables, the assertion, the
lockstep runs and mutants, the variants' timing on the tree, the layout's
identity with layout-8 and the slice's sign-off sound. Findings L1 to L5:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The top's development sign-off (run top-lp-1) ended in FAIL, not
       OPEN: the frozen check stopped because its start was the final DEF
       itself (a copy), and the levels check read the slice's report, which
       still failed its record item.
     - high
     - The top, a byte copy of the 900 MHz part's top, has no frozen
       table, and ``make lp-top-kept`` compares the copy with that top's
       database, with a failing case (a copy whose DEF differs by one
       line). The slice is signed off with ``--record`` before the top.
     - ``make lp-top-kept`` and ``make lp-top-kept-case``.
   * - L2
     - Revision 0x02's own benches ran on RTL alone: the sign-off's
       extra benches feed coverage and mutants, and its gate-level runs
       take the locked benches only. The record said otherwise.
     - medium
     - ``make lp-change-benches`` runs the slice's STICKY bench, the ID,
       CONFLICT and parity bench and both marches on the synthesized and
       the final netlists of both levels. The record is corrected.
     - ``make lp-change-benches`` in run release-1.6.
   * - L3
     - The drop-in check compares the views' insertion tables alone. The
       slice's ``core_clk`` pin capacitance is 3.43 fF against the 900 MHz
       slice's 1.38 fF, and in the flat engine each slice's registers arrive
       21.3 ps later on average at SS (12.7 ps at TT, 8.4 ps at FF).
     - low
     - Not changed. The engine's port registers hold within the port skew,
       the kept top passes sign-off and flat timing with the new views, and
       the slices' own shift is shown beside the port groups in ``make
       lp-clock-report`` and stated in the integration notes. The views'
       insertion misses the drop-in's 10 ps at SS on the shortest path
       (24.8 ps), listed as open.
     - ``make lp-clock-report``, ``make lp-flat-timing`` and ``make
       lp-drop-in`` in run release-1.7.
   * - L4
     - The clock comparison held the ports to 30 ps where sign-off allows
       55.5 ps (5 % of the period), its port groups are the kept top's own
       registers, and neither it nor the tree-stage gate timing had a bad
       case.
     - low
     - The limit is sign-off's, the slices' groups are shown, and each check
       has a failing case (the 1 GHz grade's arrivals; a 150 ps limit on the
       tree).
     - ``make lp-clock-report-case``, ``make lp-gate-slack-case``.
   * - L5
     - The slice's chains are stitched again (one chain of 672), so the
       plan's "the chains are those of the released slice" was wrong, and
       the build had no scan-shift or four-state run of its own. The pending
       row named a flat drop that had not run.
     - low
     - The plan states the chains; ``make lp-scan-shift`` and ``make
       lp-fourstate`` run in the build's sign-off; the flat drop ran and its
       figures are in the pending row.
     - ``make lp-signoff`` in run release-1.6.
