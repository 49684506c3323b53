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
