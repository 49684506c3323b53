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
