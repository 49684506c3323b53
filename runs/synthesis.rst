Synthesis at full size
======================

Both levels were first synthesized at the slow corner (SS, 0.63 V, 100 C) with ``DOMAINS``
at 128, RVT first and LVT and SLVT allowed, against the ``func`` constraints.
The top was synthesized with each slice as a black box timed by the slice's placed view.

=========  ===========  =========  =====================  ==================
Level      Cells        Registers  Cell area (um2)        Macros
=========  ===========  =========  =====================  ==================
rob_slice  26,687       4,382      3,441                  8 x fakeram7_128x64
rob_top    19,026       5,062      2,895                  4 x fakeram_256x64
=========  ===========  =========  =====================  ==================

The slice is 16 % over the plan's estimate of 23,000 cells, and the top 27 % over its
15,000. The synthesis log of the slice reports 26,695 cells, 4,382 of them registers, and
an area of 6,192.8 um2, with the clock of 1,111 ps met by 1 ps (the log line is kept in
tools/logs/synthesis.txt). That count includes the macros. Registers keep their RTL names and constant or equal
registers stay, which costs area but lets the sign-off RTL comparison pair them.

With ``DOMAINS`` at 104, set from the sweep in `Slice size and DOMAINS`_, the slice
synthesized to 23,029 cells (3,998 registers, 3,008 um2) and the top to 19,058 cells.

.. _Slice size and DOMAINS: slice_domains.rst

The synthesized slice netlist was proved equal to its RTL by the equivalence checker
(exit 0, with the eight banks compared at their pins) at both values of ``DOMAINS``. The top netlist has not been
proved.

Findings for the RTL, from the synthesis warnings at the time of the run:

* ``rtl/rob_slice_outq.v`` reads ``spare`` at an index that can pass the end of
  ``[0:6]``, so simulation and the netlist could differ there. The index stays below 7
as long as the credits hold (the output queue never holds more than 8), so the case is
unreachable, but the warning stands.
* An earlier version of ``rtl/rob_slice.v`` read ``grant_valid_next`` with no driver.
* Counters are built as ripple chains because the clock is met with little to spare. The
  32-bit event counters of the slice register block are the worst placed paths.
