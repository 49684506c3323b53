Flat timing across both levels
==============================

``make flat-timing`` runs ``scripts/flat_timing.tcl`` in OpenSTA once for each mode and
corner. Each run reads the top's final netlist and parasitics, the slice's final netlist,
and the slice's parasitics under each of the four instances (``read_spef -path``), then the
top's constraints of that mode. The slices' memory test select gets the value that the
slice's own constraints give it in that mode. A run fails on any setup or hold violation,
and the target fails if any run does.

First pass
----------

The first pass met func and bist at FF but missed setup at SS by 32.8 ps (TNS 99.3 ps),
from a slice's output register through the top's merge to the release FIFO's fill counter:

.. code-block:: text

   Startpoint: u_slice2/u_outq.head_valid$_SDFFE_PP0P_
   Endpoint: u_fifo1.fill[9]$_DFF_P_
    520.0  520.0   clock network delay (propagated)
    404.5 1515.5   clock network delay (propagated)
           -32.8   slack (VIOLATED)

The slice's registers were clocked 115 ps after the top's capture register. The top had
balanced its tree against a slice insertion delay of about 233 ps from the slice's SS view,
where the slice's tree measures 295 ps in OpenSTA. The view had been written from a timer
that still held placement estimates (`Clock tree, routing and GDS of both levels`_). With
the extracted wires in the timer the view gives 340 ps, and the same path met.

The first pass also stopped in shift mode, since the top's constraints returned early there
and OpenSTA's own reader refuses a return at the top level. The script now sources the
constraints inside a procedure.

Shift mode
----------

The second pass met func and bist at both corners and missed hold in shift:

=====  ======  ==========  =========  ==============================================================
Mode   Corner  Setup (ps)  Hold (ps)  Failing endpoint
=====  ======  ==========  =========  ==============================================================
shift  SS      5,396.7     -290.3     ``u_csr_front.u_request_sync.first_stage`` from ``reg_clk``
shift  SS                  -27.2      ``u_core_reset_sync.u_sync.first_stage`` from ``core_rst_n``
shift  FF      5,659.5     -163.6     ``u_csr_front.u_request_sync.first_stage`` from ``reg_clk``
=====  ======  ==========  =========  ==============================================================

The top's constraints left out the reset bounds and the register crossings in shift mode,
so both clocks ran at 10 ns as if related, and the reset pins were timed for hold like data.
Both clocks stay asynchronous and both resets asynchronous in every mode, so the crossing
exceptions and the resets' hold exceptions now apply in all three modes.

The first try also applied the resets' ``set_max_delay`` bounds in shift, where the resets
still had a 4 ns input delay, which the bound of 1,111 ps then included. Shift setup missed
by 3,819.9 ps from ``core_rst_n`` to ``u_reset_dist.slice_stage[0]``. The second try left the
bounds out in shift, and sign-off then failed the resets as ports timed for setup with hold
cut (``constrained``, item ``port_hold``). The resets now have no input delay in shift and
keep their bounds in every mode, as asynchronous pins.

Final pass
----------

With the exceptions in every mode, all six runs pass (about 2.5 minutes a run, 3 threads).
The func and bist runs are from the constraints before the last change to the resets,
which left those modes as they were, and the shift runs are from the final constraints:

=====  ======  ==========  =========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  =========
func   SS      9.9         31.6
func   FF      167.5       11.3
bist   SS      11.2        31.6
bist   FF      167.5       11.3
shift  SS      715.8       39.5
shift  FF      918.4       12.5
=====  ======  ==========  =========

Shift setup is far below the 10 ns period because the reset bounds of 1,111 ps hold there
too.

Layout-3 (the top rebuilt after the last RTL change, the slice of layout-2) was timed
again with the same target, and passed in every mode and corner:

=====  ======  ==========  =========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  =========
func   SS      5.2         37.0
func   FF      170.8       14.4
bist   SS      5.2         37.0
bist   FF      171.0       14.4
shift  SS      915.1       37.0
shift  FF      1017.4      14.4
=====  ======  ==========  =========

That run still read the slice's netlist, SPEF and views of layout-1, since the views had
not been rewritten since then (runs/runs.rst). Layout-4 is the first timed flat with the
current slice, and passed in every mode and corner:

=====  ======  ==========  =========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  =========
func   SS      7.0         28.3
func   FF      168.9       12.9
bist   SS      7.8         28.3
bist   FF      168.7       12.9
shift  SS      924.0       36.1
shift  FF      1020.5      15.6
=====  ======  ==========  =========

The 7.0 ps of setup at SS is the smallest margin of the whole engine.

Layout-6 (run release-1)
------------------------

``make flat-timing`` in run release-1 (``make signoff`` from a clean checkout)
passed every mode at both corners:

=====  ======  ==========  =========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  =========
func   SS      19.4        36.2
func   FF      175.0       12.4
bist   SS      19.4        36.2
bist   FF      174.9       14.9
shift  SS      932.0       36.2
shift  FF      1021.4      14.9
=====  ======  ==========  =========

The worst setup path no longer crosses the boundary. It lies inside a slice,
from a window register to an input register, and meets its own run's 35.0 ps
in the slice alone but 19.4 ps flat, since the flat constraints clock the
slice's launch register at 579.9 ps and its capture register at 512.6 ps:

.. code-block:: text

   Startpoint: u_slice3/u_window.expected[457]$_SDFFE_PP0P_
   Endpoint: u_slice3/u_input.main_data[73]$_DFFE_PP_
    579.9  579.9   clock network delay (propagated)
             19.4   slack (MET)

The boundary groups' slack is given per slice instance in doc/budgets.rst
(``make flat-budgets``).

Layout-7 (run release-1.1)
--------------------------

Run release-1.1 (``make signoff THREADS=8`` from a clean checkout of d0e3ff6) timed layout-7
flat with the same target, and every mode passed at both corners. Its slice is the layout of
layout-6, so only the top changed. The table below was generated by ``scripts/flat_table.py``
from the six logs of that run (``python3 scripts/flat_table.py build`` on its build folder):

=====  ======  ==========  =========  ============================================  =====================================================
Mode   Corner  Setup (ps)  Hold (ps)  Worst setup endpoint                          Worst hold endpoint
=====  ======  ==========  =========  ============================================  =====================================================
func   SS      19.4        33.2       ``u_slice0/u_input.main_data[73]$_DFFE_PP_``  ``u_csr_front.field_wdata[28]$_DFF_P_``
func   FF      180.4       15.1       ``u_egress0.u_skid.main_data[29]$_DFFE_PP_``  ``u_top_regs.response[28]$_DFFE_PP_``
bist   SS      19.4        33.2       ``u_slice0/u_input.main_data[73]$_DFFE_PP_``  ``u_csr_front.field_wdata[28]$_DFF_P_``
bist   FF      180.8       15.1       ``u_egress0.u_skid.main_data[29]$_DFFE_PP_``  ``u_top_regs.response[28]$_DFFE_PP_``
shift  SS      902.6       37.1       ``u_csr_front.read_data_out[28]$_DFFE_PP_``   ``u_crossbar.lane[2].u_skid.main_data[47]$_DFFE_PP_``
shift  FF      1011.7      15.1       ``u_csr_front.read_data_out[28]$_DFFE_PP_``   ``u_top_regs.response[28]$_DFFE_PP_``
=====  ======  ==========  =========  ============================================  =====================================================

Against layout-6, setup at SS is unchanged at 19.4 ps, setup at FF rose by 5 to 6 ps, hold at
SS fell from 36.2 to 33.2 ps and hold at FF rose from 12.4 to 15.1 ps. In shift mode the
worst setup path at SS is now the read data's one-period bound (``read_data_hold`` to
``read_data_out``), at 902.6 ps against 932.0 ps.

The worst setup path of the engine is still the window path inside a slice. Slices 0, 2 and
3 all report it at 19.4 ps, slice 0 first, and the logs show only three paths a group:

.. code-block:: text

   Startpoint: u_slice0/u_window.expected[457]$_SDFFE_PP0P_
   Endpoint: u_slice0/u_input.main_data[73]$_DFFE_PP_
    585.2  585.2   clock network delay (propagated)
    517.3 1628.3   clock network delay (propagated)
    -33.0 1595.3   clock uncertainty
     50.6 1645.9   clock reconvergence pessimism
            19.4   slack (MET)

Slice 2 is clocked at 578.5 and 511.9 ps and slice 3 at 578.9 and 512.2 ps, with 49.4 ps of
credit each, and both end at the same 19.4 ps. The worst hold path is at FF in every mode,
a scan hop between two registers of the top's register block (``QN`` straight to ``SI``,
35.6 ps of data path):

.. code-block:: text

   Startpoint: u_top_regs.response[25]$_DFFE_PP_
   Endpoint: u_top_regs.response[28]$_DFFE_PP_
    265.5  265.5   clock network delay (propagated)
    303.0  303.0   clock network delay (propagated)
      8.0  311.0   clock uncertainty
    -31.8  279.2   clock reconvergence pessimism
            15.1   slack (MET)

Both excerpts are from the logs of run release-1.1 (func mode), which already hold the worst
paths, so no path report had to be made again for the table. The script stops with exit
status 1 on a missing log, a log without its summary or ``FLAT PASS``/``FLAT FAIL`` line, a
path without its slack, or a summary or slack line that it cannot read. It also stops when
the worst reported path of a check does not give the summary's slack. On a copy of the
release-1.1 logs with ``flat_func_ss.log`` cut after line 200, in the middle of a path, it
failed as it must:

.. code-block:: text

   $ python3 scripts/flat_table.py COPY; echo $?
   flat_table.py: COPY/rob_top/logs/flat_func_ss.log: last path has no slack
   1

A copy without ``flat_bist_ff.log``, one with a slack line changed to ``slack (MET?)`` and one
without the summary line of ``flat_shift_ss.log`` failed the same way, each naming the file
and line.

Window path, flat and alone
---------------------------

The slice's own sign-off in run release-1.1 gives 35.0 ps at SS, while the flat run gives
19.4 ps on a path inside the slice. The path of slice 3 was timed again in two sessions of
OpenSTA at SS in func mode. The flat session read the same inputs as ``make flat-timing``
(both levels' final netlists and parasitics from run release-1.1, the top's constraints of
d0e3ff6 and the slices' memory test select), and gave 19.39 ps, as the log does. The slice session
read the slice's final netlist and parasitics from the same build with
``constraints/rob_slice.sdc``. Both printed the path with its clock paths expanded. The third
column is the sign-off's own timing report of the same path (func, SS), which reads the
parasitics of the sign-off's own extraction:

===========================================  =========  =============  ==================
Figure (ps)                                  Flat       Slice alone    Slice sign-off
===========================================  =========  =============  ==================
Launch clock arrival, late                   578.9      369.0          368.5
Capture clock arrival, early                 512.2      326.2          325.3
Common part, late less early (credit)        49.4       25.5           25.6
Launch branch beyond the common part         152.7      152.7          151.3
Capture branch beyond the common part        135.4      135.4          133.7
Clock cost (launch less capture and credit)  17.2       17.2           17.6
Data path                                    1019.3     1019.3         1002.0
Setup time                                   22.1       22.1           22.1
Slack                                        19.4       19.4           36.3
===========================================  =========  =============  ==================

The two clock paths part at the output of the slice's ``clkbuf_leaf_0_core_clk`` in every
run, so the top's tree lies wholly in the common part. The top adds 209.9 ps to the late
launch and 186.0 ps to the early capture, and the credit grows by the same 23.9 ps (from 25.5
to 49.4 ps). The 67 ps between launch and capture in the flat run are the 43 ps that the
slice alone shows (25.5 ps of derate on the slice's shared tree and 17.2 ps from its
branches) and 24 ps of derate on the top's shared tree, and the credit returns both shared
parts. The branches beyond the common part are the same cells and wires in both sessions.
With the derates set to 1 they differ by 2.9 ps (145.4 against 142.6 ps), and the derates
add 14.4 ps on them, which gives the 17.2 ps of clock cost in both. The data path agrees to
0.01 ps. The input delay reference of the slice (the register nearest the mean arrival) does
not enter this path, which runs from register to register.

The flat run and the slice alone therefore give the same slack when they read the same
parasitics. None of the difference comes from derates beyond the shared part, from the credit,
from the slice's branch placement or from the top's clock arrival (0.0 ps for each). The gap
to 35.0 ps comes from two other things:

==================================================================  ======
Step from the sign-off's 35.0 ps to the flat 19.4 ps                ps
==================================================================  ======
Sign-off's worst endpoint (``u_window.expected[404]``) to this one  +1.3
Data path, sign-off's extraction to the router's                    -17.3
Clock cost, sign-off's extraction to the router's                   +0.4
Top's tree, derate less credit, and the flat reading                0.0
==================================================================  ======

The router's parasitics put up to 10 % more load on nearly every net of the path (5.51
against 5.29 fF on the launch register's output, 2.69 against 2.44 fF on ``_32150_``), and
each stage is slower by 0.1 to 2.4 ps. With the router's parasitics the window path is also
the slice's own worst (19.39 ps in the slice session), and ``u_window.expected[404]``, the
sign-off's worst, has 24.0 ps in both sessions. The reading in the layout-6 section above,
which took the flat clock arrivals for the cause, does not hold, since the credit returns
the top's part of them.

Not checked here: the flat run with the sign-off's parasitics, the other slices' window
paths beyond the three in the logs, and hold in the same breakdown. The table script reads
only what the logs hold, so a tie between slices is shown as the first path reported.

Layout-8 (run release-1.2)
--------------------------

Run release-1.2 (``make signoff THREADS=8`` from a clean checkout of ``43da5c4``) timed
layout-8, both levels rebuilt with spare cells, and every mode passed at both corners. The
table was generated by ``scripts/flat_table.py`` from the six logs of that run (``make
flat-table``):

=====  ======  ==========  =========  =============================================  =====================================
Mode   Corner  Setup (ps)  Hold (ps)  Worst setup endpoint                           Worst hold endpoint
=====  ======  ==========  =========  =============================================  =====================================
func   SS      23.6        36.9       ``u_slice0/u_window.head[63]$_SDFFE_PP0P_``    ``u_fifo1.macro_data1[36]$_DFFE_PP_``
func   FF      178.4       15.2       ``u_egress1.u_skid.spare_data[58]$_DFFE_PP_``  ``u_fifo1.macro_data1[36]$_DFFE_PP_``
bist   SS      23.6        36.9       ``u_slice0/u_window.head[63]$_SDFFE_PP0P_``    ``u_fifo1.macro_data1[36]$_DFFE_PP_``
bist   FF      178.4       15.2       ``u_egress1.u_skid.spare_data[58]$_DFFE_PP_``  ``u_fifo1.macro_data1[36]$_DFFE_PP_``
shift  SS      904.8       36.9       ``u_csr_front.read_data_out[18]$_DFFE_PP_``    ``u_fifo1.macro_data1[36]$_DFFE_PP_``
shift  FF      1013.0      15.2       ``u_csr_front.read_data_out[18]$_DFFE_PP_``    ``u_fifo1.macro_data1[36]$_DFFE_PP_``
=====  ======  ==========  =========  =============================================  =====================================

Setup at SS rose from 19.4 to 23.6 ps, and the worst path is now another path inside a
slice, from the picker's ``last_group[3]`` to the window's ``head[63]``, clocked at
548.2 ps at launch and 475.3 ps at capture with 45.6 ps of credit:

.. code-block:: text

   Startpoint: u_slice0/u_picker.last_group[3]$_SDFFE_PP1P_
   Endpoint: u_slice0/u_window.head[63]$_SDFFE_PP0P_
    548.2  548.2   clock network delay (propagated)
    475.3 1586.3   clock network delay (propagated)
     45.6 1598.9   clock reconvergence pessimism
            23.6   slack (MET)

The worst hold, 15.2 ps at FF in every mode, ends at a FIFO macro's data flop
(``u_fifo1.macro_data1[36]``). As on layout-7, the flat run reads the router's parasitics,
which put the slice's paths under the slice's own sign-off figure (34.0 ps); the cause of
that difference was read on layout-7's window path (`Window path, flat and alone`_) and
not again here.

A bad input
-----------

To see that the target fails on a bad input, it was run on a copy of the top's constraints
with the ``core_clk`` period cut from 1,111 to 1,000 ps, passed through ``FLAT_SDC``
(``make flat-timing FLAT_SDC=... FLAT_MODES=func FLAT_CORNERS=ss``). It failed as it must:

.. code-block:: text

   flat func ss: setup -101.1 ps (tns -107848.3), hold 31.6 ps (tns 0.0)
   flat timing failed: see build/rob_top/logs/flat_*.log

Not checked
-----------

Slew and capacitance limits are reported by the script but do not fail it. Flat timing
reads the parasitics that the router extracted, not those of sign-off's own extraction.

.. _Clock tree, routing and GDS of both levels: layout.rst
