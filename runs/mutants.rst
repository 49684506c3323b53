Surviving mutants
=================

The mutant check of run release-1 left three survivors, a control mutant of the
slice and one mutant of each draw at the top. None of the three changes what the
engine shows at its ports, in any cycle and under any inputs that the interface
allows. A bench that keeps to the ports cannot catch them, and the bench rules
forbid reaching inside the design. No test was written for them. A second
top bench was added for the march's done flag, which the top bench checked over
one march only.

Run mutants-1 repeated the function checks of both levels on commit ``ba6b0ed``
with that bench added to the top's configuration as an extra bench:

.. code-block:: text

   signoff run signoff/rob_slice.toml --only design,bench,coverage,mutants --out build/mutants/slice -j 4
   SIGNOFF PARTIAL rob_slice (not signed off): 4 passed; not run: lock, gatesim, ...
   signoff run signoff/rob_top.toml --only design,bench,coverage,mutants --out build/mutants/top -j 4
   SIGNOFF PARTIAL rob_top (not signed off): 4 passed; not run: lock, gatesim, ...

Each survivor was also written by hand into a copy of the RTL. Every run of
its level's bench was simulated on that copy and on the unchanged RTL, from zeros,
from ones and from a random start, with every output port printed at each
falling edge of its clock. The traces were identical for all three mutants.

Slice, mutant 97
----------------

The march clock gate ``u_march_gate`` is held open. The gate opens while the
march starts, runs or holds done, and during reset. When it closes, the march
engine is in a state that its own next-state logic keeps: ``start_q``,
``active_q``, ``done_q``, ``running`` and ``check_pipe`` are 0. Only
``value_pipe`` still shifts with the gate open, and it is read only with
``check_valid``, three cycles after a read, by which time it has been refilled.
The gate held open therefore changes clock power and nothing else. No output,
BIST result or response time of the slice depends on it.

Top, mutant 106
---------------

The capture gate of ``u_slice2.g_bank[3]`` is held open, so the capture
register loads the macro's read data in every cycle rather than only in the
cycle after a read. The macro also drives its output on a write (the old word),
and the register then differs from the original between reads. The output queue
takes the register only in the cycle after a read returns, and the march compares
it only in that cycle too. The difference never reaches a port. This is clock
power alone, as for mutant 97.

Top, mutant 2
-------------

With ``bist_clear`` stuck at 0 in the update of ``done_flag``, slice 1 raises
its done level in the first cycle of ``BIST_DONE`` instead of the second. The
top's BIST controller sets done only when every slice and the FIFO march are
done. The FIFO march covers 256 words against the slice's 128 and ends about
1,280 cycles after the slices (2,572 cycles for the whole march, 1,292 for the
slice's own in run mutants-1). A core reset reaches the slices and the
controller through the same number of stages, and a start reaches them in the
same cycle. No input sequence lets slice 1 finish last, and the one-cycle shift
never reaches ``BIST_CTRL``, ``BIST_CYCLES`` or the fail registers.

The same change made inside the slice bench moves ``mb_done`` one cycle
earlier, which the slice bench accepts because it allows 1,280 to 1,400 cycles
for a march. That mutant is not in the slice's draw.

Two marches at the top
----------------------

The bench ``rob_top_march_twice_tb`` runs the march twice and then applies a
core reset, and checks the done flag, the fail registers and ``BIST_CYCLES``
as the interface document gives them (Interface, Memory BIST).

=====================================  ==================================================
Point                                  Expected
=====================================  ==================================================
after reset                            ``BIST_CTRL`` and ``BIST_CYCLES`` read 0
each poll after a start, until done    busy set and done clear
end of each march                      done set, busy clear, fail bit and fail registers
                                       as the stuck macro gives them
``BIST_CYCLES``                        2,560 to 4,000, and no longer than the march seen
start to done                          every ``cpl<i>_ready`` and ``eg<p>_valid`` low
after each march                       done, fail registers and ``BIST_CYCLES`` kept over
                                       a write of 0 to ``BIST_CTRL``, writes to the
                                       read-only BIST registers and 500 cycles
second start                           done cleared, then set again at the end
core reset after the second march      all four registers read 0
=====================================  ==================================================

It has three runs: clean (``+seed=1``), with a stuck bit in
``u_slice1.g_bank[6]`` (``+seed=4``) and in ``u_fifo0.u_sram1`` (``+seed=2``).
Each takes about 0.4 s. On a copy of the RTL in which a start does not clear
done (the ``finished`` clear removed from the start branch of
``rob_bist_ctrl``), all three runs fail, the first error being
``march 2: BIST_CTRL 00000003 just after the start``. All twelve runs of the
top bench pass on that copy.

The bench does not catch mutant 2 or mutant 106. In run mutants-1 both ran
through it and survived, as the sections above explain. It raised the top's
line coverage from 99.718 % (708 of 710) to 100 % and its branch coverage from
99.469 % to 99.735 %. The run with the stuck FIFO macro reaches the compare of
the second FIFO macro in ``rob_release_fifo``. The figures of the top bench
alone, which bind at a release, are unchanged at 99.7 % and 99.5 %.

Verdicts before and after
-------------------------

The draw was the same in both runs at both levels, with the same numbers and
changes. The survivors' lines, from release-1 and from mutants-1
(``build/mutants/slice/mutants/mutants.csv`` and ``build/mutants/top/mutants/mutants.csv``),
did not change:

.. code-block:: text

   rob_slice, release-1 and mutants-1
   97,control,survived,,"rtl/rob_clock_gate.v:12: reset stuck at 1 in 'enable | reset', in the logic of u_march_gate.open"

   rob_top, release-1 and mutants-1
   2,all,survived,,"rtl/rob_slice.v:85: u_slice1.bist_clear stuck at 0 in '!bist_clear', in the logic of u_slice1.done_flag"
   106,control,survived,,rtl/rob_clock_gate.v:12: u_slice2.g_bank[3].u_bank.u_capture_gate.open stuck at 1

==========  ===========  ============================  ============================
Level       Draw         Release-1                     Mutants-1
==========  ===========  ============================  ============================
rob_slice   all          30 of 30                      30 of 30
rob_slice   control      19 of 20                      19 of 20
rob_top     all          29 of 30, 1 equivalent        29 of 30, 1 equivalent
rob_top     control      19 of 20, 1 equivalent        19 of 20, 1 equivalent
==========  ===========  ============================  ============================

Mutant 96 of the top (``rtl/rob_egress_out.v:39``) was proved equivalent in
both runs. A proof that does not finish in its time counts as a survivor, so
this verdict can change from run to run on a loaded machine. Mutants 10 and 94 of the top
changed between hung and caught, which both count as caught. The run named as
catching a mutant differs for 19 slice mutants and 2 top mutants, with the same
verdicts.

Release 1.2
-----------

Run release-1.2 left the same survivors, slice 97 and top 2 and 106, with the same
changes. Top mutants 8 (``rtl/rob_top_regs.v``, bit 7 of the constant in the reset branch
of ``sticky_clear`` inverted, which the revision bits moved from line 166 to 180) and 96
were proved equivalent, as in release-1.1. The slice gave 30 of 30 and 19 of 20, the top
29 of 30 and 19 of 20, each as before; no mutant hung.

Not run
-------

Gate-level simulation and every other check were not run in mutants-1. The
extra bench counts for coverage and mutants only, and not at a release.
