Sign-off of both levels
=======================

Each level was run whole with ``signoff run signoff/NAME.toml --out build/signoff/NAME``,
every mode at the slow, typical and fast corners, on the final DEF and GDS, with 4 to 8
cores. Runs with ``--only`` between layouts are not listed, except the DRC draws
(`DRC window draws`_). Runs release-1, release-1.1, release-1.2, release-1.3, release-1.4, release-1.5, release-1.6 and release-1.7 are ``make signoff``
from a clean checkout.

Slice
-----

=======================  =========  =========  ==========================================================
Run                      Time       Verdict    Failed checks
=======================  =========  =========  ==========================================================
slice-1 (layout-1)       13 min     FAIL       clocks, electrical, drc, record, and all that needs the
                                               testbench, which was not in the checkout yet
slice-2                  18 min     FAIL       ir, record
slice-3 (layout-2)       20 min     FAIL       gatesim, power, ir, mutants, record
slice-4 (layout-2)       13 min     FAIL       gatesim, power, ir, mutants, record, each only because
                                               its pending row no longer failed
slice-5 (layout-2)       15 min     PASS       but without the specification's macro power
slice-6 (layout-4)       16 min     PASS
slice-7 (layout-5)       10 min     PASS
slice-8 (layout-6)       11 min     PASS
slice-9 (layout-6)       9 min      PASS       release-1.1, rebuilt from unchanged inputs
slice-10 (layout-8)      9 min      PASS       release-1.2, with spare cells
slice-11 (layout-8)      11 min     PASS       release-1.3, layout-8 rebuilt to the byte
slice-eco-1 (0x02)       11 min     PASS       release-1.3, revision 0x02 (rob_slice_eco)
slice-1ghz-1 (grade-3)   10 min     FAIL       record alone (no row yet); the 1 GHz grade
                                               (rob_slice_1ghz), development run
slice-12 (layout-8)      11 min     PASS       release-1.4, layout-8 rebuilt to the byte
slice-eco-2 (0x02)       11 min     PASS       release-1.4, revision 0x02 (rob_slice_eco)
slice-1ghz-2 (grade)     15 min     PASS       release-1.4, the 1 GHz grade (rob_slice_1ghz),
                                               29 passed
slice-d128-1 (d128-1)    11 min     FAIL       record alone (no row yet); the 512-domain
                                               derivative (rob_slice_d128), development run
slice-d128-2 (d128-1)    11 min     PASS       the 512-domain derivative, 28 passed, figures
                                               recorded (``runs/d128.rst``)
slice-d128-3 (d128-1)    11 min     PASS       29 passed, the derivative's streams without
                                               placement blockages, development run
slice-d128-4 (d128-2)    11 min     PASS       29 passed, closure, development run
slice-13 (layout-8)      9 min      PASS       release-1.5, layout-8 rebuilt to the byte
slice-eco-3 (0x02)       9 min      PASS       release-1.5, revision 0x02 (rob_slice_eco)
slice-1ghz-3 (grade)     10 min     PASS       release-1.5, the 1 GHz grade (rob_slice_1ghz),
                                               29 passed
slice-d128-5 (d128-2)    11 min     PASS       release-1.5, the derivative, 28 passed, figures
                                               recorded
slice-d128-6 (d128-2)    18 min     PASS       release-1.5, ``--release``, 29 passed
slice-lp-1 (lp-3)        10 min     FAIL       record alone (no row yet); the low-power build
                                               (rob_slice_lp), development run
slice-lp-2 (lp-3)        22 min     PASS       29 passed, figures recorded; 4 threads beside
                                               other runs, development run
slice-14 (layout-8)      9 min      PASS       release-1.6, layout-8 rebuilt to the byte, its
                                               stream without placement blockages
slice-eco-4 (0x02)       9 min      PASS       release-1.6, revision 0x02, 29 passed
slice-1ghz-4 (grade)     10 min     PASS       release-1.6, the 1 GHz grade, 29 passed
slice-d128-7 (d128-2)    12 min     PASS       release-1.6, the derivative, 28 passed
slice-lp-3 (lp-3)        9 min      PASS       release-1.6, the low-power build, 29 passed
slice-lp-4 (lp-3)        21 min     PASS       release-1.6, ``--release``, 30 passed, beside
                                               top-lp-3
slice-15 (layout-9)      17 min     FAIL       record alone (the release rate's new figure), goals
                                               open; development run, 4 threads
slice-1ghz-5 (g1ghz-4)   17 min     FAIL       record alone, goals open; development run, 4 threads
slice-16 (layout-9)      12 min     OPEN       release-1.7, goals open (892 releases per 1,000
                                               cycles), 28 passed, figures recorded
slice-d128-8 (d128-3)    14 min     OPEN       release-1.7, the derivative, goals open, 27 passed
slice-lp-5 (lp-4)        8 min      OPEN       release-1.7, the low-power build, goals open, 28
                                               passed
slice-1ghz-6 (g1ghz-4)   9 min      OPEN       release-1.7, the 1 GHz grade, goals open, 28 passed
=======================  =========  =========  ==========================================================

Slice-1 found four faults of the layout, each mended before slice-2:

.. code-block:: text

   fail slew/func/TT: 84.312 ps (at most 60), g_bank[0].u_bank.data[32]$_DFFE_PP_/CLK; 131 of 3998 pins over
   fail slew/func/SS: 55 pins over; worst _35697_/B 0.3226 ns (at most 0.32)
   fail port_buffers: 73 ports meet logic with no buffer or pad between: in_desc[0], ...
   fail rule/M6.W.2: 13 of 'Max. vertical width of M6 : 640nm' at (79.38, 39.69) in rob_slice, ...

The clock slew came from the banks' clock pins on the leaf nets of the bank channels, the
data slew from a net that the ECO did not repair, the port faults from ports without a
buffer of their own, and M6.W.2 from 0.864 um supply straps. The flow now gives each bank a
clock buffer of its own, repairs slew and capacitance in the ECO, buffers every port at
placement and draws 0.576 um straps (`Clock tree, routing and GDS of both levels`_).

Slice-2 measured the static drop for the first time, with the M5 supply columns at a pitch
of 5.4 um:

.. code-block:: text

   fail drop/VDD: 0.91257 % (at most 0.5), 6.39 mV at clock_buffer_g_bank_0__u_bank_u_sram_u_macro (20.52, 2.43)
   fail drop/VSS: 0.641 % (at most 0.5), 4.49 mV at clock_buffer_g_bank_0__u_bank_u_sram_u_macro (20.52, 2.16)

The drop peaks in the bank channels at the south edge, where the banks' clock buffers sit,
and reaches 3 to 4 mV over most of the bank area. The columns were then set 2.7 um apart.
The drop of that grid is not known: in slice-3 the testbench stopped on the stitched
netlist before it gave the activity that the drop needs.

Slice-3 passed setup, hold, clocks, electrical, DRC, LVS, equivalence, RTL comparison and
crossings in every mode. Its misses:

.. code-block:: text

   fail final/test=stream: fails from seed1, seed2, seed3, ones: BENCH FAIL (2559 errors),
        after: ERROR 3.346 ns: scan_out 111110, tied low until stitched
   error run: the workload test=stream fails on the final netlist: BENCH FAIL (2559 errors)
   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   error run: runs/signoff.csv has no row for rob_slice: run once with --record, and commit it

The testbench requires ``scan_out`` to stay low, as it was while the outputs were tied.
Once the chains are stitched ``scan_out`` carries the last flop of each chain, so the gate
runs, the power and the drop fail on that check alone. The mutant score and the missing
record are not faults of the layout.

Slice-4 ran on the same layout after the testbench stopped requiring ``scan_out`` low
and the benches were strengthened against the surviving mutants. Every check passed, and
each of the five that failed did so on its pending row alone:

.. code-block:: text

   fail pending/run: nothing fails under the pending row rob_slice:power:run: remove the row
   fail pending/all: nothing fails under the pending row rob_slice:mutants:all: remove the row

The rows were removed and slice-5, run with ``--record``, ended in
``SIGNOFF PASS rob_slice: 27 passed``. That run left out the specification's estimate of
4 mW for each bank. With ``macro_mw`` set to it, the drop rose to 0.87 % on VDD at
``g_bank[3]``. The M5 supply columns were then set 1.35 um apart (0.56 %) and widened from
0.12 to 0.216 um (0.37 %), which is layout-4. Slice-6 ran on layout-4 with the estimates
and ended in ``SIGNOFF PASS rob_slice: 27 passed``.

=========================  ============  ============
Figure (slice-6)           Value         Limit
=========================  ============  ============
setup slack                43.1 ps       0
hold slack                 15.9 ps       0
static drop                0.37 %        0.5 %
power (typical)            58.5 mW       with 32 mW of bank estimates
clock-pin slew (typical)   28.3 ps       60 ps
clock skew                 27.8 ps
=========================  ============  ============

=========================  ============  ============
Figure (slice-5)           Value         Limit
=========================  ============  ============
setup slack                52.2 ps       0
hold slack                 14.0 ps       0
static drop                0.34 %        0.5 %
power (typical)            26.5 mW
clock-pin slew (typical)   26.6 ps       60 ps
mutants caught             30 of 30      26
=========================  ============  ============

=========================  ============  ============
Figure (slice-3)           Value         Limit
=========================  ============  ============
setup slack                52.2 ps       0
hold slack                 14.0 ps       0
cell area                  3,733.9 um2
wire length                222,250 um
=========================  ============  ============

Top
---

Top-1 ran on layout-2, with the slice's GDS from layout-2 and the constraints before the
last change to the resets (`Flat timing`_).

=====================  =========  =========  ==========================================================
Run                    Time       Verdict    Failed checks
=====================  =========  =========  ==========================================================
top-1 (layout-2)       59 min     FAIL       constrained, crossings, mutants, levels, record
top-2 (layout-3)       29 min     FAIL       ir; crossings, constrained, levels and record only on
                                             pending rows that no longer failed
top-3 (layout-3)       stopped    none       stopped when the slice was rebuilt under it
top-4 (layout-4)       29 min     FAIL       drc, electrical; ir open
top-5 (layout-5)       30 min     FAIL       electrical (port_buffers); drc only on pending rows that
                                             no longer failed; ir open
top-6 (layout-6)       26 min     OPEN       ir open, on its ``tool:`` row alone
top-7 (layout-7)       25 min     OPEN       ir open, on its ``tool:`` row alone (release-1.1)
top-8 (layout-8)       22 min     OPEN       ir open, on its ``tool:`` row alone (release-1.2)
top-9 (layout-8)       25 min     OPEN       ir open, on its ``tool:`` row alone (release-1.3)
top-eco-1 (0x02)       25 min     OPEN       ir open, on its ``tool:`` row alone (release-1.3,
                                             revision 0x02, rob_top_eco)
top-1ghz-1 (grade-3)   25 min     FAIL       ir (4.6539 % VSS, 2.5764 % VDD, the point load;
                                             its pending row was written after this run),
                                             levels (slice-1ghz-1 without a record row),
                                             record; the 1 GHz grade, development run
top-10 (layout-8)      25 min     OPEN       ir open, on its ``tool:`` row alone (release-1.4)
top-eco-2 (0x02)       25 min     OPEN       ir open, on its ``tool:`` row alone (release-1.4,
                                             revision 0x02, rob_top_eco)
top-1ghz-2 (grade)     20 min     OPEN       ir open, on its ``tool:`` row alone (release-1.4,
                                             the 1 GHz grade, rob_top_1ghz), 29 passed
top-d128-1 (d128-1)    25 min     FAIL       ir (3.5599 % VSS, 3.4714 % VDD, the point load),
                                             coverage and mutants (its own bench not yet
                                             written), levels, record; the 512-domain
                                             derivative (rob_top_d128), development run
top-d128-2 (d128-1)    20 min     FAIL       ir alone, before its pending row; 28 passed,
                                             figures recorded
top-d128-3 (d128-1)    28 min     OPEN       ir open, on its ``tool:`` row alone; 28 passed,
                                             figures recorded (``runs/d128.rst``)
top-d128-4 (d128-1)    30 min     FAIL       levels and record: the slice's stream was written
                                             again after its run, so the slices carried no
                                             current (43.6 mW); development run
top-d128-5 (d128-1)    33 min     OPEN       ir open, on its ``tool:`` row alone, with the east
                                             VSS column's bump file (the same 3.5599 %);
                                             29 passed, development run
top-d128-6 (d128-2)    (stopped)  n/a        stopped after 8 minutes to start run release-1.5
top-11 (layout-8)      27 min     OPEN       ir open, on its ``tool:`` row alone (release-1.5)
top-eco-3 (0x02)       23 min     OPEN       ir open, on its ``tool:`` row alone (release-1.5,
                                             revision 0x02, rob_top_eco), 29 passed
top-1ghz-3 (grade)     25 min     OPEN       ir open, on its ``tool:`` row alone (release-1.5,
                                             the 1 GHz grade, rob_top_1ghz), 29 passed
top-d128-7 (d128-2)    29 min     OPEN       ir open, on its ``tool:`` row alone (release-1.5,
                                             the derivative), 28 passed, figures recorded
top-d128-8 (d128-2)    48 min     FAIL       ``--release`` (release-1.5, the derivative), on ir
                                             alone, 29 passed; 4 threads beside other runs
top-lp-1 (kept top)    23 min     FAIL       frozen (its start was the kept database itself),
                                             ir (3.9251 % VSS), levels (slice-lp-1's report);
                                             27 passed, figures recorded; development run
                                             (review finding L1)
top-12 (layout-8)      26 min     OPEN       ir open, on its ``tool:`` row alone (release-1.6)
top-eco-4 (0x02)       24 min     OPEN       ir open, on its ``tool:`` row alone (release-1.6,
                                             revision 0x02), 29 passed
top-1ghz-4 (grade)     24 min     OPEN       ir open, on its ``tool:`` row alone (release-1.6,
                                             the 1 GHz grade), 29 passed
top-d128-9 (d128-2)    27 min     OPEN       ir open, on its ``tool:`` row alone (release-1.6,
                                             the derivative), 28 passed
top-lp-2 (kept top)    20 min     OPEN       ir open, on its ``tool:`` row alone (release-1.6,
                                             the low-power build, 3.9251 % VSS), 29 passed
top-lp-3 (kept top)    21 min     FAIL       ``--release`` (release-1.6, the low-power build),
                                             on ir alone, 30 passed
top-13 (layout-9)      55 min     FAIL       levels (slice-15's record), record; ir open; 28
                                             passed; development run, 4 threads
top-14 (layout-9)      33 min     OPEN       ir and levels open (release-1.7), 28 passed; the
                                             merge bench without its reset_turn test
top-d128-10 (d128-3)   34 min     OPEN       ir and levels open (release-1.7, the derivative),
                                             27 passed; the merge bench without reset_turn
top-lp-4 (kept top)    19 min     FAIL       mutants (25 of 30, the merge's turn flop among the
                                             survivors) and frozen (its start was the final DEF
                                             itself); ir and levels open (release-1.7)
top-1ghz-5 (grade)     22 min     OPEN       ir and levels open (release-1.7, the 1 GHz grade),
                                             28 passed; mutants 29 of 30
top-lp-5 (kept top)    21 min     OPEN       ir and levels open (release-1.7, rerun after the
                                             reset_turn test and without the frozen table), 27
                                             passed; mutants 26 of 30
=====================  =========  =========  ==========================================================

It passed setup, hold, clocks, electrical, static drop, LVS, routing, equivalence, RTL
comparison, the bench and the gate runs. It also passed DRC (56 minutes of the run) and the goals (2,000 descriptors a kilocycle at egress, 12 cycles of latency, 2,572 cycles of BIST). Its misses:

.. code-block:: text

   fail port_hold: 2 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): core_rst_n, reg_rst_n
   fail other/core_rst_n: core_rst_n: matches no crossing that an earlier entry has not taken
   fail reset/core_rst_n: core_rst_n to u_reset_dist.port_east_stage: stage 1 of 2 (u_reset_dist.port_east_stage)
        must feed one flip-flop of its own clock and nothing else, and feeds u_egress0.u_skid.main_valid, ...

``port_hold`` came from the shift-mode constraints of that run, which cut hold on the reset
pins while they kept an input delay. The constraints now give the resets no input delay in
shift and a bound in every mode, which flat timing passed. The top has not been run again
since.

The crossing check finds no crossing in shift, where scan holds every flop on its scan
input, so the configuration's shift entry for the resets matches nothing. In func and bist
it follows ``core_rst_n`` through the test-mode bypass of ``rob_reset_sync`` straight to the
first stages of ``rob_reset_dist``, whose outputs fan out to the port registers, so it
takes those stages for a synchroniser that feeds more than one flop.

The mutant score was 70 % (21 of 30, at least 85). ``levels`` fails because the slice's own
run did not pass, and the record has no row yet, as at the slice.

=========================  ============  ============
Figure (top-1)             Value         Limit
=========================  ============  ============
setup slack                24.2 ps       0
hold slack                 10.8 ps       0
power                      19.5 mW
cell area                  4,218.7 um2
wire length                249,890 um
=========================  ============  ============

The top's own timing rests on the slices' Liberty views as given. These carry the slice's
clock insertion only for the tree builder, so paths into and out of the slices are timed
by flat timing alone.

Top-2 ran on layout-3, which removed the test-mode reset bypass, let ``test_mode`` hold
the top's clock gates open and cut the parity counters to 16 bits. The crossing check
then found the reset scheme in every mode, and port hold, mutants (26 of 30), levels
(the slice's run says PASS) and goals passed. Its one real miss was the static drop,
which had passed in top-1 only because the slice's run then gave no power:

.. code-block:: text

   fail drop/VDD: 4.2661 % (at most 2.5), 29.9 mV at u_slice1 (250.446, 182.25)
   fail drop/VSS: 4.3994 % (at most 2.5), 30.8 mV at u_slice2 (81.54, 41.85)

The check loads each slice with its whole current at one terminal in its centre, so the
drop is that of a 38 mA point load on the top's mesh. Every other node of its voltage
table is within 8.8 mV:

.. code-block:: text

   ok   VDD 1.251 % (8.75 mV) at clock_buffer_u_fifo1_u_sram1_u_macro (248.9940, 82.8900), at most 2.5 %
   ok   VSS 1.245 % (8.72 mV) at FILLER_489_5940 (323.1900, 134.4600), at most 2.5 %

That is scripts/check_drop.py, which reads the run's tables and leaves out the slice
terminals. It does not measure the top's grid over the slices, where the slices draw
their current, so the drop there is not known. The item stands in signoff/pending as a
fault of the check.

=========================  ============  ============
Figure (top-2)             Value         Limit
=========================  ============  ============
setup slack                22.7 ps       0
hold slack                 13.9 ps       0
power (typical)            125.4 mW
cell area                  4,168.9 um2
wire length                248,230 um
=========================  ============  ============

Top-4 ran on layout-4, the first top built against the current slice's views, with the
specification's macro power estimates at both levels (4 mW a bank, 6 mW a FIFO macro).
It ended ``SIGNOFF FAIL rob_top (not signed off): 26 passed; failed: drc, electrical;
open: ir``. The DRC misses:

.. code-block:: text

   fail rule/M4.W.3: 2299 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (4.80, 180.23) in rob_top, ...
   fail rule/M5.AUX.3: 27091 of 'M5 may not bend' at (34.99, 131.51) in rob_top, ...

Every M4.W.3 marker lies inside a slice outline and every M5.AUX.3 marker outside. The
first came with layout-4 of the slice (M5 supply columns of 0.216 um); the slice's own
run, which checks 36 of its 128 windows, found none. The cause of the second is not found
yet: top-2 on layout-3 had none in the same windows. The other misses:

.. code-block:: text

   fail slew/func/SS: 35 pins over; worst _29830_/A2 0.4121 ns (at most 0.32), _29828_/A2 0.4121 ns (at most 0.32)
   fail drop/VDD: 9.4344 % (at most 2.5), 66 mV at u_slice1 (250.452, 182.25)
   fail drop/VSS: 9.7287 % (at most 2.5), 68.1 mV at u_slice2 (81.54, 41.85)

The 35 pins are the loads of one ``INVx1`` (``_29688_``) on net ``_16036_``, which the
ECO of layout-4 left unbuffered; the next ECO round must repair it. The drop at the
slices is again the point load of the check, now with 58.5 mW a slice. The project's own
check over the top's cells and macros reads the run's voltage tables:

.. code-block:: text

   MISS VDD 2.521 % (17.65 mV) at u_fifo0.u_sram0.u_macro (286.5680, 120.6240), at most 2.5 %
   MISS VSS 2.883 % (20.18 mV) at u_fifo0.u_sram1.u_macro (313.3320, 120.2400), at most 2.5 %

With 6 mW on each FIFO macro the eg0 pair on the north side of the spine now misses by
a little. Closer bump feeds or wider M8 and M9 straps over that pair are the next step,
and were not tried in this pass.


.. _Flat timing: flat_timing.rst

Slice-7, slice-8, top-5 and top-6
---------------------------------

The closure of top-4's misses is recorded in `closure`_. Slice-7 ran on layout-5, whose M5
columns are 0.12 um at 0.81 um, and passed with 0.40 % of drop. Top-5 on layout-5 had no
M5.AUX.3, M4.W.3 or slew miss left, so those rows were removed, and it found one new
miss:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

Slice-8 and top-6 ran on layout-6. Slice-8 ended ``SIGNOFF PASS rob_slice: 28 passed`` and
top-6 ``SIGNOFF OPEN rob_top (not signed off): 28 passed; open: ir``. The one open item is
the ir check's point load of each slice, now smaller with the new grid:

.. code-block:: text

   fail drop/VSS: 4.1789 % (at most 2.5), 29.3 mV at u_slice1 (250.452, 182.25) [open: tool: ...]

=========================  ============  ============  ============
Figure                     slice-8       top-6         Limit
=========================  ============  ============  ============
setup slack (SS)           35.0 ps       49.9 ps       0
hold slack (FF)            16.1 ps       12.3 ps       0
static drop (command)      0.40 %        4.18 % VSS    0.5 %, 2.5 %
power (typical)            58.5 mW       277.9 mW      with the macro estimates
clock-pin slew (typical)   26.8 ps       22.7 ps       60 ps
clock skew                 30.2 ps       47.6 ps
placed cells               25,442        28,607
DRC markers judged         0             0             0
=========================  ============  ============  ============

.. _closure: closure.rst
.. _DRC window draws: drc_draws.rst
.. _Clock tree, routing and GDS of both levels: layout.rst

Release-1
---------

Run release-1 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record BUDGET_RUN=release-1``
from a clean checkout of commit ``5cad25b`` in a folder beside the project's own, so that
the lock check applies. It rebuilt both levels from the RTL to GDS and gave the same
stage figures as layout-6 (slice ECO 18.2 ps setup, 16.4 ps hold, 25,442 cells; top 47.8 ps,
12.5 ps, 28,607 cells), then ran both sign-offs and every project check:

.. code-block:: text

   SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rob_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   SCANSHIFT PASS (slice and top), scanshift_bad: failed as it must
   flat func ss: setup 19.4 ps (tns 0.0), hold 36.2 ps (tns 0.0)
   flat func ff: setup 175.0 ps (tns 0.0), hold 12.4 ps (tns 0.0)
   flat budget cases: failed as they must
   flat IR drop: PASS, tests/cases/flat_ir_cut_feed.py: failed as it must
   CHECK PASS rob_slice, CHECK PASS rob_top (read path 512 and 256 pins)
   ENGINE MARCH PASS, ENGINE SHIFT PASS, ENGINE RESET PASS, and their four bad cases
   SLVT share 0.79%, VT PASS; OUTLINE PASS rob_slice, OUTLINE PASS rob_top

The figures match slice-8 and top-6 to the last digit. The engine runs simulated
``build/rob_top/views/rob_top.v`` with ``build/rob_slice/views/rob_slice.v`` in all four
slices: the march took 2,572 cycles, clean and with a stuck bit in ``u_slice2.g_bank[5]``
and in ``u_fifo1.u_sram0``, each setting exactly its fail bit; 32 chains shifted (15,992
slice and 4,934 top flip-flops, longest 691); the reset run saw no unknown control output.

The release bars were then applied on the same build, with the pending list of commit
``157f637``:

.. code-block:: text

   signoff run signoff/rob_slice.toml --release -j 4 --out build/signoff/release_rob_slice
   SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/rob_top.toml --release -j 4 --out build/signoff/release_rob_top
   SIGNOFF FAIL rob_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The top fails the release bars on its one open item, the ir check's point load, as it must
while that item is open.

Release-1.1
-----------

Run release-1.1 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record BUDGET_RUN=release-1.1``
from a clean checkout of commit ``d0e3ff6`` into an empty build folder, beside the
project's own so that the lock check applies. It rebuilt both levels from the RTL to GDS.
The slice's databases equal layout-6's to the byte (ECO 18.2 ps setup, 16.4 ps hold,
25,442 cells), and the top gave layout-7 (ECO 52.4 ps, 15.1 ps, 24,714 cells), as in the
runs before it. It then ran both sign-offs, as slice-9 and top-7, and every project check:

.. code-block:: text

   SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rob_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   fail drop/VSS: 4.1793 % (at most 2.5), 29.3 mV at u_slice1 (250.452, 182.25) [open: tool: ...]
   SCANSHIFT PASS (slice and top), scanshift_bad: failed as it must
   flat func ss: setup 19.4 ps (tns 0.0), hold 33.2 ps (tns 0.0)
   flat func ff: setup 180.4 ps (tns 0.0), hold 15.1 ps (tns 0.0)
   flat shift ff: setup 1011.7 ps (tns 0.0), hold 15.1 ps (tns 0.0)
   flat budget cases: failed as they must
   flat IR drop: PASS (1.78 % VDD, 2.07 % VSS), tests/cases/flat_ir_cut_feed.py: failed as it must
   CHECK PASS rob_slice, CHECK PASS rob_top (read path 512 and 256 pins)
   ENGINE MARCH PASS, ENGINE SHIFT PASS, ENGINE RESET PASS, and their bad cases
   SLVT share 1.01%, VT PASS; OUTLINE PASS rob_slice, OUTLINE PASS rob_top

The top's sign-off figures: setup 54.3 ps (func, SS), hold 13.2 ps (FF), clock-pin slew
24.3 ps at TT, port register skew 36.7 ps (at most 55.5 ps), power 277.3 mW at TT of which
268.2 mW in the macros, 24,714 placed cells. Its DRC draw covered 157 of the 782 windows
with no judged marker. The mutant draws left the same survivors as release-1 (slice 97;
top 2 and 106), with top 96 proved equivalent. The engine runs simulated the final
netlists of both levels: the march took 2,572 cycles, clean and with a stuck bit in
``u_slice2.g_bank[5]`` and in ``u_fifo1.u_sram0``, each setting exactly its fail bit; 32
chains shifted (longest 691); the reset run saw no unknown control output.

The release bars were then applied on the same build, with the pending list of commit
``d0e3ff6``:

.. code-block:: text

   signoff run signoff/rob_slice.toml --release -j 3 --out build/signoff/release_rob_slice
   SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/rob_top.toml --release -j 4 --out build/signoff/release_rob_top
   SIGNOFF FAIL rob_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The top fails the release bars on its one open item, the ir check's point load, as it must
while that item is open.

Release-1.2
-----------

Run release-1.2 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record BUDGET_RUN=release-1.2``
from a clean checkout of commit ``43da5c4`` into an empty build folder. It rebuilt both
levels from the RTL to GDS, with spare cells, and gave layout-8 (slice ECO 21.2 ps setup,
16.2 ps hold, 25,943 cells of which 420 spares; top 48.0 ps, 15.2 ps, 25,750 cells of which
810 spares), whose databases equal those of the last candidate to the byte
(``runs/spares.rst``). It then ran both sign-offs, as slice-10 and top-8, and every project
check:

.. code-block:: text

   SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rob_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   fail drop/VSS: 4.1843 % (at most 2.5), 29.3 mV at u_slice1 (250.452, 182.25) [open: tool: ...]
   SCANSHIFT PASS (slice and top), scanshift_bad: failed as it must
   flat func ss: setup 23.6 ps (tns 0.0), hold 36.9 ps (tns 0.0)
   flat func ff: setup 178.4 ps (tns 0.0), hold 15.2 ps (tns 0.0)
   flat shift ff: setup 1013.0 ps (tns 0.0), hold 15.2 ps (tns 0.0)
   flat table case: failed as it must
   flat budget cases: failed as they must
   flat IR drop: PASS (1.86 % VDD, 2.07 % VSS), tests/cases/flat_ir_cut_feed.py: failed as it must
   CHECK PASS rob_slice, CHECK PASS rob_top (read path 512 and 256 pins)
   SPARES PASS rob_slice: 28 clusters, 392 spares and 28 cluster ties, 28 spare flops, share 1.51 % ...
   SPARES PASS rob_top: 54 clusters, 756 spares and 54 cluster ties, 54 spare flops, share 2.94 % ...
   spare cases: failed as they must, and the good layout passed
   ENGINE MARCH PASS, ENGINE SHIFT PASS, ENGINE RESET PASS, and their bad cases
   SLVT share 1.18%, VT PASS; OUTLINE PASS rob_slice, OUTLINE PASS rob_top

The engine runs simulated the final netlists of both levels: the march took 2,572 cycles,
clean and with a stuck bit in ``u_slice2.g_bank[5]`` and in ``u_fifo1.u_sram0``; 32 chains
shifted (slice chains 671, top chains 698 to 699 and 97); the reset run saw no unknown
control output.

The ir check was run again in this release, as its row is a fault of the command, and
read the same 4.18 % at the same terminal. The top's sign-off figures: setup 51.2 ps (func,
SS), hold 14.3 ps (FF), clock-pin slew 25.0 ps at TT, port register skew 34.4 ps (at most
55.5 ps), power 278.0 mW at TT of which 268.5 mW in the macros and slices, 25,750 placed
cells. The slice's: setup 34.0 ps, hold 15.6 ps, clock-pin slew 28.1 ps, port register skew
14.1 ps, power 58.6 mW, drop 0.40 % (VDD) and 0.33 % (VSS) in its own run. The mutant draws
left the same survivors as before (slice 97; top 2 and 106), with top 8 and 96 proved
equivalent (``runs/mutants.rst``).

An earlier whole run (of commit ``d882aa2``, trial-j of ``runs/spares.rst``) passed the same
checks but moved 882 of the top's pins from release 1.1's places. Its slice sign-off had
first stopped at once with ``SIGNOFF ERROR`` (its folder held files that a run stopped
before it had written as it ended); the sign-off targets were started again on the same
build. That run's figures are not the release's.

The release bars were then applied on the same build:

.. code-block:: text

   signoff run signoff/rob_slice.toml --release -j 4 --out build/signoff/release_rob_slice
   SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/rob_top.toml --release -j 6 --out build/signoff/release_rob_top
   SIGNOFF FAIL rob_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The top fails the release bars on its one open item, the ir check's point load, as it must
while that item is open.

Run release-1.3
---------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record BUDGET_RUN=release-1.3`` from a clean
checkout of ``2e3141e`` into an empty build folder rebuilt both levels of layout-8 (their
``5_eco.def`` files equal run release-1.2's, byte for byte) and signed them off as
slice-11 and top-9, with every project check and bad case of release 1.2. Beside them it
made the metal-only change of revision 0x02 and signed it off whole as slice-eco-1 and
top-eco-1 with the change configurations (``runs/eco_change.rst``): SIGNOFF PASS for
``rob_slice_eco`` (29 passed) and SIGNOFF OPEN for ``rob_top_eco`` (29 passed, open ir on
its ``tool:`` row, 4.1841 % VSS at ``u_slice1`` against 4.1843 % at the base). The base's
figures are release-1.2's: slice setup 34.0 ps and hold 15.6 ps, top 51.2 and 14.3 ps,
flat 23.6 and 15.2 ps, flat drop 1.86 % VDD and 2.07 % VSS, power 278.0 mW. The run took
77 minutes from the clean checkout.

The release bars were then applied to the change on the same build:

.. code-block:: text

   signoff run signoff/rob_slice_eco.toml --release -j 7 --out build/signoff/release_rob_slice_eco
   SIGNOFF PASS rob_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/rob_top_eco.toml --release -j 7 --out build/signoff/release_rob_top_eco
   SIGNOFF FAIL rob_top_eco (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

The changed top fails the release bars on its one open item, the ir check's point load, as
the released top does.

Run release-1.4
---------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record BUDGET_RUN=release-1.4`` from a clean
checkout of ``545cb0c`` into an empty build folder rebuilt layout-8 and the change of
revision 0x02 to the byte (all four ``5_eco.def`` files equal run release-1.3's) and
signed them off as slice-12, top-10, slice-eco-2 and top-eco-2, with the verdicts and
figures of run release-1.3. It then built the 1 GHz grade of both levels from the sources
(its DEFs equal development run grade-3's) and signed it off whole as slice-1ghz-2 and
top-1ghz-2 with the grade's configurations (``runs/grade.rst``): SIGNOFF PASS for
``rob_slice_1ghz`` (29 passed: setup 31.4 ps, hold 11.3 ps, 65.1 mW, 1,000 releases per
1,000 cycles) and SIGNOFF OPEN for ``rob_top_1ghz`` (29 passed: setup 10.1 ps, hold 3.9 ps,
309.2 mW, egress 2,000, latency 12, march 2,572; open ir on its ``tool:`` row, 4.6539 % VSS
at ``u_slice1`` and 2.5764 % VDD at ``u_slice2``).

The release bars were then applied to the grade on the same build:

.. code-block:: text

   signoff run signoff/rob_slice_1ghz.toml --release -j 7 --out build/signoff/release_rob_slice_1ghz
   SIGNOFF PASS rob_slice_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/rob_top_1ghz.toml --release -j 6 --out build/signoff/release_rob_top_1ghz
   SIGNOFF FAIL rob_top_1ghz (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults


The grade's top fails the release bars on its one open item, the ir check's point load,
as the 900 MHz top does. The run took 165 minutes from the clean checkout, of which about
80 for the grade.

Function checks after release 1.7
---------------------------------

Run fn-1 (27 December 2026) ran ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants,gatesim -j 3 or 4`` for every part at commit
``6bda39f``, which adds two extra benches to every configuration:
``tb/rob_top_full_tb.sv`` (both egress ports held until their FIFOs fill, then
every descriptor's order and content; the march's 2,572 cycles) and
``tb/rob_slice_reset_tb.sv`` (every domain, sticky bit, counter and the wait
status moved away from reset, then reset idle and in traffic). The 900 MHz part
ran in the development checkout, the others in the release checkout brought to
the same commit, on the netlists of run release-1.7. Every level gave SIGNOFF
PARTIAL with its six checks passed.

=================  ===============  ===============  ====================  ================
Configuration      Mutants, all     Mutants,         Own bench alone       Coverage, lines
                                    control          (all / control)       and branches
=================  ===============  ===============  ====================  ================
rob_slice          30 of 30         19 of 20         100.0 / 95.0 %        100 / 99.5 %
rob_top            29 of 30         19 of 20         93.3 / 95.0 %         100 / 99.7 %
rob_slice_1ghz     30 of 30         19 of 20         100.0 / 95.0 %        100 / 99.5 %
rob_top_1ghz       29 of 30         19 of 20         93.3 / 95.0 %         100 / 99.7 %
rob_slice_d128     30 of 30         19 of 20         100.0 / 95.0 %        99.5 / 99.0 %
rob_top_d128       29 of 30         19 of 20         93.3 / 90.0 %         99.7 / 99.5 %
rob_slice_lp       29 of 30         19 of 20         93.3 / 95.0 %         100 / 99.5 %
rob_top_lp         26 of 30         19 of 20         83.3 / 95.0 %         100 / 99.7 %
=================  ===============  ===============  ====================  ================

Against run release-1.7, the 900 MHz and derivative tops catch the merge's turn
flop kept over a core reset (draw 10) with the merge bench's ``reset_turn``
test, which their release sign-off ran without, and the low-power slice catches
its per-domain gate that stays shut in reset (draw 23) with the new slice bench.
The other survivors were read in the RTL, and none of them shows at a port:

- Draw 3 at the tops, the slice's march done flag set a cycle early: the FIFO
  engine's march ends about 1,275 cycles after the slices' and sets
  ``BIST_CYCLES``, so the controller never waits on the slice's flag. The slice
  bench sees it (1,291 cycles in place of 1,292) but accepts 1,280 to 1,400.
- Draws 106 and 107 at the tops, a bank's capture gate held open, and draw 97
  at the slices, the march engine's gate held open: the extra loads take the
  value that the next use would load anyway.
- At the low-power build, draw 3 of the top (a spare entry of the output queue
  written on a push into an empty queue, where the entry is free), draw 8 (the
  reset value of the parity sticky clear, which is back to 0 on the first edge
  after the reset, before any completion can be taken), draw 9 (a bank's data
  gate held open), draw 97 (the reset of the egress transfer flag, whose input
  ``eg<p>_valid`` is already held low by the earlier port reset), and draws 3
  and 109 of the slice (a domain's gate held open).

The command's prover could not settle them: it reports a loop or a cell that it
cannot model. At a release the low-power top's own bench alone gives 25 of 30,
below the bar of 26.
